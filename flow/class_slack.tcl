# Setup endpoints that miss at the slow corner, by class of path, on a revision's database with sign-off's
# parasitics: the count and the worst slack of each class, and the worst path of each in full. A class is a
# name and two patterns (regular expressions on the start and end pin); an endpoint belongs to the first class
# whose patterns both match, else to "other".
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] single_corner.tcl]

set database [file normalize [env_value CLASS_DATABASE]]
set parasitics [file normalize [env_value SIGNOFF_PARASITICS]]
set report_file [file normalize [env_value CLASS_REPORT]]
set slack_max [env_value CLASS_SLACK_MAX]
open_single_corner_stage $database slow
read_spef [corner_spef $parasitics slow]
set ::clock_tree_built 1
read_constraints [env_value LAYOUT_SDC]
set_propagated_clock [all_clocks]

set classes {
    heap       {^(level5\.)?u_hp[5-9]\.u_mem/}                {^(u_heap\.|(level5\.)?u_hp[5-9]\.u_mem/)}
    sequencer  {^u_seq\.job_}                                {.}
    gcra       {^u_seq\.(wide_bank|u_gcra)}                  {^u_seq\.u_gcra\.}
    mbist      {.}                                           {\.u_check\.}
    other      {.}                                           {.}
}

set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $slack_max -sort_by_slack]
set count [dict create]
set worst [dict create]
foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    foreach {name from to} $classes {
        if {[regexp $from $start] && [regexp $to $end]} {
            dict incr count $name
            if {![dict exists $worst $name]} {
                dict set worst $name [list [get_property $path slack] $start $end]
            }
            break
        }
    }
}

set lines {}
lappend lines "Setup endpoints with slack under $slack_max ns at the slow corner, [file tail $database],\
constraints [env_value LAYOUT_SDC], parasitics $parasitics"
lappend lines [format "%-10s %9s %9s  %s" class endpoints "worst ns" "worst path"]
set total 0
foreach {name from to} $classes {
    if {![dict exists $count $name]} {
        lappend lines [format "%-10s %9d %9s" $name 0 -]
        continue
    }
    lassign [dict get $worst $name] slack start end
    incr total [dict get $count $name]
    lappend lines [format "%-10s %9d %9.3f  %s to %s" $name [dict get $count $name] $slack $start $end]
}
lappend lines [format "%-10s %9d" all $total]
write_report $report_file "[join $lines \n]\n"
puts [join $lines \n]

# The worst path of each class in full, for the run records
foreach {name from to} $classes {
    if {[dict exists $worst $name]} {
        lassign [dict get $worst $name] slack start end
        puts "\n### $name"
        report_checks -path_delay max -from [get_pins $start] -to [get_pins $end] -format full -fields {fanout cap slew} \
            -digits 3
    }
}
