# Scan stitching by location: seven chains on the core clock, one on the AXI clock
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] spares.tcl]

set layout_dir [env_value LAYOUT_DIR]
set reports $layout_dir/reports
open_stage $layout_dir/4_place.odb
file mkdir $reports
set block [ord::get_db_block]
set db [ord::get_db]

read_constraints [env_value LAYOUT_SDC]
set_layer_parasitics
set_signal_layers
set_dont_use $dont_use

# flops by clock
set domains {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        dict lappend domains [flop_clock $inst] $inst
    }
}
foreach clock [dict keys $domains] {
    if {$clock ni [list $scan_core_clock $scan_axi_clock]} {
        stop_flow "[llength [dict get $domains $clock]] scan flops are clocked from $clock, which has no chain"
    }
}

# A synchronizer pair travels as one unit at the first stage's place, so its stages stay next to each other.
set partner {}
foreach {first second} [synchronizer_stages] {
    dict set partner $first $second
}
proc units_of {flops} {
    set seconds [dict values $::partner]
    set units {}
    foreach inst $flops {
        if {$inst in $seconds} continue
        set members [list $inst]
        if {[dict exists $::partner $inst]} {
            lappend members [dict get $::partner $inst]
        }
        set box [$inst getBBox]
        lappend units [list [micron [$box xCenter]] [micron [$box yCenter]] $members]
    }
    return $units
}

proc unit_count {units} {
    set count 0
    foreach unit $units {
        incr count [llength [lindex $unit 2]]
    }
    return $count
}

# Units sorted by y are cut into pieces of nearly equal flop counts.
proc cut_units {units pieces} {
    set units [lsort -real -index 1 $units]
    set total [unit_count $units]
    set result {}
    set piece {}
    set done 0
    set index 1
    foreach unit $units {
        lappend piece $unit
        incr done [llength [lindex $unit 2]]
        if {$index < $pieces && $done >= round(double($total) * $index / $pieces)} {
            lappend result $piece
            set piece {}
            incr index
        }
    }
    lappend result $piece
    return $result
}

# A chain runs east along the upper half of its band and back west along the lower half, so that both of
# its ends lie near the scan pins on the west edge.
proc chain_order {units} {
    lassign [cut_units $units 2] lower upper
    set order {}
    foreach unit [concat [lsort -real -index 0 $upper] [lsort -real -decreasing -index 0 $lower]] {
        lappend order {*}[lindex $unit 2]
    }
    # no chain starts or ends inside a synchronizer
    foreach {first second} $::partner {
        if {[lindex $order 0] eq $first} {
            set order [concat [lrange $order 2 2] [list $first $second] [lrange $order 3 end]]
        }
        if {[lindex $order end] eq $second} {
            set order [concat [lrange $order 0 end-3] [list $first $second] [lindex $order end-2]]
        }
    }
    # the last register that keeps its reset moves to the end
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {[keeps_reset [lindex $order $index]]} break
    }
    if {$index < 0} {
        stop_flow "a chain of [llength $order] flops holds no register that keeps its reset"
    }
    return [concat [lreplace $order $index $index] [list [lindex $order $index]]]
}

proc keeps_reset {inst} {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $::scan_tail_patterns {
        if {[regexp $pattern $name]} {
            return 1
        }
    }
    return 0
}

set core_index {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
    if {$index == $scan_axi_chain} continue
    set in_box [[scan_port $scan_in_port $index] getBBox]
    set out_box [[scan_port $scan_out_port $index] getBBox]
    lappend core_index [list $index [expr {[$in_box yCenter] + [$out_box yCenter]}]]
}
set chains {}
foreach entry [lsort -integer -index 1 $core_index] band [cut_units [units_of [dict get $domains $scan_core_clock]] \
        [expr {$scan_chain_count - 1}]] {
    dict set chains [lindex $entry 0] [chain_order $band]
}
dict set chains $scan_axi_chain [chain_order [units_of [dict get $domains $scan_axi_clock]]]

# stitching
dict for {index order} $chains {
    # scan input: the port's buffer from placement drives the first flop
    set in_port [scan_port $scan_in_port $index]
    set in_net [$in_port getNet]
    set buffer [$block findInst scan_in_buffer_$index]
    if {$buffer eq "NULL" || [[$buffer findITerm A] getNet] ne $in_net} {
        stop_flow "[$in_port getName] has no buffer from placement"
    }
    set previous [[$buffer findITerm X] getNet]

    foreach inst $order {
        set data [$inst findITerm $scan_data_pin]
        $data disconnect
        $data connect $previous
        set previous [[$inst findITerm Q] getNet]
    }

    # scan output: the RTL ties it low, so the tie goes and the last flop drives the port's buffer
    set out_port [scan_port $scan_out_port $index]
    set out_net [$out_port getNet]
    set driver [net_driver $out_net]
    if {$driver eq "" || ![regexp {^sg13g2_buf_\d+$} [[$driver getMaster] getName]]} {
        stop_flow "[$out_port getName] has no port buffer"
    }
    set tie_net [[$driver findITerm A] getNet]
    set tie [net_driver $tie_net]
    if {$tie eq "" || ![string match sg13g2_tie* [[$tie getMaster] getName]]} {
        stop_flow "[$out_port getName] is not tied ahead of its buffer [$driver getName]"
    }
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $previous
    if {[llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
}

# wires of the new connections, then legal places for the port buffers
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose -report_file_name $reports/5_scan_check_placement.rpt
check_macros
global_connect
check_supply_pins
check_grid 5_scan

# chains and the scan enable tree
set chain_lines [trace_scan_chains $reports/5_scan_chains.rpt]
puts [join $chain_lines \n]

set levels 0
set buffers 0
set widest 0
set nets [list [[$block findBTerm $scan_enable_port] getNet]]
while {[llength $nets]} {
    incr levels
    set next {}
    foreach net $nets {
        set loads 0
        foreach iterm [$net getITerms] {
            incr loads [$iterm isInputSignal]
        }
        set widest [expr {max($widest, $loads)}]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_repeater $inst]} {
                incr buffers
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend next [$out getNet]
                    }
                }
            }
        }
    }
    set nets $next
}
set line "Scan enable tree: $buffers buffers in [expr {$levels - 1}] levels, largest fanout $widest"
puts $line
set file [open $reports/5_scan_chains.rpt a]
puts $file $line
close $file

check_spares 5_scan
stage_summary 5_scan
save_stage 5_scan
