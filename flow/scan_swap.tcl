# Scan flop swap: every flop becomes its scan twin, under its own name
source [file join [file dirname [info script]] common.tcl]

set layout_dir [env_value LAYOUT_DIR]
open_stage $layout_dir/1_floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]

set twins {}
foreach {plain scan} $scan_twins {
    set master [$db findMaster $scan]
    if {$master eq "NULL"} {
        stop_flow "scan flop $scan is not in the libraries"
    }
    dict set twins $plain $master
}
set scan_masters [lmap {plain scan} $scan_twins {set scan}]

set enable_port [$block findBTerm $scan_enable_port]
if {$enable_port eq "NULL"} {
    stop_flow "port $scan_enable_port is missing"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable_port]
    $enable_port connect $enable_net
}

# Chains are stitched by location after global placement, so each scan input takes its own flop's Q for now.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $twins $master_name]} continue
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set dont_touch [$inst isDoNotTouch]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [dict get $twins $master_name] $name]
    foreach {pin net} $connections {
        [$scan findITerm $pin] connect $net
    }
    set q [$scan findITerm Q]
    if {[$q getNet] eq "NULL"} {
        set q_net [odb::dbNet_create $block ${name}_scan_q]
        $q connect $q_net
    }
    [$scan findITerm $scan_data_pin] connect [$q getNet]
    [$scan findITerm $scan_enable_pin] connect $enable_net
    if {$dont_touch} {
        $scan setDoNotTouch 1
    }
    incr swapped
}

# checks: no flop is left without scan, and every scan flop listens to the scan enable
set plain_left {}
set scan_count 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[dict exists $twins $master_name]} {
        lappend plain_left [$inst getName]
    } elseif {$master_name in $scan_masters} {
        incr scan_count
        if {[[$inst findITerm $scan_enable_pin] getNet] ne $enable_net} {
            stop_flow "scan flop [$inst getName] is not on $scan_enable_port"
        }
    } elseif {[regexp {^sg13g2_df} $master_name]} {
        lappend plain_left [$inst getName]
    }
}
if {[llength $plain_left]} {
    stop_flow "[llength $plain_left] flops have no scan twin, such as [lrange $plain_left 0 4]"
}
puts "Scan swap: $swapped flops swapped, $scan_count scan flops on $scan_enable_port"

save_stage 2_scan_swap
