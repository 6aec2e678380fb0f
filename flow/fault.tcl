# Bad inputs for the stage checks: a copy of a stage database with one fault put in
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
    scan-crossing {
        # a flop of the AXI chain and one of a core chain swap their scan inputs
        set picked {}
        foreach inst [$block getInsts] {
            if {[is_scan_flop $inst] && ![dict exists $picked [flop_clock $inst]]} {
                dict set picked [flop_clock $inst] $inst
            }
        }
        set core [[dict get $picked $scan_core_clock] findITerm $scan_data_pin]
        set axi [[dict get $picked $scan_axi_clock] findITerm $scan_data_pin]
        set core_net [$core getNet]
        set axi_net [$axi getNet]
        $core disconnect
        $axi disconnect
        $core connect $axi_net
        $axi connect $core_net
    }
    loop-buffered {
        # a buffer on the net into u_hp8's heap loop pin
        set net [[[find_macro u_hp8] findITerm $heap_loop_pin] getNet]
        $net setDoNotTouch 0
        insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] -buffer_name loop_fault -net_name loop_fault
        $net setDoNotTouch 1
    }
    route-blocked {
        # all signal layers are closed over a square of the logic between the macro rows
        set dbu [$block getDbUnitsPerMicron]
        foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
            odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
                [expr {1200 * $dbu}] [expr {350 * $dbu}] [expr {1500 * $dbu}] [expr {650 * $dbu}]
        }
    }
    route-short {
        # an obstruction on Metal3 across the routed wires between the macro rows
        set dbu [$block getDbUnitsPerMicron]
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer Metal3] \
            [expr {1200 * $dbu}] [expr {400 * $dbu}] [expr {1210 * $dbu}] [expr {600 * $dbu}]
    }
    hold-share {
        # delay cells named as hold cells, 9 % of the standard-cell area in all
        set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
        set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
        set count [expr {int(ceil(0.09 * [lindex [cell_area] 0] / $area))}]
        for {set index 0} {$index < $count} {incr index} {
            odb::dbInst_create $block $master ${hold_cell_prefix}_fault_$index
        }
    }
    default {
        stop_flow "unknown fault $fault"
    }
}
write_db [env_value FAULT_OUTPUT]
