# Hand-off views of a routed revision, one view a run as VIEW, VIEW_CORNER and VIEW_MODE name it
source [file join [file dirname [info script]] common.tcl]

set start [clock seconds]
set layout_dir [file normalize [env_value LAYOUT_DIR]]
set views $layout_dir/views
file mkdir $views
set view [env_value VIEW]

# VIEW_NAME is the stem of every file of the revision, such as shaper or shaper_eco, and VIEW_DATABASE
# its routed database. The Liberty cell keeps the module's name in both revisions. The constraints run in
# this scope and set plain names such as name and value, so the script's own carry the prefix view_.
set view_name [env_value VIEW_NAME]
set view_database [file normalize [env_value VIEW_DATABASE]]

proc requested_corner {} {
    set corner [env_value VIEW_CORNER]
    if {$corner ni {slow typ fast}} {
        stop_flow "VIEW_CORNER is $corner, not slow, typ or fast"
    }
    return $corner
}

proc read_routed {} {
    if {![file readable $::view_database]} {
        stop_flow "database $::view_database is missing"
    }
    read_db $::view_database
}

proc read_corner_spef {corner args} {
    set file $::views/${::view_name}_$corner.spef
    if {![file readable $file]} {
        stop_flow "parasitics $file are missing"
    }
    read_spef {*}$args $file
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
        # The extraction rules are nominal. Sign-off takes the slow corner with 12 % more capacitance and the
        # fast corner with 12 % less, so the corner's SPEF carries that factor in its capacitance unit.
        set view_corner [requested_corner]
        set scale [dict get {slow 1.12 typ 1 fast 0.88} $view_corner]
        read_lefs
        read_routed
        set file $views/${view_name}_$view_corner.spef
        extract_parasitics -ext_model_file [file join [env_value FLOW_HOME] $platform_dir $extraction_rules]
        write_spef $file.nominal
        set handle [open $file.nominal]
        set text [read $handle]
        close $handle
        file delete $file.nominal
        if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
            stop_flow "the extracted SPEF has no line *C_UNIT 1 PF"
        }
        write_report $file $text
        view_done $file
    }

    liberty {
        set view_corner [requested_corner]
        set view_library ${view_name}_$view_corner
        set view_file $views/$view_library.lib
        read_lefs
        # typical corner, beside the two of settings.tcl
        set cell_lib_typ sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
        set sram_corner_typ typ_1p20V_25C
        read_liberty [kit_file [set cell_lib_$view_corner]]
        foreach master $sram_masters {
            read_liberty [kit_file $sram_dir/lib/${master}_[set sram_corner_$view_corner].lib]
        }
        read_routed
        # The wires go in before the constraints, because the port budgets count from the clock arrival on them.
        read_corner_spef $view_corner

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
            read_corner_spef $corner -corner $corner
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
