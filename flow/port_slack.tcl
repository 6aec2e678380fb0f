# Worst slack at each interface's ports, on a revision's database with sign-off's parasitics
source [file join [file dirname [info script]] common.tcl]

set layout_dir [file normalize [env_value LAYOUT_DIR]]
set database [file normalize [env_value PORT_DATABASE]]
set parasitics [file normalize [env_value SIGNOFF_PARASITICS]]
set report_file [file normalize [env_value PORT_REPORT]]
open_corner_stage $database

foreach {corner file} {slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef} {
    if {![file readable $parasitics/$file]} {
        stop_flow "parasitics $parasitics/$file are missing"
    }
    read_spef -corner $corner $parasitics/$file
}

# The wires go in before the constraints, because the port budgets count from the clock arrival on them.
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

proc worst_path {direction ports delay corner} {
    set path [worst_of [find_timing_paths -$direction $ports -path_delay $delay -corner $corner -group_path_count 1]]
    if {$path eq ""} {
        return [list "" ""]
    }
    set point [expr {$direction eq "from" ? [get_property $path endpoint] : [get_property $path startpoint]}]
    list [get_property $path slack] [get_full_name $point]
}

set lines {}
lappend lines "Port slack of [file tail $database], constraints [env_value LAYOUT_SDC], parasitics $parasitics"
lappend lines "setup at the slow corner, hold at the fast corner"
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
    set ports [get_ports $patterns]
    if {![llength $ports]} {
        stop_flow "no ports match $patterns"
    }
    foreach {direction label filter} {from input "direction == input" to output "direction == output"} {
        set selected [get_ports $patterns -filter $filter]
        if {![llength $selected]} {
            continue
        }
        foreach {check delay corner} {setup max slow hold min fast} {
            lassign [worst_path $direction $selected $delay $corner] slack where
            if {$slack eq ""} {
                lappend lines [format "%-10s %-9s %-6s %9s  %s" $interface $label $check "-" "no timed path"]
                continue
            }
            incr timed
            lappend lines [format "%-10s %-9s %-6s %9.3f  %s" $interface $label $check $slack $where]
        }
    }
}
if {$timed == 0} {
    stop_flow "no port path was timed"
}

# Register-to-register crossings between the two clocks. A skew between the clock pins moves these slacks
# one for one, so they bound the skew that the chip may leave between clk and axi_aclk.
lappend lines "" [format "%-22s %-6s %9s  %s" crossing check "slack ns" "path"]
foreach {from to} {clk axi_aclk axi_aclk clk} {
    foreach {check delay corner} {setup max slow hold min fast} {
        set path [worst_of [find_timing_paths -from [all_registers -clock $from] -to [all_registers -clock $to] \
            -path_delay $delay -corner $corner -group_path_count 1]]
        if {$path eq ""} {
            stop_flow "no $check path from $from to $to"
        }
        lappend lines [format "%-22s %-6s %9.3f  %s to %s" "$from to $to" $check [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}

write_report $report_file "[join $lines \n]\n"
puts [join $lines \n]
