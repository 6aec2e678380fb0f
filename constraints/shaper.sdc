# Flow constraints at the functional periods. scan_en and test_mode stay free, so the shift paths are
# timed here as well and get hold repair in the layout.
source [file join [file dirname [info script]] common.sdc]
