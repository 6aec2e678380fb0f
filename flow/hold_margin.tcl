# Hold margin of the flow: hold slack on the flow's extraction against sign-off's, and its cost at the heap SRAMs
source [file join [file dirname [info script]] common.tcl]

set layout_dir [file normalize [env_value LAYOUT_DIR]]
set signoff_parasitics [file normalize [env_value SIGNOFF_PARASITICS]]
set report_file $layout_dir/reports/7_route_hold_margin.rpt
open_corner_stage $layout_dir/7_route.odb

set ::clock_tree_built 1
read_constraints [env_value LAYOUT_SDC]
set_propagated_clock [all_clocks]

proc spef_file {file} {
    if {![file readable $file]} {
        stop_flow "parasitics $file are missing"
    }
    return $file
}

# Worst hold slack of every endpoint at the fast corner, as a dict endpoint -> slack
proc endpoint_hold {} {
    set slacks {}
    foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 1000000 -endpoint_path_count 1 \
            -unique_paths_to_endpoint] {
        dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    if {[dict size $slacks] < 1000} {
        stop_flow "only [dict size $slacks] hold endpoints were found"
    }
    return $slacks
}

proc quantile {sorted fraction} {
    lindex $sorted [expr {int(round($fraction * ([llength $sorted] - 1)))}]
}

# flow's extraction, as route.tcl reads it at both corners
set flow_spef [spef_file $layout_dir/7_route.spef]
foreach corner {slow fast} {
    read_spef -corner $corner $flow_spef
}
set flow_hold [endpoint_hold]

# sign-off's extraction of each corner
read_spef -corner slow [spef_file $signoff_parasitics/slow_1p08V_125C.spef]
read_spef -corner fast [spef_file $signoff_parasitics/fast_1p32V_m40C.spef]
set signoff_hold [endpoint_hold]

set lines {}
lappend lines "Hold slack at the fast corner, one figure an endpoint, constraints [env_value LAYOUT_SDC]"
lappend lines [format "%-44s %8d" "endpoints, flow's extraction" [dict size $flow_hold]]
lappend lines [format "%-44s %8d" "endpoints, sign-off's extraction" [dict size $signoff_hold]]

# optimism: flow slack less sign-off slack, on the endpoints both have
set optimism {}
set worst_endpoint ""
set worst_optimism -1e9
dict for {endpoint slack} $flow_hold {
    if {![dict exists $signoff_hold $endpoint]} {
        stop_flow "endpoint $endpoint has no hold path on sign-off's extraction"
    }
    set difference [expr {$slack - [dict get $signoff_hold $endpoint]}]
    lappend optimism $difference
    if {$difference > $worst_optimism} {
        set worst_optimism $difference
        set worst_endpoint $endpoint
    }
}
set optimism [lsort -real $optimism]
foreach {label fraction} {"least" 0.0 "median" 0.5 "99th percentile" 0.99 "99.9th percentile" 0.999 "most" 1.0} {
    lappend lines [format "%-44s %8.3f ns" "flow less sign-off slack, $label" [quantile $optimism $fraction]]
}
lappend lines "most optimistic endpoint: $worst_endpoint"
foreach {label slacks} [list "flow's extraction" $flow_hold "sign-off's extraction" $signoff_hold] {
    set sorted [lsort -real [dict values $slacks]]
    set under 0
    foreach slack $sorted {
        if {$slack < $hold_margin} {
            incr under
        }
    }
    set worst [lindex [lsort -real -stride 2 -index 1 $slacks] 0]
    lappend lines [format "%-44s %8.3f ns, %d under %.2f ns, at %s" "worst slack, $label" [lindex $sorted 0] $under \
        $hold_margin $worst]
}

# cost at the heap SRAMs' address and write-data pins, on sign-off's extraction: setup slack at the slow
# corner, and the hold cells on each pin's driver chain with their delay on its worst setup path
proc hold_chain {pin} {
    set cells {}
    set net [get_nets -of_objects $pin]
    while {$net ne ""} {
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            break
        }
        set cell [get_cells -of_objects $driver]
        set name [get_full_name $cell]
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL" || ![is_repeater $inst]} {
            break
        }
        if {[string match "$::hold_cell_prefix*" $name]} {
            lappend cells $name
        }
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
    return $cells
}

lappend lines "" "Heap SRAM inputs, sign-off's extraction: setup at the slow corner, hold at the fast corner"
lappend lines [format "%-14s %5s %10s %10s %10s %6s %12s" macro pins "setup min" "setup med" "hold min" "hold" "on worst"]
lappend lines [format "%-14s %5s %10s %10s %10s %6s %12s" "" "" "(ns)" "(ns)" "(ns)" "cells" "setup (ns)"]
foreach macro {u_hp6 u_hp7 u_hp8 u_hp9} {
    foreach {group pattern} {address A_ADDR* "write data" A_DIN*} {
        set pins [get_pins $macro.u_mem/$pattern]
        if {![llength $pins]} {
            stop_flow "no pins $macro.u_mem/$pattern"
        }
        set setups {}
        set holds {}
        set cells 0
        set worst_setup 1e9
        set worst_pin ""
        foreach pin $pins {
            set setup_path [find_timing_paths -to $pin -path_delay max -corner slow]
            set hold_path [find_timing_paths -to $pin -path_delay min -corner fast]
            if {$setup_path eq "" || $hold_path eq ""} {
                continue
            }
            set setup [get_property $setup_path slack]
            lappend setups $setup
            lappend holds [get_property $hold_path slack]
            incr cells [llength [hold_chain $pin]]
            if {$setup < $worst_setup} {
                set worst_setup $setup
                set worst_pin $pin
                set worst_path $setup_path
            }
        }
        if {![llength $setups]} {
            lappend lines [format "%-14s %5d %s" "$macro $group" [llength $pins] "no timed path"]
            continue
        }
        # delay of the hold cells on the worst setup path
        set chain [hold_chain $worst_pin]
        set hold_delay 0.0
        set previous ""
        foreach point [get_property $worst_path points] {
            set pin_name [get_full_name [get_property $point pin]]
            set cell_name [join [lrange [split $pin_name /] 0 end-1] /]
            if {$cell_name in $chain && $previous ne ""} {
                set hold_delay [expr {$hold_delay + [get_property $point arrival] - $previous}]
            }
            set previous [get_property $point arrival]
        }
        set setups [lsort -real $setups]
        lappend lines [format "%-14s %5d %10.3f %10.3f %10.3f %6d %12.3f" "$macro $group" [llength $setups] \
            [lindex $setups 0] [quantile $setups 0.5] [lindex [lsort -real $holds] 0] $cells $hold_delay]
    }
}

set total 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "$hold_cell_prefix*" [$inst getName]]} {
        incr total
    }
}
lappend lines "" [format "hold cells in the block: %d, %.1f um2" $total [hold_cell_area]]

write_report $report_file "[join $lines \n]\n"
puts [join $lines \n]
