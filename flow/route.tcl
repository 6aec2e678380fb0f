# Global route, antenna repair, detailed route, fill, and timing on extracted wires at both corners
source [file join [file dirname [info script]] common.tcl]

# The router writes no file through a symbolic link, and build/ is one.
set layout_dir [file normalize [env_value LAYOUT_DIR]]
set reports $layout_dir/reports
open_corner_stage $layout_dir/6_cts.odb
file mkdir $reports
set block [ord::get_db_block]

set ::clock_tree_built 1
read_constraints [env_value LAYOUT_SDC]
set_propagated_clock [all_clocks]
set_layer_parasitics
set_signal_layers
set_dont_use $dont_use
foreach {inst net} [loop_nets] {
    $net setDoNotTouch 1
}
set summary {}

# global route
# Crowding on Metal2 and Metal3 slows detailed routing most, so global routing leaves room there.
foreach {layer adjustment} [route_adjustment_list] {
    set_global_routing_layer_adjustment $layer $adjustment
}
if {[catch {tee -variable route_log [list global_route -guide_file $layout_dir/7_route.guide \
        -congestion_report_file $reports/7_route_congestion.rpt -verbose]} message]} {
    stop_flow "global route: $message"
}
if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $route_log -> overflow]} {
    stop_flow "global route printed no total overflow"
}
if {$overflow > 0} {
    stop_flow "global route left an overflow of $overflow (see $reports/7_route_congestion.rpt)"
}
lappend summary "overflow $overflow"

# timing on the global routes, where a far miss stops the run before detailed routing
proc global_timing {when} {
    estimate_parasitics -global_routing
    foreach corner {slow fast} {
        set setup [worst_slack -max -corner $corner]
        set hold [worst_slack -min -corner $corner]
        puts [format "Route global %s, %s: setup slack %.3f ns, hold slack %.3f ns" $when $corner $setup $hold]
        lappend ::summary [format "global_%s_setup_%s_ns %.3f" $when $corner $setup] \
            [format "global_%s_hold_%s_ns %.3f" $when $corner $hold]
        if {$setup < $::global_setup_least} {
            stop_flow [format "setup slack on the global routes is %.3f ns at %s, below %.3f ns" $setup $corner \
                $::global_setup_least]
        }
    }
}
global_timing routed

# Wires add hold misses into the SRAMs at the fast corner and slew at their inputs, so both are repaired again on
# the global routes.
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
global_route -end_incremental
global_timing repaired

# antennas: diodes on the global routes, then the router cures what is left
set diodes [repair_antennas $antenna_cell -ratio_margin $antenna_margin]
puts "Route antenna diodes: [llength $diodes]"
lappend summary "antenna_diodes [llength $diodes]"
check_placement -verbose -report_file_name $reports/7_route_check_placement.rpt

# detailed route
proc route_detail {} {
    lassign [split $::signal_layers -] bottom top
    detailed_route -output_drc $::reports/7_route_detail_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
        -droute_time_limit $::detail_route_seconds -verbose 1
}
route_detail

proc limit_violations {} {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}

# Extraction found SRAM enable paths up to 0.36 ns slower than the global routes had them, and hold cells on
# long wires into SRAM data pins over their slew limit. So the routed design is repaired on extracted wires,
# placed and routed again: once in any case, and again while slack or a limit is missed, for a few rounds at
# most. The slow corner is read at sign-off's scale, and the repairs keep a margin on top of it.
extracted_timing $layout_dir/7_route.spef
set round 0
while {$round < $route_repair_rounds
        && ($round == 0 || [worst_slack -max] < 0 || [worst_slack -min] < 0 || [limit_violations] > 0)} {
    incr round
    puts [format "Route repair round %d: setup slack %.3f ns, hold slack %.3f ns, %d limit violations" $round \
        [worst_slack -max] [worst_slack -min] [limit_violations]]
    global_route -start_incremental
    repair_design -slew_margin $route_limit_margin -cap_margin $route_limit_margin
    repair_timing -setup -setup_margin $route_setup_margin -skip_last_gasp
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
    # hold cells are weak drivers, so the limits are repaired once more behind them
    repair_design -slew_margin $route_limit_margin -cap_margin $route_limit_margin
    detailed_placement
    global_route -end_incremental
    route_detail
    extracted_timing $layout_dir/7_route.spef
}
lappend summary "repair_rounds $round" "limit_violations [limit_violations]"

# fill, no decap cells: they break rule M1.b
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $reports/7_route_check_fill.rpt
check_supply_pins
check_grid 7_route

# checks of the routed design
lassign [check_routed 7_route] violations antennas
lappend summary "drc $violations" "antenna_violations $antennas"

# database, DEF and netlist
set fill_masters [lsort -unique [lmap inst [$block getInsts] {
    expr {[is_filler [$inst getMaster]] ? [[$inst getMaster] getName] : [continue]}
}]]
set passed [expr {$violations == 0 && $antennas == 0}]
set name [expr {$passed ? "7_route" : "7_route_failed"}]
write_db $layout_dir/$name.odb
write_def $layout_dir/$name.def
write_verilog -remove_cells $fill_masters $layout_dir/$name.v

# timing on extracted wires at both corners
extracted_timing $layout_dir/7_route.spef
set path_fields {slew cap input_pins fanout}
report_checks -path_delay max -group_path_count $worst_path_count -sort_by_slack -format full_clock_expanded \
    -fields $path_fields -digits 3 > $reports/7_route_setup.rpt
report_checks -path_delay min -group_path_count $worst_path_count -sort_by_slack -format full_clock_expanded \
    -fields $path_fields -digits 3 > $reports/7_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_route_limits.rpt
check_loop_nets 7_route
set wire 0
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        incr wire [[$net getWire] getLength]
    }
}
lappend summary [format "wire_length_um %.0f" [micron $wire]]
stage_summary 7_route $summary

if {!$passed} {
    stop_flow "routing left $violations DRC and $antennas antenna violations (see $reports/7_route_drc.rpt)"
}
