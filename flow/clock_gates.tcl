# Clock-gate enables and clock skew of a revision's database with sign-off's parasitics: setup at the gates'
# enable pins at the slow corner, hold at the fast one, and the skew inside each clock, one corner a run
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] single_corner.tcl]

set database [file normalize [env_value GATE_DATABASE]]
set parasitics [file normalize [env_value SIGNOFF_PARASITICS]]
set report_file [file normalize [env_value GATE_REPORT]]
set corner [env_value TIMING_CORNER]
set check [dict get {slow setup fast hold} $corner]
set delay [dict get {slow max fast min} $corner]
open_single_corner_stage $database $corner

read_spef [corner_spef $parasitics $corner]
set ::clock_tree_built 1
read_constraints [env_value LAYOUT_SDC]
set_propagated_clock [all_clocks]

# enable pins by gated group
set gate_cell sg13g2_slgcp_1
set gate_enable_pin GATE
set groups {
    "flop-level nodes"       {\.flops\.node\[}
    "free counts"            {\.counts\.u_gate\.}
    "pair flags"             {\.u_flag_gate\.}
    "token, step 0"          {\.u_start_gate\.}
    "tokens, steps 1 to 9"   {\.advance\.u_gate\.}
    "level-5 write"          {\.late_write\.u_gate\.}
    "pair-flag operands"     {\.u_operand_gate\.}
    "heap write registers"   {\.u_write_gate\.}
    "read-data captures"     {\.u_(sta|dsc|lnk)_gate\.}
    "GCRA first stage"       {\.u_gcra\.u_gate\.}
    "departure hold"         {\.u_hold_gate\.}
    "test sequencers"        {^u_mbist_(sd|lnk|hp)\.u_gate\.}
    "test checkers"          {\.u_check\.u_gate\.}
}
set pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $gate_cell} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set found {}
    foreach {group pattern} $groups {
        if {[regexp $pattern $name]} {
            lappend found $group
        }
    }
    if {[llength $found] != 1} {
        stop_flow "clock gate $name matches [llength $found] groups"
    }
    dict lappend pins [lindex $found 0] [get_pins [$inst getName]/$gate_enable_pin]
}
if {![dict size $pins]} {
    stop_flow "no $gate_cell in [file tail $database]"
}

set lines {}
lappend lines "Clock gates of [file tail $database] at the $corner corner, constraints [env_value LAYOUT_SDC]"
lappend lines [format "%-22s %5s %-6s %9s  %s" group gates check "slack ns" "worst path"]
set count 0
foreach {group pattern} $groups {
    if {![dict exists $pins $group]} {
        stop_flow "no clock gate of group $group"
    }
    set members [dict get $pins $group]
    incr count [llength $members]
    set worst ""
    foreach path [find_timing_paths -to $members -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    if {$worst eq ""} {
        stop_flow "no timed path to the enables of group $group"
    }
    lappend lines [format "%-22s %5d %-6s %9.3f  %s to %s" $group [llength $members] $check \
        [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
        [get_full_name [get_property $worst endpoint]]]
}
lappend lines "gates: $count"

# skew between launch and capture registers inside each clock
lappend lines ""
foreach clock {clk axi_aclk} {
    tee -variable skew_text [list report_clock_skew -clock $clock -$check]
    if {![regexp {(-?\d+\.\d+)\s+(setup|hold) skew} $skew_text -> skew]} {
        stop_flow "no skew read for $clock:\n$skew_text"
    }
    lappend lines [format "%-22s %-6s skew %7.3f ns (clock-gate clock pins included)" $clock $check $skew]
}

write_report $report_file "[join $lines \n]\n"
puts [join $lines \n]
