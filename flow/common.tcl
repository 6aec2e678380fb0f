# Shared procs of the layout stages

source [file join [file dirname [info script]] settings.tcl]

proc stop_flow {message} {
    puts "LAYOUT-FAIL: $message"
    exit 1
}

proc env_value {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop_flow "environment variable $name is not set"
    }
    return $::env($name)
}

proc kit_file {path} {
    set full [file join [env_value PDK_ROOT] ihp-sg13g2 libs.ref $path]
    if {![file readable $full]} {
        stop_flow "kit file $full is missing"
    }
    return $full
}

# The platform's tech LEF holds the via rules that the sign-off flow knows, so the grid's vias read back there.
proc lef_file {name {kit_folder ""}} {
    set platform [file join [env_value FLOW_HOME] $::platform_dir lef $name]
    if {[file readable $platform]} {
        return $platform
    }
    if {$kit_folder eq ""} {
        stop_flow "platform view $platform is missing"
    }
    return [kit_file $kit_folder/$name]
}

proc read_lefs {} {
    read_lef [lef_file $::tech_lef]
    read_lef [lef_file $::cell_lef]
    foreach master $::sram_masters {
        read_lef [lef_file $master.lef $::sram_dir/lef]
    }
}

proc read_libraries {} {
    read_lefs
    read_liberty [kit_file $::cell_lib_slow]
    foreach master $::sram_masters {
        read_liberty [kit_file $::sram_dir/lib/${master}_$::sram_corner_slow.lib]
    }
}

proc open_stage {database} {
    set_thread_count $::thread_count
    read_libraries
    if {![file readable $database]} {
        stop_flow "database $database is missing"
    }
    read_db $database
}

proc save_stage {name} {
    set dir [env_value LAYOUT_DIR]
    write_db $dir/$name.odb
    write_def $dir/$name.def
}

# The instance name holds the RTL instance as one level, e.g. u_sta0.u_mem or u_sta0/u_mem.
proc find_macro {name {optional 0}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        if {[regexp "(^|\[./\])[string map {. \\.} $name](\[./\]|$)" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] == 0 && $optional} {
        return {}
    }
    if {[llength $found] != 1} {
        stop_flow "macro $name matches [llength $found] instances"
    }
    return [lindex $found 0]
}

# Any STA warning while the constraints are read fails the stage, so that a name matching nothing is caught.
proc read_constraints {sdc} {
    if {![file readable $sdc]} {
        stop_flow "constraints $sdc are missing"
    }
    tee -variable sdc_log [list read_sdc $sdc]
    set problems [regexp -all -inline -line {^.*(WARNING|ERROR|Warning|Error).*$} $sdc_log]
    if {[llength $problems]} {
        stop_flow "reading $sdc gave [llength $problems] warnings or errors, first: [lindex $problems 0]"
    }
}

proc set_layer_parasitics {} {
    source [file join [env_value FLOW_HOME] platforms ihp-sg13g2 setRC.tcl]
}

proc set_signal_layers {} {
    set_routing_layers -signal $::signal_layers
}

# Every supply pin of every instance must sit on the supply net of its kind.
proc check_supply_pins {} {
    set block [ord::get_db_block]
    set power [$block findNet $::power_net]
    set ground [$block findNet $::ground_net]
    set bad {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type eq "POWER"} {
                set want $power
            } elseif {$type eq "GROUND"} {
                set want $ground
            } else {
                continue
            }
            if {[$iterm getNet] ne $want} {
                lappend bad "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $bad]} {
        stop_flow "[llength $bad] supply pins are not on $::power_net or $::ground_net, such as [lrange $bad 0 4]"
    }
}

proc check_grid {stage} {
    foreach net [list $::power_net $::ground_net] {
        set file [env_value LAYOUT_DIR]/reports/${stage}_grid_$net.rpt
        file delete -force $file
        if {[catch {check_power_grid -net $net -error_file $file} message]} {
            stop_flow "power grid of $net: $message"
        }
        if {[file exists $file] && [file size $file] > 0} {
            stop_flow "power grid of $net has faults, see $file"
        }
    }
}

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_name $port]
        }
    }
    if {![llength $names]} {
        stop_flow "no port matches $patterns"
    }
    return $names
}

# Enqueue pins on the north edge, departure pins on the south edge, both from pin_start eastwards, the rest west.
# A wire from a north or south pin can cross the macro row beside it only on Metal5, and comes down in the west
# strip or a gap between macros, so these pins stay near the west end.
proc place_ports {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set die_width [expr {double([$die dx]) / [$block getDbUnitsPerMicron]}]
    set north [port_names $::north_pins]
    set south [port_names $::south_pins]
    set west {}
    foreach port [get_ports *] {
        set name [get_name $port]
        if {$name ni $north && $name ni $south} {
            lappend west $name
        }
    }
    set pin_end [expr {$::pin_start + $::pin_span * $die_width}]
    set_io_pin_constraint -pin_names $north -region top:$::pin_start-$pin_end
    set_io_pin_constraint -pin_names $south -region bottom:$::pin_start-$pin_end
    set_io_pin_constraint -pin_names $west -region left:*
    place_pins -hor_layers $::pin_layer_horizontal -ver_layers $::pin_layer_vertical \
        -corner_avoidance [expr {double([[$block getCoreArea] yMin]) / [$block getDbUnitsPerMicron]}]
}

# Macros must be fixed, inside the core, on the manufacturing grid and clear of each other.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            stop_flow "macro $name is [$inst getPlacementStatus], not fixed"
        }
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            stop_flow "macro $name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            stop_flow "macro $name is off the manufacturing grid"
        }
        foreach other $boxes {
            lassign $other other_name u0 v0 u1 v1
            if {min($x1, $u1) > max($x0, $u0) && min($y1, $v1) > max($y0, $v0)} {
                stop_flow "macros $name and $other_name overlap"
            }
        }
        lappend boxes [list $name $x0 $y0 $x1 $y1]
    }
}
