# Shared procs of the layout stages

source [file join [file dirname [info script]] settings.tcl]

proc stop_flow {message} {
    puts "LAYOUT-FAIL: $message"
    exit 1
}

proc env_value {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop_flow "environment variable $name is not set"
    }
    return $::env($name)
}

proc kit_file {path} {
    set full [file join [env_value PDK_ROOT] ihp-sg13g2 libs.ref $path]
    if {![file readable $full]} {
        stop_flow "kit file $full is missing"
    }
    return $full
}

# The platform's tech LEF holds the via rules that the sign-off flow knows, so the grid's vias read back there.
proc lef_file {name {kit_folder ""}} {
    set platform [file join [env_value FLOW_HOME] $::platform_dir lef $name]
    if {[file readable $platform]} {
        return $platform
    }
    if {$kit_folder eq ""} {
        stop_flow "platform view $platform is missing"
    }
    return [kit_file $kit_folder/$name]
}

# Cell Liberty of a corner (slow, fast or typ) from the flow platform
proc cell_lib_file {corner} {
    set full [file join [env_value FLOW_HOME] $::platform_dir lib [set ::cell_lib_$corner]]
    if {![file readable $full]} {
        stop_flow "platform Liberty $full is missing"
    }
    return $full
}

proc read_lefs {} {
    read_lef [lef_file $::tech_lef]
    read_lef [lef_file $::cell_lef]
    foreach master $::sram_masters {
        read_lef [lef_file $master.lef $::sram_dir/lef]
    }
}

proc read_libraries {} {
    read_lefs
    read_liberty [cell_lib_file slow]
    foreach master $::sram_masters {
        read_liberty [kit_file $::sram_dir/lib/${master}_$::sram_corner_slow.lib]
    }
}

proc open_stage {database} {
    set_thread_count $::thread_count
    read_libraries
    if {![file readable $database]} {
        stop_flow "database $database is missing"
    }
    read_db $database
}

proc save_stage {name} {
    set dir [env_value LAYOUT_DIR]
    write_db $dir/$name.odb
    write_def $dir/$name.def
}

# The instance name holds the RTL instance as one level, e.g. u_sta0.u_mem or u_sta0/u_mem.
proc find_macro {name {optional 0}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        if {[regexp "(^|\[./\])[string map {. \\.} $name](\[./\]|$)" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] == 0 && $optional} {
        return {}
    }
    if {[llength $found] != 1} {
        stop_flow "macro $name matches [llength $found] instances"
    }
    return [lindex $found 0]
}

# Any STA warning while the constraints are read fails the stage, so that a name matching nothing is caught.
proc read_constraints {sdc} {
    if {![file readable $sdc]} {
        stop_flow "constraints $sdc are missing"
    }
    tee -variable sdc_log [list read_sdc $sdc]
    set problems [regexp -all -inline -line {^.*(WARNING|ERROR|Warning|Error).*$} $sdc_log]
    if {[llength $problems]} {
        stop_flow "reading $sdc gave [llength $problems] warnings or errors, first: [lindex $problems 0]"
    }
}

proc set_layer_parasitics {} {
    source [file join [env_value FLOW_HOME] platforms ihp-sg13g2 setRC.tcl]
}

# Extracted wires at both corners, from one extraction written to spef. Sign-off times the slow corner with
# 12% more capacitance than the extraction gives (its SPEF's C_UNIT), which long wires into the SRAMs felt as up to
# 0.3 ns, so the slow corner reads a copy at that scale.
proc extracted_timing {spef} {
    extract_parasitics -ext_model_file [file join [env_value FLOW_HOME] $::platform_dir $::extraction_rules]
    write_spef $spef
    set slow [file rootname $spef]_slow.spef
    set in [open $spef r]
    set text [read $in]
    close $in
    if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $::slow_capacitance_scale PF" text] != 1} {
        stop_flow "$spef has no C_UNIT line of 1 PF to scale"
    }
    set out [open $slow w]
    puts -nonewline $out $text
    close $out
    read_spef -corner slow $slow
    read_spef -corner fast $spef
}

proc set_signal_layers {} {
    set_routing_layers -signal $::signal_layers
}

# Every supply pin of every instance must sit on the supply net of its kind.
proc check_supply_pins {} {
    set block [ord::get_db_block]
    set power [$block findNet $::power_net]
    set ground [$block findNet $::ground_net]
    set bad {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type eq "POWER"} {
                set want $power
            } elseif {$type eq "GROUND"} {
                set want $ground
            } else {
                continue
            }
            if {[$iterm getNet] ne $want} {
                lappend bad "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $bad]} {
        stop_flow "[llength $bad] supply pins are not on $::power_net or $::ground_net, such as [lrange $bad 0 4]"
    }
}

proc check_grid {stage} {
    foreach net [list $::power_net $::ground_net] {
        set file [env_value LAYOUT_DIR]/reports/${stage}_grid_$net.rpt
        file delete -force $file
        if {[catch {check_power_grid -net $net -error_file $file} message]} {
            stop_flow "power grid of $net: $message"
        }
        if {[file exists $file] && [file size $file] > 0} {
            stop_flow "power grid of $net has faults, see $file"
        }
    }
}

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_name $port]
        }
    }
    if {![llength $names]} {
        stop_flow "no port matches $patterns"
    }
    return $names
}

# The gap at the west end of a macro row ends at its first macro's halo.
proc row_gap_end {row} {
    set box [[find_macro [lindex $row 0]] getBBox]
    expr {[micron [$box xMin]] - $::macro_halo}
}

# Every pin stays where release 1.0 put it: flow/pins.txt holds the shapes of its abstract, and the chip's
# floorplan counts on them.
proc place_ports {} {
    set block [ord::get_db_block]
    set file [open $::pin_locations]
    set placed {}
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        if {[llength $line] != 6} {
            stop_flow "$::pin_locations: unparsed line: $line"
        }
        lassign $line name layer x0 y0 x1 y1
        if {[$block findBTerm $name] eq "NULL"} {
            stop_flow "$::pin_locations: $name is not a port of the block"
        }
        place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
            -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
        lappend placed $name
    }
    close $file
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$bterm getName] ni $placed} {
            stop_flow "port [$bterm getName] has no location in $::pin_locations"
        }
    }
}

# Macros must be fixed, inside the core, on the manufacturing grid and clear of each other.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            stop_flow "macro $name is [$inst getPlacementStatus], not fixed"
        }
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            stop_flow "macro $name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            stop_flow "macro $name is off the manufacturing grid"
        }
        foreach other $boxes {
            lassign $other other_name u0 v0 u1 v1
            if {min($x1, $u1) > max($x0, $u0) && min($y1, $v1) > max($y0, $v0)} {
                stop_flow "macros $name and $other_name overlap"
            }
        }
        lappend boxes [list $name $x0 $y0 $x1 $y1]
    }
}

# Both timing corners, for the stages from the clock tree on
proc read_corner_libraries {} {
    define_corners slow fast
    read_lefs
    foreach corner {slow fast} {
        read_liberty -corner $corner [cell_lib_file $corner]
        foreach master $::sram_masters {
            read_liberty -corner $corner [kit_file $::sram_dir/lib/${master}_[set ::sram_corner_$corner].lib]
        }
    }
}

proc open_corner_stage {database} {
    set_thread_count $::thread_count
    read_corner_libraries
    if {![file readable $database]} {
        stop_flow "database $database is missing"
    }
    read_db $database
}

proc micron {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc write_report {file text} {
    set handle [open $file w]
    puts -nonewline $handle $text
    close $handle
}

# Scan flops, and the clock port that reaches each of them
proc scan_masters {} {
    lmap {plain scan} $::scan_twins {set scan}
}

proc is_scan_flop {inst} {
    expr {[[$inst getMaster] getName] in [scan_masters]}
}

# A cell of the clock network is followed back through its CLK pin, or through its only input.
proc clock_port {net {depth 0}} {
    if {[info exists ::clock_port_of($net)]} {
        return $::clock_port_of($net)
    }
    if {$depth > 64} {
        stop_flow "clock network above [$net getName] is deeper than 64 cells"
    }
    set port ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set port [$bterm getName]
        }
    }
    if {$port eq ""} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            stop_flow "clock net [$net getName] has no driver"
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        if {[dict exists $inputs CLK]} {
            set port [clock_port [dict get $inputs CLK] [expr {$depth + 1}]]
        } elseif {[dict size $inputs] == 1} {
            set port [clock_port [lindex $inputs 1] [expr {$depth + 1}]]
        } else {
            stop_flow "clock net [$net getName] comes from [$driver getName] ([[$driver getMaster] getName]), which is no clock cell"
        }
    }
    set ::clock_port_of($net) $port
    return $port
}

proc flop_clock {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        stop_flow "flop [$inst getName] has no clock"
    }
    clock_port $net
}

# Synchronizer stages by name, first and second in pairs; the second must take its data from the first.
proc find_flop {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_scan_flop $inst] && [string match "$name\$*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        stop_flow "flop $name matches [llength $found] scan flops"
    }
    return [lindex $found 0]
}

proc synchronizer_stages {} {
    set pairs {}
    foreach {first_name second_name} $::synchronizer_stages {
        set first [find_flop $first_name]
        set second [find_flop $second_name]
        if {[[$second findITerm D] getNet] ne [[$first findITerm Q] getNet]} {
            stop_flow "synchronizer [$second getName] does not take its data from [$first getName]"
        }
        lappend pairs $first $second
    }
    return $pairs
}

# Scan chains, traced from each scan input to its scan output through buffers, delay cells and inverters.
# A chain may not change clocks, end on a synchronizer's first stage or separate it from its second stage;
# every scan flop is on exactly one chain, and the chains of a clock differ by at most scan_length_spread.
proc scan_port {name index} {
    set bterm [[ord::get_db_block] findBTerm "$name\[$index\]"]
    if {$bterm eq "NULL"} {
        stop_flow "port $name\[$index\] is missing"
    }
    return $bterm
}

proc is_repeater {inst} {
    regexp {^sg13g2_(buf|dlygate\w*|inv)_\d+$} [[$inst getMaster] getName]
}

proc chain_successors {net} {
    set found {}
    set queue [list $net 0]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net inverted]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match "$::scan_out_port\\\[*" [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq $::scan_data_pin && [is_scan_flop $inst]} {
                lappend found [list flop $inst $inverted]
            } elseif {[is_repeater $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        set flip [regexp {^sg13g2_inv_} [[$inst getMaster] getName]]
                        lappend queue [$out getNet] [expr {$inverted ^ $flip}]
                    }
                }
            }
        }
    }
    return $found
}

proc trace_scan_chains {report_file} {
    set block [ord::get_db_block]
    set pairs [synchronizer_stages]
    set problems {}
    set on_chain {}
    set lengths {}
    set lines {}
    for {set index 0} {$index < $::scan_chain_count} {incr index} {
        set in_port [scan_port $::scan_in_port $index]
        set out_port [scan_port $::scan_out_port $index]
        set net [$in_port getNet]
        set chain {}
        set clocks {}
        set inverted 0
        set ended 0
        while {$net ne "NULL" && !$ended} {
            set next [chain_successors $net]
            set flops [lsearch -all -inline -index 0 $next flop]
            set ports [lsearch -all -inline -index 0 $next port]
            if {[llength $flops] + [llength $ports] != 1} {
                lappend problems "chain $index forks or stops after [llength $chain] flops: [lmap item $next {lindex $item 0}]"
                break
            }
            lassign [lindex $next 0] kind item flip
            set inverted [expr {$inverted ^ $flip}]
            if {$kind eq "port"} {
                if {$item ne [$out_port getName]} {
                    lappend problems "chain $index ends on port $item"
                }
                set ended 1
                break
            }
            if {[dict exists $on_chain [$item getName]]} {
                lappend problems "[$item getName] is on chains [dict get $on_chain [$item getName]] and $index"
                break
            }
            dict set on_chain [$item getName] $index
            lappend chain $item
            dict set clocks [flop_clock $item] 1
            set net [[$item findITerm Q] getNet]
        }
        if {!$ended} {
            lappend problems "chain $index does not reach [$out_port getName]"
            continue
        }
        if {$inverted} {
            lappend problems "chain $index inverts"
        }
        if {[dict size $clocks] != 1} {
            lappend problems "chain $index mixes the clocks [dict keys $clocks]"
        }
        if {![llength $chain]} {
            lappend problems "chain $index holds no flop"
            continue
        }
        foreach {first second} $pairs {
            set at [lsearch -exact $chain $first]
            if {$at >= 0 && [lindex $chain $at+1] ne $second} {
                lappend problems "chain $index: [$first getName] is not followed by [$second getName]"
            }
        }
        set clock [lindex [dict keys $clocks] 0]
        dict lappend lengths $clock [llength $chain]
        set wire 0.0
        set previous [$in_port getBBox]
        foreach inst $chain {
            set box [$inst getBBox]
            set wire [expr {$wire + abs([$box xCenter] - [$previous xCenter]) + abs([$box yCenter] - [$previous yCenter])}]
            set previous $box
        }
        set box [$out_port getBBox]
        set wire [expr {$wire + abs([$box xCenter] - [$previous xCenter]) + abs([$box yCenter] - [$previous yCenter])}]
        lappend lines [format "chain %d  %-9s %5d flops  %8.0f um  %s .. %s" $index $clock [llength $chain] [micron $wire] \
            [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    }
    set missing 0
    foreach inst [$block getInsts] {
        if {[is_scan_flop $inst] && ![dict exists $on_chain [$inst getName]]} {
            incr missing
            if {$missing <= 5} {
                lappend problems "[$inst getName] is on no chain"
            }
        }
    }
    dict for {clock counts} $lengths {
        set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
        if {$spread > $::scan_length_spread} {
            lappend problems "chains of $clock differ by $spread flops: $counts"
        }
    }
    lappend lines "flops on chains: [dict size $on_chain], on none: $missing"
    foreach problem $problems {
        lappend lines "problem: $problem"
    }
    write_report $report_file "[join $lines \n]\n"
    if {[llength $problems]} {
        stop_flow "scan chains: [llength $problems] problems, first: [lindex $problems 0] (see $report_file)"
    }
    return $lines
}

# Cell counts and timing of a stage, at every corner loaded, in reports/STAGE_summary.rpt
proc is_filler {master} {
    regexp {^sg13g2_(fill|decap)_} [$master getName]
}

proc hold_cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "$::hold_cell_prefix*" [$inst getName]]} {
            set master [$inst getMaster]
            set area [expr {$area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
        }
    }
    return $area
}

# standard-cell area without fill, macro area and cell count
proc cell_area {} {
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![is_filler $master]} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    list $cell_area $macro_area $cells
}

proc stage_summary {stage {extra {}}} {
    set core [[ord::get_db_block] getCoreArea]
    lassign [cell_area] cell_area macro_area cells
    set lines {}
    foreach scene [sta::scenes] {
        set corner [$scene name]
        # a stage with the slow libraries alone has one unnamed corner
        set label [expr {$corner eq "default" ? "slow" : $corner}]
        lappend lines [format "setup_%s_ns %.3f" $label [worst_slack -max -corner $corner]]
        lappend lines [format "wns_%s_ns %.3f" $label [worst_negative_slack -max -corner $corner]]
        lappend lines [format "tns_%s_ns %.3f" $label [total_negative_slack -max -corner $corner]]
        lappend lines [format "hold_%s_ns %.3f" $label [worst_slack -min -corner $corner]]
        lappend lines [format "hold_tns_%s_ns %.3f" $label [total_negative_slack -min -corner $corner]]
    }
    lappend lines [format "cell_area_um2 %.1f" $cell_area]
    lappend lines [format "macro_area_um2 %.1f" $macro_area]
    lappend lines [format "cells %d" $cells]
    lappend lines [format "utilization %.3f" [expr {($cell_area + $macro_area) / ([micron [$core dx]] * [micron [$core dy]])}]]
    set hold_area [hold_cell_area]
    lappend lines [format "hold_cell_area_um2 %.1f" $hold_area]
    lappend lines [format "hold_cell_share %.4f" [expr {$hold_area / $cell_area}]]
    lappend lines {*}$extra
    write_report [env_value LAYOUT_DIR]/reports/${stage}_summary.rpt "[join $lines \n]\n"
    puts [join $lines \n]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# The heap loop's SRAMs and the memory test's, with the derivative's when its thirteenth SRAM is in the netlist
proc heap_loop_list {} {
    if {[find_macro $::derivative_macro 1] eq ""} {
        return $::heap_loop_macros
    }
    return [concat $::derivative_loop_macros $::heap_loop_macros]
}

proc route_adjustment_list {} {
    if {[find_macro $::derivative_macro 1] eq ""} {
        return $::route_adjustments
    }
    return $::derivative_route_adjustments
}

proc test_macro_list {} {
    if {[find_macro $::derivative_macro 1] eq ""} {
        return $::test_macros
    }
    return [concat $::test_macros [list $::derivative_macro]]
}

# Heap loop: the nets into A_ADDR[0] of u_hp7..u_hp9 (and u_hp6 in the derivative) stay dont_touch, with one driver
# that is no buffer or delay cell
proc loop_nets {} {
    set loops {}
    foreach name [heap_loop_list] {
        set inst [find_macro $name]
        set iterm [$inst findITerm $::heap_loop_pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            stop_flow "[$inst getName]/$::heap_loop_pin is missing or unconnected"
        }
        lappend loops $inst [$iterm getNet]
    }
    return $loops
}

proc loop_pin {inst} {
    get_pins -of_objects [get_cells [$inst getName]] -filter "name == $::heap_loop_pin"
}

proc check_loop_nets {stage} {
    set file [env_value LAYOUT_DIR]/reports/${stage}_heap_loop.rpt
    write_report $file ""
    set problems {}
    foreach {inst net} [loop_nets] {
        set drivers [lmap iterm [$net getITerms] {
            expr {[$iterm isOutputSignal] ? "[[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]" : [continue]}
        }]
        set handle [open $file a]
        puts $handle "[$inst getName]/$::heap_loop_pin net [$net getName] dont_touch [$net isDoNotTouch] driver $drivers"
        close $handle
        if {![$net isDoNotTouch]} {
            lappend problems "net [$net getName] lost its dont_touch"
        }
        if {[llength $drivers] != 1 || [regexp {buf|dly} [lindex $drivers 0 1]]} {
            lappend problems "net [$net getName] at [$inst getName]/$::heap_loop_pin is driven by {$drivers}"
        }
        report_checks -through [loop_pin $inst] -path_delay min_max -format full_clock_expanded -fields {input_pins} \
            -digits 3 >> $file
    }
    if {[llength $problems]} {
        stop_flow "heap loop: [join $problems {; }] (see $file)"
    }
}

# Violations in a report of the router's checker; a missing report fails, since the check did not run
proc violation_count {file} {
    if {![file readable $file]} {
        stop_flow "no violation report $file"
    }
    set handle [open $file]
    set count [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    return $count
}

# Hold cells may take at most hold_share_most of the standard-cell area.
proc check_hold_share {} {
    set share [expr {[hold_cell_area] / [lindex [cell_area] 0]}]
    puts [format "Hold cells: %.2f %% of the standard-cell area" [expr {100 * $share}]]
    if {$share > $::hold_share_most} {
        stop_flow [format "hold cells take %.2f %% of the standard-cell area, over %.1f %%" [expr {100 * $share}] \
            [expr {100 * $::hold_share_most}]]
    }
}

# Checks of a routed design: the router's own checker, antennas, scan chains and heap loop nets.
# Returns the violation and antenna counts.
proc check_routed {stage} {
    set reports [file normalize [env_value LAYOUT_DIR]]/reports
    detailed_route -check_only -output_drc $reports/${stage}_drc.rpt
    set violations [violation_count $reports/${stage}_drc.rpt]
    set antennas [check_antennas -report_file $reports/${stage}_antenna.rpt]
    puts "Route DRC violations: $violations, antenna violations: $antennas"
    trace_scan_chains $reports/${stage}_chains.rpt
    check_loop_nets $stage
    list $violations $antennas
}
