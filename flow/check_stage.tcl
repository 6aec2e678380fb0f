# The checks of a routed or repaired database on their own, for the bad cases of the stage checks
source [file join [file dirname [info script]] common.tcl]

open_corner_stage [env_value CHECK_SOURCE]
set ::clock_tree_built 1
read_constraints [env_value LAYOUT_SDC]
set_propagated_clock [all_clocks]
set_layer_parasitics
estimate_parasitics -placement
file mkdir [env_value LAYOUT_DIR]/reports

switch [env_value CHECK] {
    routed {
        lassign [check_routed check] violations antennas
        if {$violations || $antennas} {
            stop_flow "routing left $violations DRC and $antennas antenna violations"
        }
    }
    hold {
        check_hold_share
    }
    default {
        stop_flow "unknown check [env_value CHECK]"
    }
}
