# Synthesis of the shaper, run by the Makefile with key=value words

foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} { error "synth.tcl: expected key=value, got '$word'" }
    set arg($key) $value
}
foreach key {design sdc flop_levels resets netlist reports stages threads liberty lef} {
    if {![info exists arg($key)]} { error "synth.tcl: missing $key=" }
}
set_thread_count $arg(threads)

# The standard cells' Liberty comes first, since the first file sets the units. The technology LEF
# gives the wires, in place of the library's wire-load model.
read_liberty {*}$arg(liberty)
read_lef {*}$arg(lef)

# Cells left to the layout or to the scan insertion, tri-state drivers, and sg13g2_dfrbp_2, whose scan
# twin the layout does not use
set_dont_use {
    sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
    sg13g2_lgcp_1 sg13g2_sdf* sg13g2_dlygate*
    sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_dfrbp_2
}
# The library bars the scan clock gate, which the RTL instantiates on purpose
unset_dont_use sg13g2_slgcp_1

# Registers stay as the RTL names them and hold its polarity, so the sign-off rtl check can pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs $arg(resets)

# design.tcl is written from design.json: rtl_files, rtl_include, rtl_defines
source $arg(design)
set rtl_options [list -top shaper -parameter FLOP_LEVELS=$arg(flop_levels)]
foreach folder $rtl_include { lappend rtl_options -include $folder }
foreach define $rtl_defines { lappend rtl_options -define $define }
read_rtl {*}$rtl_options {*}$rtl_files
link_design shaper

# Instantiated clock gates stay as written
set clock_gates {}
foreach cell [get_cells -of_objects [get_pins -hierarchical */GCLK]] {
    if {[get_name [get_property $cell liberty_cell]] eq "sg13g2_slgcp_1"} { lappend clock_gates $cell }
}
if {![llength $clock_gates]} { error "synth.tcl: no sg13g2_slgcp_1 clock gate found" }
set_dont_touch $clock_gates

read_sdc -read_dir /opt/signoff $arg(sdc)

file mkdir $arg(reports) $arg(stages)
synthesize -stages $arg(stages)

# Reports
report_results > $arg(reports)/results.txt
report_self_check > $arg(reports)/self_check.txt
report_cell_usage -flat > $arg(reports)/cells.txt
report_estimate -path_count 4 > $arg(reports)/estimate.txt
report_checks -path_count 20 -digits 3 > $arg(reports)/paths.txt
report_check_types -violators > $arg(reports)/design_rules.txt

# Cell counts with and without buffers and ties, as the sign-off size check counts them
set cells 0
set logic_cells 0
set area 0.0
set logic_area 0.0
set macros 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set cell_area [get_property $cell area]
    if {[get_property $cell is_macro]} {
        incr macros
        continue
    }
    incr cells
    set area [expr {$area + $cell_area}]
    if {[get_property $cell is_buffer] || [string match sg13g2_tie* $master]} continue
    incr logic_cells
    set logic_area [expr {$logic_area + $cell_area}]
}
set summary [open $arg(reports)/summary.txt w]
puts $summary "flop_levels $arg(flop_levels)"
puts $summary "cells $cells"
puts $summary "logic_cells $logic_cells"
puts $summary "cell_area_um2 [format %.1f $area]"
puts $summary "logic_area_um2 [format %.1f $logic_area]"
puts $summary "macros $macros"
puts $summary "setup_wns_ns [format %.3f [worst_slack -max]]"
puts $summary "setup_tns_ns [format %.3f [total_negative_slack -max]]"
close $summary

write_netlist $arg(netlist)
