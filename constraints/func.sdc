# Sign-off mode func

# scan_en is 0 in functional use, so the scan flops take their functional data
set_case_analysis 0 [get_ports scan_en]
# test_mode is 0 in functional use, so the resets pass through their synchronizers
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]
