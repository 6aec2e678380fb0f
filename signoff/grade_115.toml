# Budgets of the test ports and resets in func at the 115 MHz speed grade (clk at 8.695 ns), for every
# revision; the constraints give the same share of the cycle (common.sdc)

# The scan ports carry no traffic in func, but the chains' first and last flops still reach them; they
# keep the share of the cycle that the shift limits give them (10 of 40 ns)
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.174]
output_ns = [0.0, 2.174]
driver = "sg13g2_buf_4"
load_ff = 20

# The reset pins feed only the synchronizers' first stages in func, and the reset logic through the test_mode
# bypass in shift and capture; they keep the test ports' share of the cycle, as the constraints give them
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 2.174]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "axi_aresetn"
modes = ["func"]
input_ns = [0.0, 2.174]
driver = "sg13g2_buf_4"
load_ff = 20
