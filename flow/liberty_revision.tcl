# Setup or hold slack of a revision's database with sign-off's parasitics, timed with the flow platform's or
# the kit's cell Liberty, one corner a run
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] single_corner.tcl]

set database [file normalize [env_value LIBERTY_DATABASE]]
set parasitics [file normalize [env_value SIGNOFF_PARASITICS]]
set report_file [file normalize [env_value LIBERTY_REPORT]]
set sdc [env_value LAYOUT_SDC]
set corner [env_value TIMING_CORNER]
set revision [env_value LIBERTY_REVISION]
if {$corner ni {slow fast}} {
    stop_flow "TIMING_CORNER is $corner, not slow or fast"
}
set check [dict get {slow setup fast hold} $corner]
set delay [dict get {slow max fast min} $corner]

# cell Liberty of both corners
set liberty_dirs [dict create \
    platform [file join [env_value FLOW_HOME] $platform_dir lib] \
    kit [file join [env_value PDK_ROOT] ihp-sg13g2 libs.ref sg13g2_stdcell lib]]
if {![dict exists $liberty_dirs $revision]} {
    stop_flow "LIBERTY_REVISION is $revision, not [join [dict keys $liberty_dirs] { or }]"
}
set liberty_dir [dict get $liberty_dirs $revision]

# Both folders hold several fast and slow corners (the kit has fast_1p32V_m40C and fast_1p65V_m40C), so the
# cell Liberty is picked by the name of sign-off's SPEF of the same corner.
foreach each {slow fast} {
    set name [file rootname [file tail [corner_spef $parasitics $each]]]
    set file $liberty_dir/sg13g2_stdcell_$name.lib
    if {![file readable $file]} {
        set held [lsort [glob -nocomplain -tails -directory $liberty_dir sg13g2_stdcell_${each}_*.lib]]
        if {![llength $held]} {
            set held none
        }
        stop_flow "$revision cell Liberty $file is missing (its $each corners: [join $held {, }])"
    }
    dict set cell_libraries $each $file
}
set cell_liberty [dict get $cell_libraries $corner]

# The revision and date as the library header states them
set handle [open $cell_liberty]
set header [read $handle 4000]
close $handle
set stated {}
foreach attribute {revision date} {
    if {[regexp -line "^\\s*$attribute\\s*:\\s*\"(\[^\"\]*)\"" $header -> value]} {
        regsub {^\$\w+:\s*(.*?)\s*\$$} $value {\1} value
        dict set stated $attribute $value
    } else {
        dict set stated $attribute "none stated in the header"
    }
}

# cell_lib_file puts the settings' name below the platform's folder, and file join keeps an absolute path as
# it is, so the chosen file goes in by its full path.
set cell_lib_$corner $cell_liberty
open_single_corner_stage $database $corner

# Sign-off scales the capacitance of its slow and fast files by 1.12 and 0.88 in their unit, so the unit tells
# a file of the other corner that was copied under this one's name.
set spef [corner_spef $parasitics $corner]
set handle [open $spef]
set spef_header [read $handle 2000]
close $handle
set unit [dict get {slow 1.12 fast 0.88} $corner]
if {![regexp -line "^\\*C_UNIT $unit PF$" $spef_header]} {
    stop_flow "$spef has no line *C_UNIT $unit PF, so it is not sign-off's $corner corner"
}
if {![regexp -line "^\\*DESIGN \"$design_top\"$" $spef_header]} {
    stop_flow "$spef does not describe $design_top"
}

# The wires go in before the constraints, because the port budgets count from the clock arrival on them.
tee -variable spef_log [list read_spef $spef]
set problems [regexp -all -inline -line {^.*(WARNING|ERROR|Warning|Error).*$} $spef_log]
if {[llength $problems]} {
    stop_flow "reading $spef gave [llength $problems] warnings or errors, first: [lindex $problems 0]"
}

proc has_load {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            return 1
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            return 1
        }
    }
    return 0
}

# Drivers without wires are allowed only where nothing is loaded (the spare cells' outputs). A loaded net left
# out of the file keeps no wire and reads fast.
tee -variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    stop_flow "report_parasitic_annotation gave no count of unannotated drivers"
}
if {$partial > 0} {
    stop_flow "$partial drivers are only partly annotated by $spef"
}
set block [ord::get_db_block]
set loaded {}
foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> pin_name]} {
        continue
    }
    set inst NULL
    if {[regexp {^(.+)/([^/]+)$} $pin_name -> inst_name mterm_name]} {
        set inst [$block findInst $inst_name]
    }
    if {$inst ne "NULL"} {
        set net [[$inst findITerm $mterm_name] getNet]
    } elseif {[set bterm [$block findBTerm $pin_name]] ne "NULL"} {
        set net [$bterm getNet]
    } else {
        stop_flow "unannotated driver $pin_name is not in the database"
    }
    if {$net ne "NULL" && [has_load $net]} {
        lappend loaded $pin_name
    }
}
if {[llength $loaded]} {
    stop_flow "[llength $loaded] drivers with loads have no wires in $spef, such as [lrange $loaded 0 4]"
}

set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]

# slack of every violating endpoint, and of the five worst
set violators {}
foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0] {
    if {[get_property $path slack] < 0.0} {
        dict set violators [get_full_name [get_property $path endpoint]] 1
    }
}
set worst {}
foreach path [find_timing_paths -path_delay $delay -group_path_count 5 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $worst $endpoint] || $slack < [dict get $worst $endpoint]} {
        dict set worst $endpoint $slack
    }
}
set worst [lrange [lsort -real -stride 2 -index 1 $worst] 0 9]
if {![llength $worst]} {
    stop_flow "no $check path was timed"
}

set lines {}
lappend lines "[string totitle $check] slack of [file tail $database] at the $corner corner, $revision cell Liberty"
lappend lines "database $database"
lappend lines "constraints $sdc"
lappend lines "parasitics $spef"
lappend lines "unannotated_drivers $bare, none with a load"
lappend lines "liberty_file $cell_liberty"
lappend lines "liberty_revision [dict get $stated revision]"
lappend lines "liberty_date [dict get $stated date]"
lappend lines [format "worst_slack_ns %.3f" [worst_slack -$delay]]
lappend lines "violating_endpoints [dict size $violators]"
lappend lines "worst endpoints:"
foreach {endpoint slack} $worst {
    lappend lines [format "  %8.3f  %s" $slack $endpoint]
}

if {[catch {write_report $report_file "[join $lines \n]\n"} message]} {
    stop_flow "report $report_file cannot be written: $message"
}
puts [join $lines \n]
