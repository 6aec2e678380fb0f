# Clock trees, AXI clock root padding, setup and hold repair at both corners
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] spares.tcl]

set layout_dir [env_value LAYOUT_DIR]
set reports $layout_dir/reports
open_corner_stage $layout_dir/5_scan.odb
file mkdir $reports
set block [ord::get_db_block]
set sdc [env_value LAYOUT_SDC]

read_constraints $sdc
set_layer_parasitics
set_signal_layers
set_dont_use $dont_use

# the chains and heap loop nets as the scan stage left them
trace_scan_chains $reports/6_cts_input_chains.rpt
check_loop_nets 6_cts_input
foreach {inst net} [loop_nets] {
    $net setDoNotTouch 1
}

# clock trees
# IHP's Liberty allows a fanout of 8, which binds the tree's leaves as well. The skew is bounded because the
# tree builder otherwise spends it on timing: unbounded, the core tree spread its registers over 0.77 ns, and
# a mean arrival then said little about the registers at the ports and the clock crossings.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -apply_ndr $cts_ndr -max_skew $cts_max_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# The AXI clock reaches about a hundred flops and the core clock thousands, so the AXI tree is much shorter.
# Both clocks come from one root, and every crossing register would need hold padding of the difference, so
# the AXI tree gets it once, at its root, in buffers that scale with the corner as the core tree does.
set ::clock_tree_built 1
proc arrivals {} {
    set result {}
    foreach clock [list $::scan_core_clock $::scan_axi_clock] {
        foreach corner {slow fast} {
            dict set result $clock $corner [mean_clock_arrival $clock $corner]
        }
    }
    return $result
}

proc arrival_gap {times corner} {
    expr {[dict get $times $::scan_core_clock $corner] - [dict get $times $::scan_axi_clock $corner]}
}

proc crossing_hold {from to corner} {
    set paths [find_timing_paths -path_delay min -from [all_registers -clock $from] -to [all_registers -clock $to] \
        -scenes $corner -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return "none"
    }
    format %.3f [get_property [lindex $paths 0] slack]
}

proc crossing_lines {title} {
    set lines [list $title]
    foreach corner {slow fast} {
        foreach {from to} [list $::scan_core_clock $::scan_axi_clock $::scan_axi_clock $::scan_core_clock] {
            lappend lines [format "  hold %-4s %-8s -> %-8s worst slack %s ns" $corner $from $to [crossing_hold $from $to $corner]]
        }
    }
    return $lines
}

set before [arrivals]
set clock_lines {}
foreach {clock corners} $before {
    foreach {corner time} $corners {
        lappend clock_lines [format "Clock %-8s %-4s mean arrival %.3f ns (tree alone)" $clock $corner $time]
    }
}
lappend clock_lines {*}[crossing_lines "Crossings before root padding"]

set axi_port [$block findBTerm $scan_axi_clock]
set padding 0
set times $before
set gap [arrival_gap $times slow]
set step 0.0
# one pad more only while it closes more of the gap than it would overshoot
while {$gap > $clock_pad_least && $padding < $clock_pad_most && $step < 2 * $gap} {
    insert_buffer -buffer_cell $clock_pad_cell -net [[$axi_port getNet] getName] -buffer_name axi_clock_pad_$padding \
        -net_name axi_clock_pad_$padding
    incr padding
    estimate_parasitics -placement
    set times [arrivals]
    set next_gap [arrival_gap $times slow]
    set step [expr {$gap - $next_gap}]
    set gap $next_gap
}
detailed_placement
estimate_parasitics -placement
set times [arrivals]
lappend clock_lines "Clock root padding of $scan_axi_clock: $padding x $clock_pad_cell"
foreach {clock corners} $times {
    foreach {corner time} $corners {
        lappend clock_lines [format "Clock %-8s %-4s mean arrival %.3f ns (padded)" $clock $corner $time]
    }
}
foreach corner {slow fast} {
    lappend clock_lines [format "Clock gap %-4s %s - %s = %.3f ns" $corner $scan_core_clock $scan_axi_clock [arrival_gap $times $corner]]
}

# Port budgets count from the trees' mean arrival now, so the constraints are read again.
read_constraints $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
lappend clock_lines {*}[crossing_lines "Crossings after root padding, before hold repair"]

# limits with room for extraction, then setup, then hold at both corners
# Sign-off extracts the slow corner with maximum RC, which put the slew at SRAM data inputs up to a third over
# these estimates, past the SRAMs' limit, so the limits keep a wide margin.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
# The last gasp of setup repair may rework the clock tree, which would undo the padding measured above.
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement

# A hold miss into a heap loop pin is padded ahead of the loop's last gate, on the input whose path starts at
# a register, because the loop net itself takes no cell.
estimate_parasitics -placement
set pads 0
set srams [get_cells [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]]
foreach {inst net} [loop_nets] {
    set gate [net_driver $net]
    foreach corner {slow fast} {
        set paths [find_timing_paths -path_delay min -through [loop_pin $inst] -scenes $corner -group_path_count 1]
        if {![llength $paths] || [get_property [lindex $paths 0] slack] >= $loop_hold_margin} continue
        foreach iterm [$gate getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [get_pins [$gate getName]/[[$iterm getMTerm] getName]]
            set branch [find_timing_paths -path_delay min -through $pin -through [loop_pin $inst] -scenes $corner \
                -group_path_count 1]
            if {![llength $branch]} continue
            set slack [get_property [lindex $branch 0] slack]
            if {$slack >= $loop_hold_margin} continue
            set start [get_property [get_property [lindex $branch 0] startpoint] full_name]
            if {[llength [find_timing_paths -path_delay max -from $srams -through $pin -to [loop_pin $inst]]]} {
                stop_flow "hold miss of $slack ns into [$inst getName]/$heap_loop_pin from $start runs through\
                    [get_full_name $pin], which the loop from the SRAMs passes too"
            }
            insert_buffer -buffer_cell $loop_pad_cell -load_pins $pin -buffer_name ${hold_cell_prefix}_loop_$pads \
                -net_name ${hold_cell_prefix}_loop_$pads
            puts [format "Loop pad at %s from %s (%s hold slack %.3f ns)" [get_full_name $pin] $start $corner $slack]
            incr pads
            estimate_parasitics -placement
        }
    }
}
if {$pads} {
    detailed_placement
}

check_placement -verbose -report_file_name $reports/6_cts_check_placement.rpt
check_macros
global_connect
check_supply_pins
check_grid 6_cts
estimate_parasitics -placement

lappend clock_lines {*}[crossing_lines "Crossings after hold repair"]
write_report $reports/6_cts_clocks.rpt "[join $clock_lines \n]\n"
report_clock_skew -digits 3 >> $reports/6_cts_clocks.rpt
report_clock_latency -digits 3 >> $reports/6_cts_clocks.rpt
puts [join $clock_lines \n]

# checks and reports
trace_scan_chains $reports/6_cts_chains.rpt
check_loop_nets 6_cts
set path_fields {slew cap input_pins fanout}
report_checks -path_delay max -group_path_count $worst_path_count -sort_by_slack -format full_clock_expanded \
    -fields $path_fields -digits 3 > $reports/6_cts_setup.rpt
report_checks -path_delay min -group_path_count $worst_path_count -sort_by_slack -format full_clock_expanded \
    -fields $path_fields -digits 3 > $reports/6_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_cts_limits.rpt

check_spares 6_cts
check_hold_share
stage_summary 6_cts [list "loop_pads $pads" "clock_pads $padding"]
save_stage 6_cts
