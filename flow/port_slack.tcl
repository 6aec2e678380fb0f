# Worst slack at each interface's ports and across the clocks, on a revision's database with sign-off's
# parasitics: setup at the slow corner or hold at the fast one, one corner a run
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] single_corner.tcl]

set database [file normalize [env_value PORT_DATABASE]]
set parasitics [file normalize [env_value SIGNOFF_PARASITICS]]
set report_file [file normalize [env_value PORT_REPORT]]
set corner [env_value TIMING_CORNER]
set check [dict get {slow setup fast hold} $corner]
set delay [dict get {slow max fast min} $corner]
open_single_corner_stage $database $corner

# The wires go in before the constraints, because the port budgets count from the clock arrival on them.
read_spef [corner_spef $parasitics $corner]
set ::clock_tree_built 1
read_constraints [env_value LAYOUT_SDC]
set_propagated_clock [all_clocks]

# find_timing_paths gives the worst path of each path group
proc worst_of {paths} {
    set worst ""
    foreach path $paths {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

set lines {}
lappend lines "Port $check slack of [file tail $database] at the $corner corner, constraints [env_value LAYOUT_SDC]"
lappend lines [format "%-10s %-9s %-6s %9s  %s" interface direction check "slack ns" "far end"]
set groups {
    queue       {enq_valid enq_conn* enq_ptr* enq_ready}
    framer      {dep_valid dep_conn* dep_ptr* dep_credit dep_credit_ready}
    axi         {s_axi_*}
    test        {scan_in* scan_out* scan_en test_mode}
    resets      {rst_n axi_aresetn}
}
set timed 0
foreach {interface patterns} $groups {
    if {![llength [get_ports $patterns]]} {
        stop_flow "no ports match $patterns"
    }
    foreach {direction label filter} {from input "direction == input" to output "direction == output"} {
        set selected [get_ports $patterns -filter $filter]
        if {![llength $selected]} {
            continue
        }
        set path [worst_of [find_timing_paths -$direction $selected -path_delay $delay -group_path_count 1]]
        if {$path eq ""} {
            lappend lines [format "%-10s %-9s %-6s %9s  %s" $interface $label $check "-" "no timed path"]
            continue
        }
        incr timed
        set far [expr {$direction eq "from" ? [get_property $path endpoint] : [get_property $path startpoint]}]
        lappend lines [format "%-10s %-9s %-6s %9.3f  %s" $interface $label $check [get_property $path slack] \
            [get_full_name $far]]
    }
}
if {$timed == 0} {
    stop_flow "no port path was timed"
}

# Register-to-register crossings between the two clocks. A skew between the clock pins moves these slacks
# one for one, so they bound the skew that the chip may leave between clk and axi_aclk.
lappend lines "" [format "%-22s %-6s %9s  %s" crossing check "slack ns" "path"]
foreach {from to} {clk axi_aclk axi_aclk clk} {
    set path [worst_of [find_timing_paths -from [all_registers -clock $from] -to [all_registers -clock $to] \
        -path_delay $delay -group_path_count 1]]
    if {$path eq ""} {
        stop_flow "no $check path from $from to $to"
    }
    lappend lines [format "%-22s %-6s %9.3f  %s to %s" "$from to $to" $check [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

write_report $report_file "[join $lines \n]\n"
puts [join $lines \n]
