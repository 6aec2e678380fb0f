# One corner alone, as sign-off times it: with several corners loaded, clock arrivals and the reference
# pins of the port budgets can mix them
proc open_single_corner_stage {database corner} {
    if {$corner ni {slow fast}} {
        stop_flow "corner $corner is not slow or fast"
    }
    set_thread_count $::thread_count
    read_lefs
    read_liberty [cell_lib_file $corner]
    foreach master $::sram_masters {
        read_liberty [kit_file $::sram_dir/lib/${master}_[set ::sram_corner_$corner].lib]
    }
    if {![file readable $database]} {
        stop_flow "database $database is missing"
    }
    read_db $database
}

proc corner_spef {directory corner} {
    set file $directory/[dict get {slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef} $corner]
    if {![file readable $file]} {
        stop_flow "parasitics $file are missing"
    }
    return $file
}
