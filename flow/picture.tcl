# Picture of a layout from its DEF; needs a display, or QT_QPA_PLATFORM=offscreen
source [file join [file dirname [info script]] common.tcl]

read_lefs
set picture [env_value PICTURE_PNG]
read_def [env_value PICTURE_DEF]

set width 2400
if {[info exists ::env(PICTURE_WIDTH)]} {
    set width $::env(PICTURE_WIDTH)
}
file delete -force $picture
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture
if {![file exists $picture]} {
    stop_flow "no picture was written"
}
