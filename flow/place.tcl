# Placement and timing at the slow corner
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] spares.tcl]

# Port boundary: edge of a port, legal sites near it and the flops that capture an input
proc port_edge {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    return north
}

proc pin_centre {bterm} {
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc compare_along_edge {a b} {
    set edges [string compare [port_edge $a] [port_edge $b]]
    if {$edges != 0} { return $edges }
    lassign [pin_centre $a] ax ay
    lassign [pin_centre $b] bx by
    expr {$ax + $ay < $bx + $by ? -1 : ($ax + $ay > $bx + $by ? 1 : 0)}
}

# Rows as {y x0 x1 site_width height orient taken}, where taken lists the spans of blockages and fixed cells
proc free_rows {} {
    set block [ord::get_db_block]
    set blocked {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set taken {}
        foreach area $blocked {
            lassign $area x0 y0 x1 y1
            if {$y0 < [$box yMax] && $y1 > [$box yMin] && $x0 < [$box xMax] && $x1 > [$box xMin]} {
                lappend taken [list $x0 $x1]
            }
        }
        lappend rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$box dy] [$row getOrient] $taken]
    }
    return $rows
}

# Puts the cell on the free legal site whose centre lies nearest (Manhattan) to x y, and fixes it there. A flop
# weighs its depth from the edge four times, so that a crowd of them spreads along the edge.
proc place_fixed {inst x y {edge ""}} {
    set weight_x [expr {$edge eq "west" ? 4 : 1}]
    set weight_y [expr {$edge in {south north} ? 4 : 1}]
    set width [[$inst getMaster] getWidth]
    set best {}
    set index 0
    foreach row $::boundary_rows {
        lassign $row row_y x0 x1 site height orient taken
        set dy [expr {$weight_y * abs($row_y + $height / 2 - $y)}]
        if {$best ne "" && $dy >= [lindex $best 0]} {
            incr index
            continue
        }
        set want [expr {min(max($x - $width / 2, $x0), $x1 - $width)}]
        set candidates [list [expr {$x0 + int(floor(double($want - $x0) / $site)) * $site}] \
            [expr {$x0 + int(ceil(double($want - $x0) / $site)) * $site}]]
        foreach span $taken {
            lappend candidates [expr {$x0 + int(floor(double([lindex $span 0] - $width - $x0) / $site)) * $site}] \
                [expr {$x0 + int(ceil(double([lindex $span 1] - $x0) / $site)) * $site}]
        }
        foreach left $candidates {
            if {$left < $x0 || $left + $width > $x1} continue
            set free 1
            foreach span $taken {
                if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
                    set free 0
                    break
                }
            }
            if {!$free} continue
            set cost [expr {$dy + $weight_x * abs($left + $width / 2 - $x)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $index $left]
            }
        }
        incr index
    }
    if {$best eq ""} {
        stop_flow "no free site for [$inst getName] near ([micron $x], [micron $y]) um"
    }
    lassign $best cost index left
    set row [lindex $::boundary_rows $index]
    set taken [lindex $row 6]
    lappend taken [list $left [expr {$left + $width}]]
    lset ::boundary_rows $index 6 $taken
    $inst setOrient [lindex $row 5]
    $inst setLocation $left [lindex $row 0]
    $inst setPlacementStatus FIRM
}

# The buffer that a port's net connects to alone
proc port_buffer {bterm} {
    set iterms [[$bterm getNet] getITerms]
    if {[llength $iterms] != 1} {
        return ""
    }
    set inst [[lindex $iterms 0] getInst]
    if {![regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} {
        return ""
    }
    return $inst
}

# Nets that a test input reaches through repeaters. In functional use they are constant, so a cone is not
# followed through a cell that they steer (the reset synchronizers' bypass, the scan enables).
proc mode_nets {} {
    set block [ord::get_db_block]
    set nets {}
    set queue {}
    foreach name $::port_mode_inputs {
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            lappend queue [$bterm getNet]
        }
    }
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $nets $net]} continue
        dict set nets $net 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_repeater $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            }
        }
    }
    return $nets
}

# The flops whose data input an input port reaches through logic, as a list of flop and port
proc capture_flops {boundary} {
    set mode [mode_nets]
    set found {}
    foreach {bterm buffer} $boundary {
        if {[$bterm getIoType] ne "INPUT" || [regexp $::port_flop_skip [$bterm getName]]} continue
        set queue [list [[$buffer findITerm X] getNet]]
        set seen {}
        while {[llength $queue]} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            if {$net eq "NULL" || [dict exists $seen $net]} continue
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} continue
                if {[regexp $::sequential_masters [$master getName]]} {
                    if {[[$iterm getMTerm] getName] in $::capture_pins && ![dict exists $found $inst]} {
                        dict set found $inst $bterm
                    }
                    continue
                }
                set steered 0
                foreach other [$inst getITerms] {
                    if {[$other isInputSignal] && [dict exists $mode [$other getNet]]} {
                        set steered 1
                    }
                }
                if {$steered} continue
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} {
                        lappend queue [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}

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
foreach name [heap_loop_list] {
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

# Port boundary
# Every port but the clocks gets its buffer at its pin, fixed before global placement, with the pin net
# dont_touch, so that no later stage moves, merges or resizes it and the port arcs stay from one layout to the
# next. The scan inputs have no load before stitching: their buffers are made here with an open output.
buffer_ports -buffer_cell $port_buffer_cell
set scan_buffer_master [[ord::get_db] findMaster $scan_port_buffer]
if {$scan_buffer_master eq "NULL"} {
    stop_flow "cell $scan_port_buffer is not in the libraries"
}
foreach bterm [$block getBTerms] {
    if {![regexp "^$scan_in_port\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$bterm getName]]
        $bterm connect $net
    }
    set buffer [odb::dbInst_create $block $scan_buffer_master scan_in_buffer_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect [odb::dbNet_create $block scan_in_buffered_$index]
    $buffer setDoNotTouch 1
}
set boundary_rows [free_rows]
set boundary_buffers {}
foreach bterm [lsort -command compare_along_edge [$block getBTerms]] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [regexp $port_buffer_skip [$bterm getName]]
        || [llength [$net getITerms]] == 0} continue
    set buffer [port_buffer $bterm]
    if {$buffer eq ""} {
        stop_flow "port [$bterm getName] has no buffer of its own"
    }
    lassign [pin_centre $bterm] x y
    place_fixed $buffer $x $y
    $net setDoNotTouch 1
    lappend boundary_buffers $bterm $buffer
}

# Each port flop goes on the free site nearest its port's buffer: first the flops that drive the outputs, then
# those that capture the inputs. The tree builder stops at a dont_touch flop, so the flops are only fixed.
# Where an output flop also feeds the core, a buffer beside it takes the core's loads, so that the port's arc
# does not see their wire.
set output_flops 0
set splits 0
foreach {bterm buffer} $boundary_buffers {
    if {[$bterm getIoType] ne "OUTPUT" || [regexp $port_flop_skip [$bterm getName]]} continue

    # A buffer or a pair of inverters that synthesis put between the flop and the port is passed by, and each cell
    # goes when it drives nothing else. The derivative's synthesis drives dep_valid through four inverters.
    set port_net [[$buffer findITerm A] getNet]
    set flop [net_driver $port_net]
    while {$flop ne ""} {
        set chain [list $flop]
        if {[regexp {^sg13g2_inv_\d+$} [[$flop getMaster] getName]]} {
            set first [net_driver [[$flop findITerm A] getNet]]
            if {$first eq "" || ![regexp {^sg13g2_inv_\d+$} [[$first getMaster] getName]]} break
            lappend chain $first
        } elseif {![regexp {^sg13g2_buf_\d+$} [[$flop getMaster] getName]]} {
            break
        }
        set source_net [[[lindex $chain end] findITerm A] getNet]
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $source_net
        foreach cell $chain {
            set output [expr {[$cell findITerm X] ne "NULL" ? "X" : "Y"}]
            set net [[$cell findITerm $output] getNet]
            if {[llength [$net getITerms]] == 1} {
                odb::dbInst_destroy $cell
                odb::dbNet_destroy $net
            }
        }
        set port_net $source_net
        set flop [net_driver $port_net]
    }
    if {$flop eq "" || ![regexp $sequential_masters [[$flop getMaster] getName]]} continue

    # The port budgets count from the mean clock arrival, so a flop at the pin misses hold at the port at the fast
    # corner, and the hold repair after the clock tree put up to three buffers into such an arc. A fixed delay
    # cell ahead of the port buffer takes their place.
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $port_delay_cell] port_delay_$output_flops]
    set delay_net [odb::dbNet_create $block port_delay_net_$output_flops]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $delay_net
    [$delay findITerm A] connect $port_net
    [$delay findITerm X] connect $delay_net
    set box [$buffer getBBox]
    place_fixed $delay [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $delay_net setDoNotTouch 1
    $delay setDoNotTouch 1

    set box [$delay getBBox]
    place_fixed $flop [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [port_edge $bterm]
    incr output_flops
    set data_net [[$flop findITerm D] getNet]
    set core_loads {}
    foreach iterm [$port_net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || $load eq $delay || $load eq $flop} continue
        set feedback 0
        foreach out [$load getITerms] {
            if {[$out isOutputSignal] && [$out getNet] eq $data_net} {
                set feedback 1
            }
        }
        if {!$feedback} {
            lappend core_loads $iterm
        }
    }
    if {![llength $core_loads]} continue
    set split [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer_cell] port_split_$splits]
    set split_net [odb::dbNet_create $block port_split_net_$splits]
    foreach iterm $core_loads {
        $iterm disconnect
        $iterm connect $split_net
    }
    [$split findITerm A] connect $port_net
    [$split findITerm X] connect $split_net
    set box [$flop getBBox]
    place_fixed $split [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [port_edge $bterm]
    incr splits
}


set input_flops [capture_flops $boundary_buffers]
foreach {flop bterm} $input_flops {
    if {[$flop getPlacementStatus] eq "FIRM"} continue
    set box [[port_buffer $bterm] getBBox]
    place_fixed $flop [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [port_edge $bterm]
}

# The scan_out buffers take the chains' last flops at stitching, so only their place is fixed.
foreach {bterm buffer} $boundary_buffers {
    if {![string match "$scan_out_port\\\[*" [$bterm getName]]} {
        $buffer setDoNotTouch 1
    }
}
puts [format "Port boundary: %d port buffers, %d output flops (%d with a core buffer) and %d input flops fixed" \
    [expr {[llength $boundary_buffers] / 2}] $output_flops $splits [expr {[llength $input_flops] / 2}]]

# Memory test: each checker's compare registers and the XOR gates ahead of them in a band along its SRAM's pin
# edge, so that the 6.4 ns read of a 512-word macro has only a short wire left to them. The detailed placer keeps
# other cells out of a region, so a band holds those cells alone and is as thin as they allow. With the
# checkers' other registers in the bands too, the link SRAMs' bands grew to seven rows and global routing came
# four tracks short at their west end, so those registers are left to the placer. So are the row sequencers: in
# boxes of their own at the middle of each row they left a Metal3 track short under the state SRAMs.
foreach macro_name [test_macro_list] {
    set members {}
    regsub {[./]u_mem$} [[find_macro $macro_name] getName] {} wrapper
    foreach inst [$block getInsts] {
        if {![string match $wrapper.u_check.mismatch* [$inst getName]] || [$inst findITerm D] eq "NULL"} continue
        lappend members $inst
        set data [[$inst findITerm D] getNet]
        foreach iterm [$data getITerms] {
            if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isSequential]} {
                lappend members [$iterm getInst]
            }
        }
    }
    if {![llength $members]} {
        stop_flow "no compare register of $macro_name's memory test checker"
    }
    set area 0
    foreach inst $members {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }

    # rows enough for the band to be half full, on whole rows and sites
    set box [[find_macro $macro_name] getBBox]
    set core [$block getCoreArea]
    set first_row [lindex [$block getRows] 0]
    set row_height [[$first_row getBBox] dy]
    set site [[$first_row getSite] getWidth]
    set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
    set x0 [expr {[$core xMin] + int(ceil(double([$box xMin] - [$core xMin]) / $site)) * $site}]
    set x1 [expr {[$core xMin] + int(floor(double([$box xMax] - [$core xMin]) / $site)) * $site}]
    set rows [expr {max(1, int(ceil($area / $test_band_fill / ($x1 - $x0) / $row_height)))}]
    if {[[find_macro $macro_name] getOrient] eq "MX"} {
        set y0 [expr {[$core yMin] + int(ceil(double([$box yMax] + $halo - [$core yMin]) / $row_height)) * $row_height}]
        set y1 [expr {$y0 + $rows * $row_height}]
    } else {
        set y1 [expr {[$core yMin] + int(floor(double([$box yMin] - $halo - [$core yMin]) / $row_height)) * $row_height}]
        set y0 [expr {$y1 - $rows * $row_height}]
    }

    set region [odb::dbRegion_create $block test_$macro_name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region test_$macro_name]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "Test band %s: %d cells in %d rows of %.1f um" $macro_name [llength $members] $rows \
        [expr {($x1 - $x0) / double([$block getDbUnitsPerMicron])}]]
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
# takes their flops in. The spares join the scan enable at its port, so their enables are moved behind the
# port's buffer, and the pin net is dont_touch again.
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set enable_buffer [port_buffer [$block findBTerm $scan_enable_port]]
$enable_net setDoNotTouch 0
create_spares
foreach iterm [$enable_net getITerms] {
    if {[$iterm getInst] ne $enable_buffer} {
        $iterm disconnect
        $iterm connect [[$enable_buffer findITerm X] getNet]
    }
}
$enable_net setDoNotTouch 1

# slew and load repair, legalization
estimate_parasitics -placement
repair_design

# A loop net may not be buffered, so one that still misses its slew or load limit gets its driver moved next to
# its SRAM pin, in the strongest size of its cell. Where the cell has no stronger size, as the derivative's
# sg13g2_o21ai_1 at u_hp7, which sign-off's slow corner then read at 0.645 ns against the pin's 0.595 ns, an
# inverter pair beside the pin takes over the net, its second inverter (dont_touch, so that repair keeps its
# size) the net's one driver. The driver's
# inputs, which may take buffers, are repaired again.
report_check_types -max_slew -max_capacitance -violators > $reports/4_place_loop_limits.rpt
set file [open $reports/4_place_loop_limits.rpt]
set violators [read $file]
close $file
set moved 0
set strong_loops {}
foreach loop $loop_nets {
    lassign $loop inst_name net_name driver_name
    if {[string first "$inst_name/$heap_loop_pin" $violators] < 0 && [string first "$driver_name/" $violators] < 0} {
        lappend strong_loops $loop
        continue
    }
    set macro [$block findInst $inst_name]
    set driver [$block findInst $driver_name]
    set pin_box [[$macro findITerm $heap_loop_pin] getBBox]
    set macro_box [$macro getBBox]
    set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {[$pin_box yMin] > ([$macro_box yMin] + [$macro_box yMax]) / 2} {
        set y [expr {[$macro_box yMax] + $halo}]
    } else {
        set y [expr {[$macro_box yMin] - $halo - [[$driver getMaster] getHeight]}]
    }

    set master_name [[$driver getMaster] getName]
    set stronger ""
    foreach size {16 8 4 2} {
        set name [regsub {_\d+$} $master_name _$size]
        if {$name ne $master_name && [[ord::get_db] findMaster $name] ne "NULL"} {
            set stronger $name
            break
        }
    }
    if {$stronger ne "" && [regexp {_(\d+)$} $stronger -> new_size] && [regexp {_(\d+)$} $master_name -> old_size]
            && $new_size > $old_size} {
        $driver swapMaster [[ord::get_db] findMaster $stronger]
        puts "Loop driver $driver_name resized to $stronger"
    } elseif {$stronger eq ""} {
        set net [$block findNet $net_name]
        set output [lindex [lmap iterm [$net getITerms] {
            expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        set inner [odb::dbNet_create $block ${net_name}_loop_inner]
        set middle [odb::dbNet_create $block ${net_name}_loop_middle]
        set first [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_4] ${driver_name}_loop_first]
        set second [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_16] ${driver_name}_loop_second]
        $net setDoNotTouch 0
        $output disconnect
        $output connect $inner
        [$first findITerm A] connect $inner
        [$first findITerm Y] connect $middle
        [$second findITerm A] connect $middle
        [$second findITerm Y] connect $net
        $net setDoNotTouch 1
        $first setLocation [expr {$x - [[$first getMaster] getWidth]}] $y
        $second setLocation $x $y
        $first setPlacementStatus PLACED
        $second setPlacementStatus PLACED
        $second setDoNotTouch 1
        set driver_name [$second getName]
        puts "Loop driver $driver_name takes [$net getName] from $master_name, which has no stronger size"
    }
    set driver [$block findInst $driver_name]
    $driver setLocation [expr {$x - [[$driver getMaster] getWidth] / 2}] $y
    puts "Loop driver $driver_name moved next to $inst_name/$heap_loop_pin"
    lappend strong_loops [list $inst_name $net_name $driver_name]
    incr moved
}
set loop_nets $strong_loops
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
