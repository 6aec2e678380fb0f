# Hold margin of the flow: hold slack on the flow's extraction against sign-off's, and its cost at the heap
# SRAMs; hold at the fast corner or setup at the slow one, one corner a run
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] single_corner.tcl]

set layout_dir [file normalize [env_value LAYOUT_DIR]]
set signoff_parasitics [file normalize [env_value SIGNOFF_PARASITICS]]
set report_file [file normalize [env_value MARGIN_REPORT]]
set corner [env_value TIMING_CORNER]
open_single_corner_stage $layout_dir/7_route.odb $corner

proc spef_file {file} {
    if {![file readable $file]} {
        stop_flow "parasitics $file are missing"
    }
    return $file
}

proc quantile {sorted fraction} {
    lindex $sorted [expr {int(round($fraction * ([llength $sorted] - 1)))}]
}

# Worst hold slack of every endpoint, as a dict endpoint -> slack
proc endpoint_hold {} {
    set slacks {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
            -unique_paths_to_endpoint] {
        dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    if {[dict size $slacks] < 1000} {
        stop_flow "only [dict size $slacks] hold endpoints were found"
    }
    return $slacks
}

# Hold cells on a pin's driver chain, back through repeaters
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

# Delay of the named cells on a path, each with the wire into it
proc cells_delay {path cells} {
    set delay 0.0
    set previous ""
    foreach point [get_property $path points] {
        set pin_name [get_full_name [get_property $point pin]]
        set cell_name [join [lrange [split $pin_name /] 0 end-1] /]
        if {$cell_name in $cells && $previous ne ""} {
            set delay [expr {$delay + [get_property $point arrival] - $previous}]
        }
        set previous [get_property $point arrival]
    }
    return $delay
}

proc heap_pins {macro pattern} {
    set name [[find_macro $macro] getName]
    set pins [get_pins $name/$pattern]
    if {![llength $pins]} {
        stop_flow "no pins $name/$pattern"
    }
    return $pins
}

set heap_groups {address A_ADDR* "write data" A_DIN*}
set heap_macros {u_hp6 u_hp7 u_hp8 u_hp9}
if {[find_macro $derivative_macro 1] ne ""} {
    set heap_macros [linsert $heap_macros 0 $derivative_macro]
}
set lines {}

if {$corner eq "fast"} {
    # The flow reads its own nominal extraction at both corners. The wires go in before the constraints,
    # because the port budgets count from the clock arrival on them.
    read_spef [spef_file $layout_dir/7_route.spef]
    set ::clock_tree_built 1
    read_constraints [env_value LAYOUT_SDC]
    set_propagated_clock [all_clocks]
    set flow_hold [endpoint_hold]

    read_spef [corner_spef $signoff_parasitics fast]
    set signoff_hold [endpoint_hold]

    lappend lines "Hold slack at the fast corner, one figure an endpoint, constraints [env_value LAYOUT_SDC]"
    lappend lines [format "%-44s %8d" "endpoints, flow's extraction" [dict size $flow_hold]]
    lappend lines [format "%-44s %8d" "endpoints, sign-off's extraction" [dict size $signoff_hold]]

    # optimism: flow slack less sign-off slack, on every endpoint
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
    foreach {label fraction} {least 0.0 median 0.5 "99th percentile" 0.99 "99.9th percentile" 0.999 most 1.0} {
        lappend lines [format "%-44s %8.3f ns" "flow less sign-off slack, $label" [quantile $optimism $fraction]]
    }
    lappend lines "most optimistic endpoint: $worst_endpoint"
    foreach {label slacks} [list "flow's extraction" $flow_hold "sign-off's extraction" $signoff_hold] {
        set under 0
        foreach slack [dict values $slacks] {
            if {$slack < $hold_margin} {
                incr under
            }
        }
        lassign [lsort -real -stride 2 -index 1 $slacks] worst_name worst_slack
        lappend lines [format "%-44s %8.3f ns, %d under %.2f ns, at %s" "worst slack, $label" $worst_slack $under \
            $hold_margin $worst_name]
    }

    # heap SRAM inputs on sign-off's extraction
    lappend lines "" "Heap SRAM inputs, hold at the fast corner on sign-off's extraction"
    lappend lines [format "%-18s %5s %10s %11s" input pins "hold min" "hold cells"]
    set chained 0
    foreach macro $heap_macros {
        foreach {group pattern} $heap_groups {
            set holds {}
            set cells 0
            foreach pin [heap_pins $macro $pattern] {
                set path [find_timing_paths -to $pin -path_delay min]
                if {$path ne ""} {
                    lappend holds [get_property $path slack]
                }
                incr cells [llength [hold_chain $pin]]
            }
            incr chained $cells
            set worst -
            if {[llength $holds]} {
                set worst [format %.3f [lindex [lsort -real $holds] 0]]
            }
            lappend lines [format "%-18s %5d %10s %11d" "$macro $group" [llength $holds] $worst $cells]
        }
    }
    lappend lines [format "hold cells on the heap SRAMs' address and write-data nets: %d" $chained]
} else {
    read_spef [corner_spef $signoff_parasitics slow]
    set ::clock_tree_built 1
    read_constraints [env_value LAYOUT_SDC]
    set_propagated_clock [all_clocks]

    # setup at the heap SRAM inputs, and what the hold cells cost the worst path of each group
    lappend lines "Heap SRAM inputs, setup at the slow corner on sign-off's extraction"
    lappend lines [format "%-18s %5s %10s %10s %18s" input pins "setup min" "setup med" "hold cells on worst"]
    foreach macro $heap_macros {
        foreach {group pattern} $heap_groups {
            set setups {}
            set worst_path ""
            set worst_pin ""
            foreach pin [heap_pins $macro $pattern] {
                set path [find_timing_paths -to $pin -path_delay max]
                if {$path eq ""} {
                    continue
                }
                lappend setups [get_property $path slack]
                if {$worst_path eq "" || [get_property $path slack] < [get_property $worst_path slack]} {
                    set worst_path $path
                    set worst_pin $pin
                }
            }
            if {![llength $setups]} {
                lappend lines [format "%-18s %5d %s" "$macro $group" 0 "no timed path"]
                continue
            }
            set chain [hold_chain $worst_pin]
            set setups [lsort -real $setups]
            lappend lines [format "%-18s %5d %10.3f %10.3f %8d, %.3f ns" "$macro $group" [llength $setups] \
                [lindex $setups 0] [quantile $setups 0.5] [llength $chain] [cells_delay $worst_path $chain]]
        }
    }

    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "$hold_cell_prefix*" [$inst getName]]} {
            incr total
        }
    }
    lappend lines [format "hold cells in the block: %d, %.1f um2" $total [hold_cell_area]]
}

write_report $report_file "[join $lines \n]\n"
puts [join $lines \n]
