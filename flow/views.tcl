# Hand-off views of a routed revision, one view a run as VIEW, VIEW_CORNER and VIEW_MODE name it
source [file join [file dirname [info script]] common.tcl]

set start [clock seconds]
set views [file normalize [env_value VIEW_DIR]]
file mkdir $views
set view [env_value VIEW]

# VIEW_NAME is the stem of every file of the revision, such as shaper or shaper_eco, and VIEW_DATABASE
# its routed database. The Liberty cell keeps the module's name in both revisions. The constraints run in
# this scope and set plain names such as name and value, so the script's own carry the prefix view_.
set view_name [env_value VIEW_NAME]
set view_database [file normalize [env_value VIEW_DATABASE]]

# typical corner, beside the two of settings.tcl
set cell_lib_typ sg13g2_stdcell_typ_1p20V_25C.lib
set sram_corner_typ typ_1p20V_25C

proc requested_corner {} {
    set corner [env_value VIEW_CORNER]
    if {$corner ni {slow typ fast}} {
        stop_flow "VIEW_CORNER is $corner, not slow, typ or fast"
    }
    return $corner
}

proc read_corner_cells {corner} {
    read_lefs
    read_liberty [cell_lib_file $corner]
    foreach master $::sram_masters {
        read_liberty [kit_file $::sram_dir/lib/${master}_[set ::sram_corner_$corner].lib]
    }
}

proc read_routed {} {
    if {![file readable $::view_database]} {
        stop_flow "database $::view_database is missing"
    }
    read_db $::view_database
}

# Sign-off's parasitics of the revision. Sign-off scales the capacitance of its slow and fast files by 1.12
# and 0.88 in their unit, so the unit also tells whether a file belongs to its corner.
proc signoff_spef {corner} {
    set folder [file normalize [env_value VIEW_PARASITICS]]
    set file $folder/[dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner].spef
    if {![file readable $file]} {
        stop_flow "sign-off's parasitics $file are missing; the views take their wires from sign-off's\
            extraction of this database, so run sign-off on the revision first"
    }
    set unit [dict get {slow 1.12 typ 1 fast 0.88} $corner]
    set handle [open $file]
    set header [read $handle 2000]
    close $handle
    if {![regexp -line "^\\*C_UNIT $unit PF$" $header]} {
        stop_flow "$file has no line *C_UNIT $unit PF, so it is not sign-off's $corner corner"
    }
    if {![regexp -line "^\\*DESIGN \"$::design_top\"$" $header]} {
        stop_flow "$file does not describe $::design_top"
    }
    return $file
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

# Every net of the database that has a load must take its wires from the file. A net that the file names
# otherwise (a warning of read_spef) or leaves out would keep no wire at all and read fast.
proc read_checked_spef {file} {
    tee -variable spef_log [list read_spef $file]
    set problems [regexp -all -inline -line {^.*(WARNING|ERROR|Warning|Error).*$} $spef_log]
    if {[llength $problems]} {
        stop_flow "reading $file gave [llength $problems] warnings or errors, first: [lindex $problems 0]"
    }
    tee -variable annotation {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        stop_flow "report_parasitic_annotation gave no count of partly annotated drivers"
    }
    if {$partial > 0} {
        stop_flow "$partial drivers are only partly annotated by $file"
    }
    set block [ord::get_db_block]
    set loaded {}
    set bare 0
    foreach line [split $annotation \n] {
        if {![regexp {^ (\S+)$} $line -> name]} {
            continue
        }
        incr bare
        if {[regexp {^(.+)/([^/]+)$} $name -> inst_name pin_name] && [set inst [$block findInst $inst_name]] ne "NULL"} {
            set net [[$inst findITerm $pin_name] getNet]
        } elseif {[set bterm [$block findBTerm $name]] ne "NULL"} {
            set net [$bterm getNet]
        } else {
            stop_flow "unannotated driver $name is not in the database"
        }
        if {$net ne "NULL" && [has_load $net]} {
            lappend loaded $name
        }
    }
    if {[llength $loaded]} {
        stop_flow "[llength $loaded] drivers with loads have no wires in $file, such as [lrange $loaded 0 4]"
    }
    puts "View parasitics: [file tail $file], $bare drivers without wires, none of them with a load"
}

proc view_done {file} {
    if {![file exists $file] || [file size $file] == 0} {
        stop_flow "$file was not written"
    }
    puts [format "View %s: %d bytes in %d s" [file tail $file] [file size $file] [expr {[clock seconds] - $::start}]]
}

switch $view {
    lef {
        # Every layer that the block uses is closed over the whole die, so the top routes across it on TopMetal2 only.
        read_lefs
        read_routed
        set file $views/$view_name.lef
        write_abstract_lef -bloat_occupied_layers $file
        view_done $file
    }

    spef {
        # The handed-off SPEF is sign-off's own file, once it has been seen to fit the database. It is copied
        # through a channel rather than by file copy, which would keep the source's date, older than the digest.
        set view_corner [requested_corner]
        set source [signoff_spef $view_corner]
        read_corner_cells $view_corner
        read_routed
        read_checked_spef $source
        set file $views/${view_name}_$view_corner.spef
        set input [open $source rb]
        set output [open $file wb]
        fcopy $input $output
        close $input
        close $output
        view_done $file
    }

    liberty {
        set view_corner [requested_corner]
        set view_library ${view_name}_$view_corner
        set view_file $views/$view_library.lib
        read_corner_cells $view_corner
        read_routed
        # The wires go in before the constraints, because the port budgets count from the clock arrival on them.
        read_checked_spef $views/${view_name}_$view_corner.spef

        set ::clock_tree_built 1
        read_constraints [env_value LAYOUT_SDC]
        set_propagated_clock [all_clocks]
        write_timing_model -library_name $view_library -cell_name $design_top $view_file
        view_done $view_file
    }

    sdc {
        # Both corners are loaded, so the reference pins of the port budgets suit either.
        set view_file $views/${view_name}_[env_value VIEW_MODE].sdc
        read_corner_libraries
        read_routed
        foreach corner {slow fast} {
            set file $views/${view_name}_$corner.spef
            if {![file readable $file]} {
                stop_flow "parasitics $file are missing"
            }
            read_spef -corner $corner $file
        }

        set ::clock_tree_built 1
        read_constraints [env_value LAYOUT_SDC]
        set_propagated_clock [all_clocks]
        write_sdc -map_hpins $view_file
        view_done $view_file
    }

    default {
        stop_flow "VIEW is $view, not lef, spef, liberty or sdc"
    }
}
