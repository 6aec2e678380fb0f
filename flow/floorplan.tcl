# Floorplan: outline, macro rows, halos, pins and tracks
source [file join [file dirname [info script]] common.tcl]

set_thread_count $thread_count
read_libraries
read_verilog [env_value LAYOUT_NETLIST]
link_design $design_top
file mkdir [env_value LAYOUT_DIR]/reports

# areas of the synthesized netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# outline at the start utilization and aspect ratio, snapped to sites and rows
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} {
        set site_width [expr {double([$found getWidth]) / $dbu}]
        set row_height [expr {double([$found getHeight]) / $dbu}]
    }
}
if {![info exists site_width]} {
    stop_flow "site $site is not in the libraries"
}
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {sqrt($core_target * $aspect_ratio)}]

# A macro row and the west strip must fit side by side. Where they don't, the core is made wider at the same
# area, so the utilization holds and the aspect ratio grows.
set row_width 0.0
foreach row [list $north_row $middle_row $south_row] {
    set width [expr {$macro_gap * ([llength $row] - 1)}]
    foreach name $row {
        set width [expr {$width + double([[[find_macro $name] getMaster] getWidth]) / $dbu}]
    }
    set row_width [expr {max($row_width, $width)}]
}
set least_width [expr {$row_width + $west_strip}]
if {$core_width < $least_width} {
    puts [format "Core widened from %.2f to %.2f um for the macro rows and the west strip" $core_width $least_width]
    set core_width $least_width
}
set core_width [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]
set core_height [expr {round($core_target / $core_width / $row_height) * $row_height}]

# From RTL freeze on the outline is fixed, whatever the netlist's area
if {[info exists frozen_core_width]} {
    set core_width $frozen_core_width
    set core_height $frozen_core_height
}
set core_x0 [expr {ceil($core_margin / $site_width - 1e-6) * $site_width}]
set core_y0 [expr {ceil($core_margin / $row_height - 1e-6) * $row_height}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [expr {$core_x1 + $core_x0}]
set die_height [expr {$core_y1 + $core_y0}]
puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (utilization %.3f, aspect %.2f), die %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height \
    [expr {($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {$core_width / $core_height}] \
    $die_width $die_height]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# tracks on the cells' grid
foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
set_signal_layers

# macro rows
proc snap_down {value origin step} {
    expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

proc macro_size {inst} {
    set master [$inst getMaster]
    list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]
}

proc put_macro {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# A row is filled from the east edge of the core westwards, so the west strip stays free for the hub.
proc place_row {names orient y_of} {
    set x_end $::core_x1
    foreach name [lreverse $names] {
        set inst [find_macro $name]
        lassign [macro_size $inst] width height
        set x [snap_down [expr {$x_end - $width}] $::core_x0 $::site_width]
        if {$x < $::core_x0} {
            stop_flow "macro row [join $names] does not fit into a core [format %.2f $::core_width] um wide"
        }
        put_macro $inst $x [apply $y_of $height] $orient
        set x_end [expr {$x - $::macro_gap}]
    }
}

place_row $north_row $north_orient {{height} {
    snap_down [expr {$::core_y1 - $height}] $::core_y0 $::row_height
}}
place_row $south_row $south_orient {{height} { set ::core_y0 }}

set south_top $core_y0
foreach name $south_row {
    set south_top [expr {max($south_top, [lindex [macro_size [find_macro $name]] 1] + $core_y0)}]
}
set north_bottom [expr {double([[[find_macro [lindex $north_row 0]] getBBox] yMin]) / $dbu}]
place_row $middle_row $middle_orient {{height} {
    snap_down [expr {($::south_top + $::north_bottom - $height) / 2}] $::core_y0 $::row_height
}}

# The derivative's heap level 5 stands in the middle row above u_hp6, its pin edge facing u_hp6's. Stacked on
# u_hp6 across a 60 um channel, the two test bands and the loop step filled the channel, and global routing came
# 270 tracks short at its east end (run fl5-1).
set stacked [find_macro $stacked_macro 1]
if {$stacked ne ""} {
    set base [[find_macro $stacked_on] getBBox]
    set middle [[find_macro [lindex $middle_row 0]] getBBox]
    put_macro $stacked [expr {double([$base xMin]) / $dbu}] [expr {double([$middle yMin]) / $dbu}] $stacked_orient
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
        stop_flow "macro [$inst getName] has no place in the floorplan"
    }
}

# halos, and blockages over strips too narrow for useful rows
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width

set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
    }
}

proc overlap {a0 a1 b0 b1} {
    expr {min($a1, $b1) - max($a0, $b0) > 1e-6}
}

# A strip counts as narrow below one row piece and a halo on each macro side; a core edge has no halo.
set strips {}
foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set west [list $core_x0 0]
    set east [list $core_x1 0]
    set below [list $core_y0 0]
    set above [list $core_y1 0]
    foreach other $boxes {
        lassign $other u0 v0 u1 v1
        if {[overlap $y0 $y1 $v0 $v1]} {
            if {$u1 <= $x0 + 1e-6 && $u1 >= [lindex $west 0]} { set west [list $u1 1] }
            if {$u0 >= $x1 - 1e-6 && $u0 <= [lindex $east 0]} { set east [list $u0 1] }
        }
        if {[overlap $x0 $x1 $u0 $u1]} {
            if {$v1 <= $y0 + 1e-6 && $v1 >= [lindex $below 0]} { set below [list $v1 1] }
            if {$v0 >= $y1 - 1e-6 && $v0 <= [lindex $above 0]} { set above [list $v0 1] }
        }
    }
    set sides [list \
        [list [lindex $west 0] $y0 $x0 $y1 [lindex $west 1]] \
        [list $x1 $y0 [lindex $east 0] $y1 [lindex $east 1]] \
        [list $x0 [lindex $below 0] $x1 $y0 [lindex $below 1]] \
        [list $x0 $y1 $x1 [lindex $above 0] [lindex $above 1]]]
    foreach side $sides {
        lassign $side a0 b0 a1 b1 between_macros
        set gap [expr {min($a1 - $a0, $b1 - $b0)}]
        set least [expr {$min_row_width + $macro_halo * (1 + $between_macros)}]
        if {$gap > 1e-6 && $gap < $least} {
            dict set strips [format "%.3f %.3f %.3f %.3f" $a0 $b0 $a1 $b1] 1
        }
    }
}
foreach strip [dict keys $strips] {
    create_blockage -region $strip
}
puts "Placement blockages over narrow strips: [dict size $strips]"

# pins: enqueue on the north edge, departure on the south edge, the rest on the west edge
place_ports
check_macros

# report
set report [open [env_value LAYOUT_DIR]/reports/floorplan.rpt w]
puts $report [format "core %.2f %.2f %.2f %.2f" $core_x0 $core_y0 $core_x1 $core_y1]
puts $report [format "die 0 0 %.2f %.2f" $die_width $die_height]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $report [format "macro %s %s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    }
}
close $report

save_stage 1_floorplan
