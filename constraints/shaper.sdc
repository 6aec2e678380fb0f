# Flow constraints at the 125 MHz speed grade's periods: the layout closes at 8.0 ns, so that one layout of each
# revision serves both grades. scan_en and test_mode stay free, so the shift paths are timed here as well and get
# hold repair in the layout.
source [file join [file dirname [info script]] grade_125.sdc]
source [file join [file dirname [info script]] common.sdc]
