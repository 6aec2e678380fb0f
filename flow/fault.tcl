# Bad inputs for the placement checks: a copy of the grid database with one fault put in
source [file join [file dirname [info script]] common.tcl]

open_stage [env_value FAULT_SOURCE]
set block [ord::get_db_block]
set fault [env_value FAULT]

switch $fault {
    macro-overlap {
        # u_sta1 is moved half onto u_sta0
        set moved [find_macro u_sta1]
        set fixed [[find_macro u_sta0] getBBox]
        $moved setPlacementStatus PLACED
        $moved setLocation [expr {([$fixed xMin] + [$fixed xMax]) / 2}] [$fixed yMin]
        $moved setPlacementStatus FIRM
    }
    unconnected-supply {
        # the SRAM array supply loses its connection rule and one SRAM its net
        clear_global_connect
        add_global_connection -net $power_net -pin_pattern {^VDD$} -power
        add_global_connection -net $power_net -pin_pattern {^VDD!$}
        add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
        add_global_connection -net $ground_net -pin_pattern {^VSS!$}
        [[find_macro u_lnk0] findITerm VDDARRAY!] disconnect
    }
    grid-gap {
        # the supply vias over u_lnk0 are taken out, so its supply pins hang loose
        set box [[find_macro u_lnk0] getBBox]
        foreach wire [[$block findNet $power_net] getSWires] {
            foreach shape [$wire getWires] {
                if {[$shape isVia] && [$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax]
                    && [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
                    odb::dbSBox_destroy $shape
                }
            }
        }
    }
    default {
        stop_flow "unknown fault $fault"
    }
}
write_db [env_value LAYOUT_DIR]/3_pdn.odb
