# Sign-off mode capture: the tester clocks both domains at 40 ns and gives every port 10 ns

set clk_period 40.0
set axi_period 40.0
set enq_budget 10.0
set dep_budget 10.0
set axi_budget 10.0
set test_budget 10.0

# scan_en is 0 in the capture cycles, so the scan flops take their functional data
set_case_analysis 0 [get_ports scan_en]
# test_mode is 1 throughout a test, which bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]
