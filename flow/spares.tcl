# Spare cell groups for metal-only ECOs, sourced by the placement stage and checked by the stages after it

# Cell positions in um, with the instance name
proc spare_logic_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [is_filler $master] || [is_spare $inst]} continue
        set box [$inst getBBox]
        lappend cells [list [micron [$box xCenter]] [micron [$box yCenter]] [string map {\\ {}} [$inst getName]]]
    }
    return $cells
}

proc is_spare {inst} {
    string match "$::spare_prefix*" [$inst getName]
}

proc spare_distance {x y centres} {
    set best Inf
    foreach centre $centres {
        lassign $centre u v
        set best [expr {min($best, abs($x - $u) + abs($y - $v))}]
    }
    return $best
}

# Greedy k-centre: the point farthest from every centre becomes a centre, until none is farther than the target.
proc farthest_centres {points centres target} {
    set distances [lmap point $points {spare_distance {*}[lrange $point 0 1] $centres}]
    set added {}
    while {[llength $points]} {
        set worst -1
        set at -1
        set index 0
        foreach distance $distances {
            if {$distance > $worst} {
                set worst $distance
                set at $index
            }
            incr index
        }
        if {$worst <= $target} break
        set centre [lrange [lindex $points $at] 0 1]
        lappend added $centre
        lassign $centre u v
        set distances [lmap point $points distance $distances {
            expr {min($distance, abs([lindex $point 0] - $u) + abs([lindex $point 1] - $v))}
        }]
    }
    return $added
}

# Group centres, each as {x y origin}: a grid over the core, each tile's centre moved onto its nearest logic
# cell so that no group lands in an SRAM row, then extra groups in the named units, then any more needed to
# bring every logic cell within spare_distance, each pass spare_margin inside its rule on the global placement.
proc spare_centres {cells} {
    set core [[ord::get_db_block] getCoreArea]
    set x0 [micron [$core xMin]]
    set y0 [micron [$core yMin]]
    set width [micron [$core dx]]
    set height [micron [$core dy]]
    set columns [expr {max(1, round($width / $::spare_grid_x))}]
    set rows [expr {max(1, round($height / $::spare_grid_y))}]
    set tile_width [expr {$width / $columns}]
    set tile_height [expr {$height / $rows}]

    set nearest {}
    foreach cell $cells {
        lassign $cell x y
        set column [expr {min($columns - 1, int(($x - $x0) / $tile_width))}]
        set row [expr {min($rows - 1, int(($y - $y0) / $tile_height))}]
        set distance [expr {abs($x - $x0 - ($column + 0.5) * $tile_width) + abs($y - $y0 - ($row + 0.5) * $tile_height)}]
        if {![dict exists $nearest $row,$column] || $distance < [lindex [dict get $nearest $row,$column] 0]} {
            dict set nearest $row,$column [list $distance $x $y]
        }
    }
    set centres {}
    foreach key [lsort -dictionary [dict keys $nearest]] {
        lappend centres [list {*}[lrange [dict get $nearest $key] 1 2] grid]
    }

    # named units: one group at each unit's median cell, and more until each of its cells is near one
    foreach unit $::spare_units {
        set members [lsearch -all -inline -glob -index 2 $cells "$unit.*"]
        if {![llength $members]} {
            stop_flow "spares: unit $unit has no placed cells"
        }
        set middle [expr {[llength $members] / 2}]
        set x [lindex [lsort -real [lmap cell $members {lindex $cell 0}]] $middle]
        set y [lindex [lsort -real [lmap cell $members {lindex $cell 1}]] $middle]
        set seed [lindex [lsort -real -index 0 [lmap cell $members {
            list [expr {abs([lindex $cell 0] - $x) + abs([lindex $cell 1] - $y)}] {*}[lrange $cell 0 1]
        }]] 0]
        lappend centres [list {*}[lrange $seed 1 2] $unit]
        foreach centre [farthest_centres $members $centres [expr {$::spare_unit_distance - $::spare_margin}]] {
            lappend centres [list {*}$centre $unit]
        }
    }

    foreach centre [farthest_centres $cells $centres [expr {$::spare_distance - $::spare_margin}]] {
        lappend centres [list {*}$centre fill]
    }
    return $centres
}

proc spare_kind {master_name} {
    if {$master_name eq $::spare_flop} {
        return ff
    }
    regsub {_\d+$} [string range $master_name [string length sg13g2_] end] {}
}

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        stop_flow "spares: cell $name is not in the libraries"
    }
    return $master
}

proc spare_inputs {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}

# One group: the mix in a block of rows about its centre, each input on a tie cell of the group. The flops
# take the clock net and the scan enable like every other scan flop, and their scan input from their own Q
# until the chains are stitched.
proc create_spare_group {index centre clock_net enable_net} {
    set block [ord::get_db_block]
    set group [format "%sg%02d" $::spare_prefix $index]
    set cells {}
    set low_pins {}
    set high_pins {}
    foreach {master_name count} $::spare_mix {
        set master [spare_master $master_name]
        set kind [spare_kind $master_name]
        for {set number 0} {$number < $count} {incr number} {
            set inst [odb::dbInst_create $block $master ${group}_${kind}_$number]
            lappend cells $inst
            foreach pin [spare_inputs $master] {
                set iterm [$inst findITerm $pin]
                if {$kind ne "ff"} {
                    lappend low_pins $iterm
                    continue
                }
                switch $pin {
                    CLK {$iterm connect $clock_net}
                    SCE {$iterm connect $enable_net}
                    SCD {
                        set q_net [odb::dbNet_create $block ${group}_${kind}_${number}_q]
                        [$inst findITerm Q] connect $q_net
                        $iterm connect $q_net
                    }
                    RESET_B {lappend high_pins $iterm}
                    default {lappend low_pins $iterm}
                }
            }
        }
    }

    # ties: loads in order, at most spare_tie_fanout to a cell, each tie placed after its first load
    set order $cells
    foreach {pins tie_name net_name} [list $low_pins tielo lo $high_pins tiehi hi] {
        set master [spare_master sg13g2_$tie_name]
        set output [lindex [lmap mterm [$master getMTerms] {
            expr {[$mterm getIoType] eq "OUTPUT" ? [$mterm getName] : [continue]}
        }] 0]
        for {set first 0; set number 0} {$first < [llength $pins]} {incr first $::spare_tie_fanout; incr number} {
            set tie [odb::dbInst_create $block $master ${group}_${tie_name}_$number]
            set net [odb::dbNet_create $block ${group}_${net_name}_$number]
            [$tie findITerm $output] connect $net
            foreach iterm [lrange $pins $first [expr {$first + $::spare_tie_fanout - 1}]] {
                $iterm connect $net
            }
            $net setDoNotTouch 1
            set at [lsearch -exact $order [[lindex $pins $first] getInst]]
            set order [linsert $order [expr {$at + 1}] $tie]
        }
    }

    # rows of about spare_row_width um, centred on the group's centre, on the site grid; legalization follows
    lassign $centre x y
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set site [lindex [[lindex [$block getRows] 0] getSite] 0]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set total 0
    foreach inst $order {
        incr total [[$inst getMaster] getWidth]
    }
    set row_width [expr {round($::spare_row_width * $dbu)}]
    set rows [expr {int(ceil(double($total) / $row_width))}]
    set left [expr {round($x * $dbu) - $row_width / 2}]
    set left [expr {max([$core xMin], min([$core xMax] - $row_width, $left))}]
    set left [expr {[$core xMin] + ($left - [$core xMin]) / $site_width * $site_width}]
    set bottom [expr {round($y * $dbu) - $rows * $row_height / 2}]
    set bottom [expr {max([$core yMin], min([$core yMax] - $rows * $row_height, $bottom))}]
    set bottom [expr {[$core yMin] + ($bottom - [$core yMin]) / $row_height * $row_height}]
    set cursor $left
    set row 0
    foreach inst $order {
        set width [[$inst getMaster] getWidth]
        if {$cursor + $width > $left + $row_width && $cursor > $left} {
            set cursor $left
            incr row
        }
        $inst setLocation $cursor [expr {$bottom + $row * $row_height}]
        $inst setPlacementStatus PLACED
        incr cursor $width
    }
    return [llength $order]
}

# Spares after global placement: groups, then every spare cell placed for legalization
proc create_spares {} {
    set block [ord::get_db_block]
    set cells [spare_logic_cells]
    set centres [spare_centres $cells]
    set enable_net [[$block findBTerm $::scan_enable_port] getNet]
    set clock_nets {}
    foreach clock [list $::scan_core_clock $::scan_axi_clock] {
        set port [$block findBTerm $clock]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            stop_flow "spares: clock port $clock is missing or unconnected"
        }
        dict set clock_nets $clock [$port getNet]
    }
    set ::spare_groups {}
    set created 0
    set index 0
    foreach centre $centres {
        # the AXI target's groups take their flops on its own clock, since a fix there needs a register of that domain
        set clock [expr {[lindex $centre 2] eq $::spare_axi_unit ? $::scan_axi_clock : $::scan_core_clock}]
        incr created [create_spare_group $index $centre [dict get $clock_nets $clock] $enable_net]
        dict set ::spare_groups [format "%sg%02d" $::spare_prefix $index] [list {*}$centre $clock]
        incr index
    }
    puts "Spare groups: [llength $centres], $created cells with their ties"
}

# After legalization the spares are fixed, and the gates and ties made dont_touch. The flops stay free of
# dont_touch, which stops the tree builder, and check_spares guards them instead.
proc fix_spares {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_spare $inst]} continue
        $inst setPlacementStatus FIRM
        if {[[$inst getMaster] getName] ne $::spare_flop} {
            $inst setDoNotTouch 1
        }
    }
}

# Every group keeps its mix and ties, fixed, with every input on a tie, the scan enable, a clock or the chain
proc check_spares {stage} {
    set block [ord::get_db_block]
    set want {}
    foreach {master_name count} $::spare_mix {
        dict incr want $master_name $count
    }
    set groups {}
    set problems {}
    foreach inst [$block getInsts] {
        if {![is_spare $inst]} continue
        set name [$inst getName]
        set master_name [[$inst getMaster] getName]
        if {![regexp "^($::spare_prefix\[^_\]+)_" $name -> group]} {
            lappend problems "$name belongs to no group"
            continue
        }
        if {![string match sg13g2_tie* $master_name]} {
            dict incr groups $group,$master_name
        }
        if {[$inst getPlacementStatus] ne "FIRM"} {
            lappend problems "$name is [$inst getPlacementStatus]"
        }
        if {$master_name ne $::spare_flop && ![$inst isDoNotTouch]} {
            lappend problems "$name lost its dont_touch"
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend problems "$name/$pin is unconnected"
                continue
            }
            if {$master_name eq $::spare_flop && $pin in {CLK SCE SCD}} continue
            set driver [net_driver $net]
            if {$driver eq "" || ![string match sg13g2_tie* [[$driver getMaster] getName]]} {
                lappend problems "$name/$pin is not on a tie cell"
            }
        }
    }
    set names [lsort -unique [lmap key [dict keys $groups] {lindex [split $key ,] 0}]]
    if {![llength $names]} {
        lappend problems "no spare group"
    }
    foreach group $names {
        dict for {master_name count} $want {
            set found [expr {[dict exists $groups $group,$master_name] ? [dict get $groups $group,$master_name] : 0}]
            if {$found != $count} {
                lappend problems "$group holds $found $master_name, not $count"
            }
        }
    }
    if {[llength $problems]} {
        stop_flow "spares after $stage: [llength $problems] problems, first: [lindex $problems 0]"
    }
    return [llength $names]
}

# Leakage of each cell at the typical corner, from the platform's Liberty
proc typical_leakage {masters} {
    set file [file join [env_value FLOW_HOME] $::platform_dir $::spare_leakage_lib]
    if {![file readable $file]} {
        stop_flow "spares: Liberty $file is missing"
    }
    set handle [open $file]
    set unit 1e-12
    set cell ""
    set leakage {}
    while {[gets $handle line] >= 0} {
        if {[regexp {leakage_power_unit\s*:\s*"?1(\w+)"?} $line -> prefix]} {
            set unit [dict get {pW 1e-12 nW 1e-9 uW 1e-6 mW 1e-3} $prefix]
        } elseif {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell]} {
        } elseif {$cell ne "" && [regexp {^\s*cell_leakage_power\s*:\s*([\d.eE+-]+)} $line -> value]} {
            dict set leakage $cell [expr {$value * $unit}]
            set cell ""
        }
    }
    close $handle
    foreach master $masters {
        if {![dict exists $leakage $master]} {
            stop_flow "spares: $master has no leakage in $file"
        }
    }
    return $leakage
}

proc spare_report {file} {
    set block [ord::get_db_block]
    set instances 0
    set cell_area 0.0
    set kinds {}
    set members {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [is_filler $master]} continue
        set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
        incr instances
        set cell_area [expr {$cell_area + $area}]
        if {![is_spare $inst]} continue
        dict incr kinds [$master getName]
        regexp "^($::spare_prefix\[^_\]+)_" [$inst getName] -> group
        set box [$inst getBBox]
        dict lappend members $group [list [micron [$box xCenter]] [micron [$box yCenter]]]
    }

    # group centres as legalized, and the distance from each logic cell to its nearest one
    set centres {}
    set lines [list "Spare groups" [format "%-10s %-8s %-9s %9s %9s %6s" group origin clock x_um y_um cells]]
    dict for {group points} $members {
        set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
        lappend centres [list $x $y]
        lassign [dict get $::spare_groups $group] - - origin clock
        lappend lines [format "%-10s %-8s %-9s %9.1f %9.1f %6d" $group $origin $clock $x $y [llength $points]]
    }
    set worst {}
    foreach cell [spare_logic_cells] {
        lassign $cell x y name
        set distance [spare_distance $x $y $centres]
        set scope all
        foreach unit $::spare_units {
            if {[string match "$unit.*" $name]} {
                set scope $unit
            }
        }
        foreach key [lsort -unique [list all $scope]] {
            if {![dict exists $worst $key] || $distance > [lindex [dict get $worst $key] 0]} {
                dict set worst $key [list $distance $name]
            }
        }
    }

    set leakage [typical_leakage [dict keys $kinds]]
    set spare_cells 0
    set spare_area 0.0
    set tie_cells 0
    set tie_area 0.0
    set total_leakage 0.0
    lappend lines "" "Spare cells by kind" [format "%-20s %6s %10s %12s" cell count area_um2 leakage_nW]
    foreach master_name [lsort [dict keys $kinds]] {
        set count [dict get $kinds $master_name]
        set master [spare_master $master_name]
        set area [expr {$count * [micron [$master getWidth]] * [micron [$master getHeight]]}]
        set power [expr {$count * [dict get $leakage $master_name]}]
        set total_leakage [expr {$total_leakage + $power}]
        lappend lines [format "%-20s %6d %10.1f %12.2f" $master_name $count $area [expr {$power * 1e9}]]
        if {[string match sg13g2_tie* $master_name]} {
            incr tie_cells $count
            set tie_area [expr {$tie_area + $area}]
        } else {
            incr spare_cells $count
            set spare_area [expr {$spare_area + $area}]
        }
    }
    lappend lines "" \
        [format "groups %d" [dict size $members]] \
        [format "spare_cells %d" $spare_cells] \
        [format "spare_area_um2 %.1f" $spare_area] \
        [format "tie_cells %d" $tie_cells] \
        [format "tie_area_um2 %.1f" $tie_area] \
        [format "instances %d" $instances] \
        [format "spare_instance_share %.4f" [expr {double($spare_cells) / $instances}]] \
        [format "spare_and_tie_instance_share %.4f" [expr {double($spare_cells + $tie_cells) / $instances}]] \
        [format "spare_and_tie_area_share %.4f" [expr {($spare_area + $tie_area) / $cell_area}]] \
        [format "leakage_typ_nW %.2f" [expr {$total_leakage * 1e9}]]
    foreach key [concat all $::spare_units] {
        if {![dict exists $worst $key]} continue
        lassign [dict get $worst $key] distance name
        set limit [expr {$key eq "all" ? $::spare_distance : $::spare_unit_distance}]
        lappend lines [format "worst_distance_%s_um %.1f (%s), rule %.0f" $key $distance $name $limit]
    }
    write_report $file "[join $lines \n]\n"
    puts "Spare cells: $spare_cells and $tie_cells ties in [dict size $members] groups,\
        [format "worst distance %.0f um" [lindex [dict get $worst all] 0]]"
}
