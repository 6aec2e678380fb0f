# Metal-only revision of the routed base: the credit hold at CSR 0x400C, built from spare cells
source [file join [file dirname [info script]] common.tcl]

# The router writes no file through a symbolic link, and build/ is one.
set base_dir [file normalize [env_value LAYOUT_DIR]]
set metal_dir [file normalize [env_value METAL_DIR]]
set reports $metal_dir/reports
file mkdir $reports
open_corner_stage $base_dir/7_route.odb
set block [ord::get_db_block]

# The shared checks write their reports below LAYOUT_DIR, so from here on it names the revision's folder.
set ::env(LAYOUT_DIR) $metal_dir

set ::clock_tree_built 1
read_constraints [env_value LAYOUT_SDC]
set_propagated_clock [all_clocks]
set_layer_parasitics
set_signal_layers
foreach {inst net} [loop_nets] {
    $net setDoNotTouch 1
}

proc extracted_timing {name} {
    extract_parasitics -ext_model_file [file join [env_value FLOW_HOME] $::platform_dir $::extraction_rules]
    write_spef $::metal_dir/$name.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $::metal_dir/$name.spef
    }
}

proc signal_nets {} {
    lmap net [[ord::get_db_block] getNets] {
        expr {[$net getSigType] in {SIGNAL CLOCK} ? $net : [continue]}
    }
}

proc wire_length {} {
    set total 0
    foreach net [signal_nets] {
        if {[$net getWire] ne "NULL"} {
            incr total [[$net getWire] getLength]
        }
    }
    micron $total
}

# length, segment count and box of each net's wire, to see which nets the router redrew
proc wire_prints {} {
    set prints {}
    foreach net [signal_nets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            dict set prints [$net getName] none
            continue
        }
        set box [$wire getBBox]
        dict set prints [$net getName] [list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $prints
}

# master, origin and orientation of every cell, fill included: the base layers must not change
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
    }
    return $states
}

proc plain_name {name} {
    string map {\\ {}} $name
}

proc find_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        stop_flow "net $name is missing"
    }
    return $net
}

# The flop of a register, by the name that synthesis gave it (register$kind)
proc register_flop {register} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_scan_flop $inst] && [string first "$register\$" [plain_name [$inst getName]]] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        stop_flow "register $register matches [llength $found] flops"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        stop_flow "[$inst getName]/$pin is unconnected"
    }
    return $net
}

proc center {inst} {
    set box [$inst getBBox]
    list [micron [$box xCenter]] [micron [$box yCenter]]
}

proc sta_pin {inst pin} {
    get_pins -of_objects [get_cells [$inst getName]] -filter "name == $pin"
}

# Worst slack of the paths into a pin or port, or "none" where no timed path reaches it
proc path_slack {target delay corner} {
    if {[catch {tee -quiet -variable text [list report_checks -to $target -path_delay $delay -corner $corner \
            -format end]}]} {
        return none
    }
    if {![regexp {(-?[\d.]+)\s+\((MET|VIOLATED)\)} $text -> slack]} {
        return none
    }
    format %.3f $slack
}

proc endpoint_slacks {endpoints} {
    set slacks {}
    foreach {label target} $endpoints {
        foreach {check delay} {setup max hold min} {
            foreach corner {slow fast} {
                dict set slacks $label ${check}_$corner [path_slack $target $delay $corner]
            }
        }
    }
    return $slacks
}

proc limit_violations {} {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}

proc load_count {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

proc worst_slacks {} {
    set worst {}
    foreach corner {slow fast} {
        dict set worst setup_$corner [format %.3f [worst_slack -max -corner $corner]]
        dict set worst hold_$corner [format %.3f [worst_slack -min -corner $corner]]
    }
    return $worst
}

# timing of the base
extracted_timing 9_metal_start
set worst_before [worst_slacks]

# signals of the base that the patch reads, found by their function in the base netlist
set fill_masters [lsort -unique [lmap inst [$block getInsts] {
    expr {[is_filler [$inst getMaster]] ? [[$inst getMaster] getName] : [continue]}
}]]
write_verilog -remove_cells $fill_masters $metal_dir/9_metal_start.v
set terms_file $metal_dir/9_metal_terms.tcl
file delete -force $terms_file
set helper [file join [file dirname [info script]] .. scripts metal_patch.py]
if {[catch {exec python3 $helper --netlist $metal_dir/9_metal_start.v --liberty [kit_file $cell_lib_slow] \
        --out $terms_file} message]} {
    stop_flow "base signals: $message"
}
puts $message
source $terms_file

# Of several nets with one function, the patch loads the one with the most setup slack that can take one
# more load within the library's fanout limit.
proc term_net {name} {
    set best ""
    set best_slack -1e9
    foreach net_name $::metal_term($name) {
        set net [find_net $net_name]
        if {[load_count $net] >= $::metal_eco_fanout} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set slack [get_property [sta_pin [$iterm getInst] [[$iterm getMTerm] getName]] slack_max]
            if {$slack ne "" && $slack > $best_slack} {
                set best $net
                set best_slack $slack
            }
        }
    }
    if {$best eq ""} {
        stop_flow "no net of $name has a timed driver and room for one more load"
    }
    return $best
}

# changed registers and the signals that the patch reads
set count_flops [lmap bit {0 1 2 3} {register_flop "u_dep.credit_count\[$bit\]"}]
set ready_flop [register_flop u_dep.dep_credit_ready]
set ack_flop [register_flop "u_seq.ack_data\[0\]"]
set signal [dict create \
    reg_csr [term_net reg_csr] \
    cycle0_write_n [term_net cycle0_write_n] \
    answer_n [term_net answer_n] \
    reset_release [find_net $metal_reset_release] \
    address_3 [pin_net [register_flop "u_seq.job_addr\[3\]"] Q] \
    address_2 [pin_net [register_flop "u_seq.job_addr\[2\]"] Q] \
    strobe_0 [pin_net [register_flop "u_seq.job_wstrb\[0\]"] Q] \
    data_0 [pin_net [register_flop "u_seq.job_wdata\[0\]"] Q] \
    ready_old [pin_net $ready_flop D] \
    ack_old [pin_net $ack_flop D]]
foreach bit {0 1 2 3} {
    dict set signal count_old_$bit [pin_net [lindex $count_flops $bit] D]
}
if {[dict get $signal reset_release] ne [dict get $signal ready_old]} {
    stop_flow "the reset release is not the net at [$ready_flop getName]/D"
}

# Spare cells by master. A gate is free while every input sits on a spare tie-low net and its output is open;
# a flop is free while its D does.
proc spare_tie {net} {
    if {$net eq "NULL"} {
        return 0
    }
    set driver [net_driver $net]
    expr {$driver ne "" && [regexp $::metal_eco_spare_pattern [$driver getName]]
        && [[$driver getMaster] getName] eq $::metal_eco_tie_low}
}

proc spare_is_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] ne "D"} continue
            if {![spare_tie [$iterm getNet]]} {
                return 0
            }
        } elseif {[$iterm isOutputSignal] && ![is_scan_flop $inst]} {
            set net [$iterm getNet]
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                return 0
            }
        }
    }
    return 1
}

set spares {}
set spare_count 0
foreach inst [$block getInsts] {
    if {![regexp $metal_eco_spare_pattern [$inst getName]]} continue
    incr spare_count
    if {[spare_is_free $inst]} {
        dict lappend spares [[$inst getMaster] getName] $inst
    }
}
puts "Metal spares: $spare_count cells, free by master:\
    [lmap {master insts} $spares {string cat [string map {sg13g2_ {}} $master] = [llength $insts]}]"

# The port at the root of a flop's clock, through the tree's buffers and inverters
proc clock_root {inst} {
    set net [pin_net $inst CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver [net_driver $net]
        if {$driver eq "" || ![regexp {^sg13g2_(buf|inv|clkbuf|clkinv)} [[$driver getMaster] getName]]} {
            return ""
        }
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        if {$input eq "" || $input eq "NULL"} {
            return ""
        }
        set net $input
    }
    return ""
}

# The new register samples a one-cycle write strobe of the core, so only spare flops on the core clock qualify.
# The groups of the AXI target clock theirs from axi_aclk.
if {[dict exists $spares $metal_eco_flop]} {
    set core_flops [lmap inst [dict get $spares $metal_eco_flop] {
        expr {[clock_root $inst] eq $metal_eco_clock ? $inst : [continue]}
    }]
    puts "Metal spares: [llength $core_flops] of [llength [dict get $spares $metal_eco_flop]] free flops on $metal_eco_clock"
    dict set spares $metal_eco_flop $core_flops
}

# Nearest free spare of a master to the centroid of the points, within reach
proc take_spare {master points role} {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set best ""
    set best_distance 1e12
    foreach inst [expr {[dict exists $::spares $master] ? [dict get $::spares $master] : {}}] {
        lassign [center $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "" || $best_distance > $::metal_eco_reach} {
        stop_flow [format "no free %s within %.0f um of (%.1f, %.1f) for %s" $master $::metal_eco_reach $x $y $role]
    }
    dict set ::spares $master [lsearch -all -inline -not -exact [dict get $::spares $master] $best]
    return [list $best [format %.0f $best_distance]]
}

# where a signal is: its driver, or the spare chosen for it
proc signal_point {name} {
    if {[dict exists $::placed $name]} {
        return [center [dict get $::placed $name]]
    }
    if {[dict exists $::signal $name]} {
        set driver [net_driver [dict get $::signal $name]]
        if {$driver ne ""} {
            return [center $driver]
        }
    }
    return {}
}

# the patch: output signal, master, inputs by pin, and the flop whose D it drives
set patch {
    write_select_n sg13g2_nand4_1 {A reg_csr B address_3 C address_2 D strobe_0} {}
    write          sg13g2_nor2_1  {A cycle0_write_n B write_select_n} {}
    data           sg13g2_mux2_1  {A0 credit_hold A1 data_0 S write} {}
    next           sg13g2_and2_1  {A data B reset_release} credit_hold
    hold_n         sg13g2_inv_1   {A credit_hold} {}
    ready_next     sg13g2_and2_1  {A ready_old B hold_n} ready
    count_next_0   sg13g2_and2_1  {A count_old_0 B hold_n} count_0
    count_next_1   sg13g2_and2_1  {A count_old_1 B hold_n} count_1
    count_next_2   sg13g2_and2_1  {A count_old_2 B hold_n} count_2
    count_next_3   sg13g2_and2_1  {A count_old_3 B hold_n} count_3
    read_select_n  sg13g2_nand4_1 {A reg_csr B address_3 C address_2 D credit_hold} {}
    read           sg13g2_nor2_1  {A answer_n B read_select_n} {}
    ack_next       sg13g2_or2_1   {A ack_old B read} ack
}
set targets [dict create ready $ready_flop ack $ack_flop]
foreach bit {0 1 2 3} {
    dict set targets count_$bit [lindex $count_flops $bit]
}

# The hold flop goes nearest to the registers and signals that it joins.
set placed {}
set points {}
foreach name {reg_csr cycle0_write_n data_0 reset_release} {
    set point [signal_point $name]
    if {[llength $point]} {
        lappend points $point
    }
}
dict for {name flop} $targets {
    lappend points [center $flop]
}
lassign [take_spare $metal_eco_flop $points credit_hold] hold_flop distance
dict set placed credit_hold $hold_flop
dict set signal credit_hold [pin_net $hold_flop Q]
dict set targets credit_hold $hold_flop
set used [list [list credit_hold $hold_flop $distance]]

# Gates in order, each placed at the centroid of its known inputs and of the flop it drives.
foreach {output master inputs target} $patch {
    set points {}
    foreach {pin name} $inputs {
        set point [signal_point $name]
        if {[llength $point]} {
            lappend points $point
        }
    }
    if {$target ne ""} {
        lappend points [center [dict get $targets $target]]
    }
    lassign [take_spare $master $points $output] inst distance
    dict set placed $output $inst
    lappend used [list $output $inst $distance]
}

# rewiring, inside an incremental global route
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set endpoints [list credit_hold_D [sta_pin $hold_flop D]]
foreach bit {0 1 2 3} {
    lappend endpoints credit_count_${bit}_D [sta_pin [lindex $count_flops $bit] D]
}
lappend endpoints dep_credit_ready_D [sta_pin $ready_flop D] ack_data_0_D [sta_pin $ack_flop D] \
    dep_credit_ready_port [get_ports dep_credit_ready]
set slacks_before [endpoint_slacks $endpoints]
set length_before [wire_length]
set prints_before [wire_prints]
set start [cell_states]

global_route -start_incremental
set touched {}

# Spares and their tie nets are dont_touch in the base: the mark is lifted for each edit and put back.
proc move_pin {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set marked [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
    if {$old ne "NULL"} {
        lappend marked $old [$old isDoNotTouch]
    }
    foreach {object mark} $marked {
        $object setDoNotTouch 0
    }
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::touched [$net getName] 1
    foreach {object mark} $marked {
        $object setDoNotTouch $mark
    }
}

foreach {output master inputs target} $patch {
    set inst [dict get $placed $output]
    set net [odb::dbNet_create $block $metal_eco_net_prefix$output]
    if {$net eq "NULL"} {
        stop_flow "net $metal_eco_net_prefix$output exists already"
    }
    dict set signal $output $net
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            move_pin $iterm $net
        }
    }
}
foreach {output master inputs target} $patch {
    set inst [dict get $placed $output]
    set wired {}
    foreach {pin name} $inputs {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            stop_flow "$master has no pin $pin"
        }
        move_pin $iterm [dict get $signal $name]
        lappend wired $pin
    }
    # every input is wired, so no tie is left to set the gate's function
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni $wired} {
            stop_flow "[$inst getName]/[[$iterm getMTerm] getName] is left on its tie"
        }
    }
    if {$target ne ""} {
        move_pin [[dict get $targets $target] findITerm D] [dict get $signal $output]
    }
}

foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

# The router moves finished wires aside to make way, clock wires too. So every net outside the patch is held
# as a special net while the patch is routed. Where that leaves violations, a second route lets the signal
# nets go, and a third the clock nets as well. The report lists every net that moved.
proc route_patch {round} {
    lassign [split $::signal_layers -] bottom top
    set file $::reports/9_metal_detail_drc_$round.rpt
    detailed_route -output_drc $file -bottom_routing_layer $bottom -top_routing_layer $top \
        -droute_time_limit $::detail_route_seconds -verbose 1
    set violations [violation_count $file]
    set antennas [check_antennas -report_file $::reports/9_metal_antenna_$round.rpt]
    puts "Metal route $round: $violations violations, $antennas antenna violations"
    expr {$violations + $antennas}
}

set held {}
foreach net [signal_nets] {
    if {![dict exists $touched [$net getName]]} {
        $net setSpecial
        lappend held $net
    }
}
set released {}
set route_round 1
foreach kinds {{} SIGNAL CLOCK} {
    foreach net $held {
        if {[$net getSigType] in $kinds} {
            $net clearSpecial
            lappend released [$net getName]
        }
    }
    if {![route_patch $route_round]} break
    incr route_round
}
foreach net $held {
    $net clearSpecial
}

# no cell added, removed, moved, flipped or resized
set problems {}
set now [cell_states]
if {[dict size $now] != [dict size $start]} {
    lappend problems "[dict size $start] cells before and [dict size $now] after"
}
set changed {}
dict for {name state} $start {
    if {![dict exists $now $name] || [dict get $now $name] ne $state} {
        lappend changed $name
    }
}
if {[llength $changed]} {
    lappend problems "[llength $changed] cells moved, resized or removed, such as [lrange $changed 0 4]"
}

# Only the touched nets may be redrawn, and each of them must be routed.
set prints_after [wire_prints]
set rerouted {}
set moved_aside {}
set disturbed {}
dict for {name print} $prints_after {
    if {[dict exists $prints_before $name] && [dict get $prints_before $name] eq $print} continue
    if {[dict exists $touched $name]} {
        lappend rerouted $name
    } elseif {$name in $released} {
        lappend moved_aside $name
    } else {
        lappend disturbed $name
    }
}
if {[llength $disturbed]} {
    lappend problems "the router redrew [llength $disturbed] nets outside the patch, such as [lrange $disturbed 0 4]"
}
set open {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend open $name
    }
}
if {[llength $open]} {
    lappend problems "[llength $open] patched nets have no wire: [lrange $open 0 4]"
}
set length_after [wire_length]

# router checks, antennas, scan chains and heap loop nets on the whole block
lassign [check_routed 9_metal] violations antennas
if {$violations || $antennas} {
    lappend problems "$violations DRC and $antennas antenna violations"
}

# The revision is written as failed, and takes its name once every check below has passed.
foreach suffix {odb def v} {
    file delete -force $metal_dir/9_metal.$suffix
}
write_db $metal_dir/9_metal_failed.odb
write_def $metal_dir/9_metal_failed.def
write_verilog -remove_cells $fill_masters $metal_dir/9_metal_failed.v

# timing after the change, on extracted wires at both corners
extracted_timing 9_metal
set slacks_after [endpoint_slacks $endpoints]
set path_fields {slew cap input_pins fanout}
foreach {label target} $endpoints {
    foreach delay {max min} {
        catch {report_checks -to $target -path_delay $delay -format full_clock_expanded -fields $path_fields -digits 3 \
            >> $reports/9_metal_paths.rpt}
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/9_metal_limits.rpt
set worst [worst_slacks]
set limits [limit_violations]

# report
set lines {}
lappend lines "Metal-only ECO: credit hold at CSR 0x400C" "" "Equations" \
    "  hold_write       = job_active & job_kind == 4 & job_cycle == 0 & job_write & job_addr\[15:4\] == 0x400" \
    "                     & job_addr\[3:2\] == 3 & job_wstrb\[0\]" \
    "  credit_hold      <= core reset ? 0 : hold_write ? job_wdata\[0\] : credit_hold" \
    "  dep_credit_ready <= old next & !credit_hold" \
    "  credit_count\[i\]  <= old next & !credit_hold" \
    "  ack_data\[0\]      <= old next | (answer & reg_csr & job_addr\[3:2\] == 3 & credit_hold)" "" \
    "Base signals" \
    [format "  %-16s %s" reg_csr [[dict get $signal reg_csr] getName]] \
    [format "  %-16s %s" cycle0_write_n [[dict get $signal cycle0_write_n] getName]] \
    [format "  %-16s %s" answer_n [[dict get $signal answer_n] getName]] \
    [format "  %-16s %s" reset_release [[dict get $signal reset_release] getName]] "" \
    "Spares used" [format "  %-15s %-16s %-28s %20s %9s" signal master instance location_um from_centroid]
foreach item $used {
    lassign $item output inst distance
    lassign [center $inst] x y
    lappend lines [format "  %-15s %-16s %-28s %20s %9s" $output [[$inst getMaster] getName] [$inst getName] \
        [format "(%.1f, %.1f)" $x $y] $distance]
}
lappend lines "" "Nets rerouted ([llength $rerouted] of [dict size $touched] touched)"
foreach name [lsort $rerouted] {
    lappend lines "  $name"
}
lappend lines "" "Nets outside the patch that the router moved aside ([llength $moved_aside], routes run:\
    [expr {min($route_round, 3)}])"
foreach name [lsort $moved_aside] {
    lappend lines "  $name [[$block findNet $name] getSigType]"
}
lappend lines "" [format "Signal wire length: %.1f um before, %.1f um after, %.1f um added" $length_before $length_after \
    [expr {$length_after - $length_before}]] \
    "Router: $violations DRC violations, $antennas antenna violations" \
    "Cells: [dict size $start] before, [dict size $now] after, [llength $changed] changed" \
    "Slew, capacitance and fanout violations: $limits" "" \
    "Slack (ns), before and after" \
    [format "  %-22s %-13s %-13s %-13s %-13s" endpoint "setup slow" "setup fast" "hold slow" "hold fast"]
foreach {label target} $endpoints {
    set cells {}
    foreach key {setup_slow setup_fast hold_slow hold_fast} {
        lappend cells [format "%6s %6s" [dict get $slacks_before $label $key] [dict get $slacks_after $label $key]]
    }
    lappend lines [format "  %-22s %-13s %-13s %-13s %-13s" $label {*}$cells]
}
lappend lines "" "Worst slack of the block (ns), before and after"
dict for {key value} $worst {
    lappend lines [format "  %-12s %7s %7s" $key [dict get $worst_before $key] $value]
}

foreach {label target} $endpoints {
    dict for {key value} [dict get $slacks_after $label] {
        if {$value ne "none" && $value < 0} {
            lappend problems "$label misses $key by $value ns"
        }
    }
}
dict for {key value} $worst {
    if {$value < 0} {
        lappend problems "the block misses $key by $value ns"
    }
}
if {$limits} {
    lappend problems "$limits slew, capacitance or fanout violations (see $reports/9_metal_limits.rpt)"
}
foreach label [dict keys [dict remove $slacks_after dep_credit_ready_port]] {
    if {[dict get $slacks_after $label setup_slow] eq "none"} {
        lappend problems "no timed path reaches $label"
    }
}
lappend lines "" "Result: [expr {[llength $problems] ? "FAILED, [join $problems {; }]" : "passed"}]"
write_report $reports/9_metal_eco.rpt "[join $lines \n]\n"
foreach line $lines {
    puts "Metal $line"
}
if {[llength $problems]} {
    stop_flow "metal ECO: [join $problems {; }] (see $reports/9_metal_eco.rpt)"
}
foreach suffix {odb def v} {
    file rename -force $metal_dir/9_metal_failed.$suffix $metal_dir/9_metal.$suffix
}
