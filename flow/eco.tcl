# ECO revision on the routed database: 0.06 ns of hold uncertainty and a 0.9 ns transition limit
source [file join [file dirname [info script]] common.tcl]

# The router writes no file through a symbolic link, and build/ is one.
set layout_dir [file normalize [env_value LAYOUT_DIR]]
set reports $layout_dir/reports
open_corner_stage $layout_dir/7_route.odb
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

# The worst slew of any pin or port at either corner
proc worst_transition {} {
    set worst 0.0
    set where none
    foreach pin [concat [get_pins *] [get_ports *]] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
            set where [get_full_name $pin]
        }
    }
    list $worst $where
}

proc eco_figures {} {
    set figures {}
    foreach corner {slow fast} {
        dict set figures hold_${corner}_ns [format %.3f [worst_slack -min -corner $corner]]
    }
    lassign [worst_transition] slew pin
    dict set figures max_transition_ns [format %.3f $slew]
    dict set figures max_transition_pin $pin
    dict set figures slew_violations [sta::max_slew_violation_count]
    foreach corner {slow fast} {
        dict set figures setup_${corner}_ns [format %.3f [worst_slack -max -corner $corner]]
        dict set figures wns_${corner}_ns [format %.3f [worst_negative_slack -max -corner $corner]]
    }
    dict set figures hold_cell_area_um2 [format %.1f [hold_cell_area]]
    return $figures
}

# master, origin and orientation of every cell but fill
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_filler [$inst getMaster]]} continue
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
    }
    return $states
}

# Cells added, removed, resized and moved since the routed database
proc cell_changes {start} {
    set changes {added {} removed {} resized {} moved {}}
    set now [cell_states]
    dict for {name state} $now {
        if {![dict exists $start $name]} {
            dict lappend changes added $name
            continue
        }
        set before [dict get $start $name]
        if {[lindex $state 0] ne [lindex $before 0]} {
            dict lappend changes resized $name
        }
        if {[lrange $state 1 2] ne [lrange $before 1 2]} {
            dict lappend changes moved $name
        }
    }
    dict for {name state} $start {
        if {![dict exists $now $name]} {
            dict lappend changes removed $name
        }
    }
    return $changes
}

proc touched_cells {changes} {
    lsort -unique [concat {*}[dict values $changes]]
}

# timing before the change
extracted_timing $layout_dir/8_eco.spef
set before [eco_figures]
dict for {key value} $before {
    puts "ECO before $key $value"
}

# The clock trees and the SRAMs are frozen: their cells are noted here and must not change.
remove_fillers
set start [cell_states]
set frozen_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [net_driver $net] ne ""} {
        dict set frozen_cells [[net_driver $net] getName] 1
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set frozen_cells [$inst getName] 1
    }
}

foreach {layer adjustment} [route_adjustment_list] {
    set_global_routing_layer_adjustment $layer $adjustment
}
lassign [split $signal_layers -] bottom top

proc repair_needed {} {
    expr {[worst_slack -min] < $::hold_margin || [worst_slack -max] < 0 || [sta::max_slew_violation_count] > 0}
}

# A resized driver can take hold slack from a path that the repair has not seen, and only the extracted wires
# show it. So the repair, placement and route run again while hold is under the repair's margin, or setup or a
# slew limit is missed, for a few rounds at most.
set rerouted {}
set round 0
while {$round < $route_repair_rounds && ($round == 0 || [repair_needed])} {
    incr round
    puts [format "ECO round %d: setup slack %.3f ns, hold slack %.3f ns, %d slew violations" $round [worst_slack -max] \
        [worst_slack -min] [sta::max_slew_violation_count]]
    set round_start [cell_states]

    # repair: transition, hold at both corners, then setup where that lost it
    global_route -start_incremental
    repair_design -slew_margin $route_limit_margin -cap_margin $route_limit_margin
    repair_timing -hold -hold_margin $hold_margin -setup_margin $eco_hold_setup_margin \
        -max_buffer_percent $hold_buffer_percent -hold_missed_only -skip_cell_moves -skip_placing_again
    # hold cells are weak drivers, so the limits are repaired once more behind them
    repair_design -slew_margin $route_limit_margin -cap_margin $route_limit_margin
    if {[worst_slack -max] < $route_setup_margin} {
        repair_timing -setup -setup_margin $route_setup_margin -skip_last_gasp -skip_buffer_removal -skip_cell_moves \
            -skip_placing_again -few_cells
    }

    # Only new and resized cells are legalized: every other cell is locked where it stands, and placed again after.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $round_start $name]
                || [lindex [dict get $round_start $name] 0] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set touched [touched_cells [cell_changes $round_start]]
    set frozen_touched [lmap name $touched {expr {[dict exists $frozen_cells $name] ? $name : [continue]}}]
    if {[llength $frozen_touched]} {
        stop_flow "the repair changed [llength $frozen_touched] cells of the clock trees or SRAMs, such as\
            [lrange $frozen_touched 0 4]"
    }

    # The wires of every net on a changed cell are taken off, so that the router draws them anew.
    foreach name $touched {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
            dict set rerouted [$net getName] 1
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental

    detailed_route -output_drc $reports/8_eco_detail_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
        -droute_time_limit $detail_route_seconds -verbose 1
    extracted_timing $layout_dir/8_eco.spef
}
puts [format "ECO rounds %d: setup slack %.3f ns, hold slack %.3f ns, %d slew violations" $round [worst_slack -max] \
    [worst_slack -min] [sta::max_slew_violation_count]]

# fill, no decap cells: they break rule M1.b
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $reports/8_eco_check_fill.rpt
check_macros
check_supply_pins
check_grid 8_eco

# checks of the routed design, the heap loop's address nets among them
lassign [check_routed 8_eco] violations antennas
check_loop_nets 8_eco

# The statement allows at most 5 % of the instances to be touched.
set most_touched 0.05
set changes [cell_changes $start]
set touched [touched_cells $changes]
set share [expr {double([llength $touched]) / [dict size $start]}]
set change_lines {}
foreach kind {added removed resized moved} {
    lappend change_lines "cells_$kind [llength [dict get $changes $kind]]"
}
lappend change_lines "cells_touched [llength $touched]" "instances [dict size $start]" [format "touched_share %.4f" $share] \
    "nets_rerouted [dict size $rerouted]" "repair_rounds $round" "drc $violations" "antenna_violations $antennas"
set now [cell_states]
set cell_lines {}
dict for {kind names} $changes {
    foreach name $names {
        set was [expr {[dict exists $start $name] ? [lindex [dict get $start $name] 0] : "-"}]
        set is [expr {[dict exists $now $name] ? [lindex [dict get $now $name] 0] : "-"}]
        lappend cell_lines [format "%-8s %-50s %-24s %s" $kind $name $was $is]
    }
}
write_report $reports/8_eco_cells.rpt "[join $cell_lines \n]\n"

# database, DEF and netlist
set fill_masters [lsort -unique [lmap inst [$block getInsts] {
    expr {[is_filler [$inst getMaster]] ? [[$inst getMaster] getName] : [continue]}
}]]
set problems {}
if {$violations || $antennas} {
    lappend problems "$violations DRC and $antennas antenna violations"
}
if {$share > $most_touched} {
    lappend problems [format "%.2f %% of the instances touched, over %.1f %%" [expr {100 * $share}] \
        [expr {100 * $most_touched}]]
}
set name [expr {[llength $problems] ? "8_eco_failed" : "8_eco"}]
write_db $layout_dir/$name.odb
write_def $layout_dir/$name.def
write_verilog -remove_cells $fill_masters $layout_dir/$name.v

# timing after the change, on extracted wires at both corners
extracted_timing $layout_dir/8_eco.spef
set after [eco_figures]
set path_fields {slew cap input_pins fanout}
report_checks -path_delay max -group_path_count $worst_path_count -sort_by_slack -format full_clock_expanded \
    -fields $path_fields -digits 3 > $reports/8_eco_setup.rpt
report_checks -path_delay min -group_path_count $worst_path_count -sort_by_slack -format full_clock_expanded \
    -fields $path_fields -digits 3 > $reports/8_eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_eco_limits.rpt

set lines {}
foreach {when figures} [list before $before after $after] {
    dict for {key value} $figures {
        lappend lines "${when}_$key $value"
    }
}
lappend lines {*}$change_lines
write_report $reports/8_eco_summary.rpt "[join $lines \n]\n"

# area and hold cells of the ECO database, in the form that the hold-share check reads
stage_summary 8_eco_area

# before and after, for the log
puts [format "ECO %-22s %12s %12s" figure before after]
dict for {key value} $before {
    puts [format "ECO %-22s %12s %12s" $key $value [dict get $after $key]]
}
foreach line $change_lines {
    puts "ECO $line"
}

foreach corner {slow fast} {
    if {[dict get $after hold_${corner}_ns] < 0} {
        lappend problems "hold missed at $corner"
    }
    if {[dict get $after setup_${corner}_ns] < 0} {
        lappend problems "setup missed at $corner"
    }
}
if {[dict get $after slew_violations] > 0} {
    lappend problems "[dict get $after slew_violations] slew limits missed"
}
if {[llength $problems]} {
    stop_flow "ECO: [join $problems {; }] (see $reports/8_eco_summary.rpt)"
}
