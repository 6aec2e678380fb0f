# Periods of the 125 MHz speed grade, read by common.sdc in place of the 115 MHz grade's: clk at 8.0 ns and
# axi_aclk at 16.0 ns from the same root with aligned edges. Port budgets stay those of the 115 MHz grade
# in nanoseconds; the test ports and resets keep 10 of 40 parts of the cycle (2.0 ns).
set clk_period 8.0
set axi_period 16.0
