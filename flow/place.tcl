# Placement and timing at the slow corner
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] spares.tcl]

set layout_dir [env_value LAYOUT_DIR]
set reports $layout_dir/reports
open_stage $layout_dir/3_pdn.odb
file mkdir $reports
set block [ord::get_db_block]
check_macros

# constraints and wires
read_constraints [env_value LAYOUT_SDC]
set_layer_parasitics
set_signal_layers
set_dont_use $dont_use

# every endpoint constrained, no loop, no clock missing
# Ports without a delay are left out of the check: the asynchronous resets are bounded by set_max_delay alone.
tee -variable setup_log {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
set file [open $reports/4_place_check_setup.rpt w]
puts -nonewline $file $setup_log
close $file
if {[regexp -line {^.*(Warning|WARNING|Error|ERROR).*$} $setup_log problem]} {
    stop_flow "check_setup: $problem (see $reports/4_place_check_setup.rpt)"
}

# Heap loop: A_ADDR[0] of u_hp7..u_hp9 is the output of a mux inside the one-cycle heap loop, so that net is
# dont_touch and gets no buffer or delay cell. Hold padding belongs on the registered branch ahead of the mux.
set loop_nets {}
foreach name $heap_loop_macros {
    set inst [find_macro $name]
    set iterm [$inst findITerm $heap_loop_pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        stop_flow "[$inst getName]/$heap_loop_pin is missing or unconnected"
    }
    set net [$iterm getNet]
    set drivers {}
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
            lappend drivers [[$driver getInst] getName]
        }
    }
    if {[llength $drivers] != 1} {
        stop_flow "net [$net getName] at [$inst getName]/$heap_loop_pin has [llength $drivers] cell drivers"
    }
    $net setDoNotTouch 1
    lappend loop_nets [list [$inst getName] [$net getName] [lindex $drivers 0]]
}

# tie cells near their loads
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation $tie_separation $library/$cell/$port
}

# global placement, pins moved to their cells in between
global_placement -skip_io -density $place_density
place_ports
if {$timing_driven} {
    global_placement -density $place_density -timing_driven
} else {
    global_placement -density $place_density
}

# Spare groups go where the global placement put the logic, ahead of the repairs, so that the scan enable tree
# takes their flops in.
create_spares

# port buffers, slew and load repair, legalization
estimate_parasitics -placement
buffer_ports

# The nets between the ports and their buffers are dont_touch, so that no later repair takes a port buffer out
# or moves it away from its pin (a setup repair after the clock tree once merged the axi_aresetn buffer into
# its loads). The clock and scan ports are left to the trees and the scan stitching.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [regexp $port_buffer_skip [$bterm getName]]} continue
    $net setDoNotTouch 1
}
repair_design

# A loop net may not be buffered, so one that still misses its slew or load limit gets its driver moved next to
# its SRAM pin, and the driver's inputs, which may take buffers, are repaired again.
report_check_types -max_slew -max_capacitance -violators > $reports/4_place_loop_limits.rpt
set file [open $reports/4_place_loop_limits.rpt]
set violators [read $file]
close $file
set moved 0
foreach loop $loop_nets {
    lassign $loop inst_name net_name driver_name
    if {[string first "$inst_name/$heap_loop_pin" $violators] < 0 && [string first "$driver_name/" $violators] < 0} {
        continue
    }
    set macro [$block findInst $inst_name]
    set driver [$block findInst $driver_name]
    set pin_box [[$macro findITerm $heap_loop_pin] getBBox]
    set macro_box [$macro getBBox]
    set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
    set x [expr {([$pin_box xMin] + [$pin_box xMax] - [[$driver getMaster] getWidth]) / 2}]
    if {[$pin_box yMin] > ([$macro_box yMin] + [$macro_box yMax]) / 2} {
        set y [expr {[$macro_box yMax] + $halo}]
    } else {
        set y [expr {[$macro_box yMin] - $halo - [[$driver getMaster] getHeight]}]
    }
    $driver setLocation $x $y
    puts "Loop driver $driver_name moved next to $inst_name/$heap_loop_pin"
    incr moved
}
if {$moved} {
    estimate_parasitics -placement
    repair_design
}
detailed_placement
fix_spares
optimize_mirroring
check_placement -verbose -report_file_name $reports/4_place_check_placement.rpt
check_macros

# supplies of the new cells
global_connect
check_supply_pins
check_grid 4_place

# timing at the slow corner
estimate_parasitics -placement
set path_fields {slew cap input_pins fanout}
report_checks -path_delay max -group_path_count $worst_path_count -sort_by_slack -format full_clock_expanded \
    -fields $path_fields -digits 3 > $reports/4_place_setup.rpt
report_checks -path_delay min -group_path_count $worst_path_count -sort_by_slack -format full_clock_expanded \
    -fields $path_fields -digits 3 > $reports/4_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_limits.rpt

# heap loop pins: their paths, and still the same driver on each net
set loop_file $reports/4_place_heap_loop.rpt
close [open $loop_file w]
foreach loop $loop_nets {
    lassign $loop inst_name net_name driver_name
    set net [$block findNet $net_name]
    set now {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend now [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]
        }
    }
    set file [open $loop_file a]
    puts $file "$inst_name/$heap_loop_pin net $net_name dont_touch [$net isDoNotTouch] driver {$now}"
    close $file
    if {[llength $now] != 2 || [lindex $now 0] ne $driver_name || [regexp {buf|dly} [lindex $now 1]]} {
        stop_flow "net $net_name at $inst_name/$heap_loop_pin was buffered: driver {$now}, was $driver_name"
    }
    set pin [get_pins -of_objects [get_cells $inst_name] -filter "name == $heap_loop_pin"]
    report_checks -through $pin -path_delay min_max -format full -fields {input_pins} -digits 3 >> $loop_file
}

# summary
set cell_area 0.0
set macro_area 0.0
set cells 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set summary [open $reports/4_place_summary.rpt w]
puts $summary [format "wns_ns %.3f" [worst_negative_slack -max]]
puts $summary [format "tns_ns %.3f" [total_negative_slack -max]]
puts $summary [format "setup_slack_ns %.3f" [worst_slack -max]]
puts $summary [format "hold_slack_ns %.3f" [worst_slack -min]]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "cells %d" $cells]
puts $summary [format "utilization %.3f" [expr {($cell_area + $macro_area) / $core_area}]]
close $summary
set summary [open $reports/4_place_summary.rpt]
puts [read $summary]
close $summary

# spares
check_spares 4_place
spare_report $reports/spares.rpt

write_db $layout_dir/4_place.odb
write_def $layout_dir/shaper_placed.def
write_verilog $layout_dir/shaper_placed.v
