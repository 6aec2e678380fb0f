# Power grid: Metal1 rails, TopMetal1 straps, Metal5 straps over every SRAM
source [file join [file dirname [info script]] common.tcl]

set layout_dir [env_value LAYOUT_DIR]
open_stage $layout_dir/2_scan_swap.odb
file mkdir $layout_dir/reports

# supply connections, SRAM array supply included
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $power_net -pin_pattern {^VDD!$}
add_global_connection -net $power_net -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $ground_net -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# core grid, TopMetal1 straps are the block's supply pins
# Metal5 runs parallel to the rails and can't feed them, and its straps there only blocked the rails' via stacks
# (PDN-0179), so the core grid has none and Metal5 stays free for signals outside the SRAMs.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid: the supply pins run upright on Metal4 and are crossed by Metal5 straps.
# The pitch keeps a power strap over each pin section (VDDARRAY! is only 19 um tall on the 64x64).
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_m5_width -pitch $sram_m5_pitch -offset $sram_m5_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# checks: every supply pin on its net, both nets joined up
check_supply_pins
check_grid pdn

save_stage 3_pdn
