include = "signoff/shaper.limits.toml"
name = "shaper-metal"
# The patched RTL and testbench, copied from rtl/ and tb/ with the patches of eco/ by make
design = "build/metal/design.json"

related_clocks = [["clk", "axi_aclk"]]

[vars]
synth = "build/synth"
layout = "build/pnr"

[files]
synth = "build/metal/synth/shaper.v"
def = "$layout/9_metal.def"
gds = "$layout/shaper_metal.gds"

# A functional change built from spare cells on the routed base: the metal masks change, and all else that a
# metal-only revision keeps is compared with the routed base here:
#   ports, pins, pin_order  the block's interface and its pin placement
#   outline                 die and core
#   placement, base_layers  no cell added, moved, resized or removed, so the front-end masks are the base's
#   clock_tree              the new register is a spare flop that was on the free clk tree in the base
# TopMetal1 and its vias carry only the power grid. The synthesized netlist of the patched RTL is the
# equivalence reference, so logic is not frozen.
[frozen]
start = "$layout/7_route.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopVia1", "TopMetal1"]

[decks]
extra_rules = false

# The chip feeds each TopMetal1 strap of the block at both ends; x is the strap centre in the routed
# DEF of the frozen outline
[power]
sources.VDD = [["TopMetal1", 66.78, 12.0], ["TopMetal1", 66.78, 880.0], ["TopMetal1", 142.38, 12.0], ["TopMetal1", 142.38, 880.0], ["TopMetal1", 217.98, 12.0], ["TopMetal1", 217.98, 880.0], ["TopMetal1", 293.58, 12.0], ["TopMetal1", 293.58, 880.0], ["TopMetal1", 369.18, 12.0], ["TopMetal1", 369.18, 880.0], ["TopMetal1", 444.78, 12.0], ["TopMetal1", 444.78, 880.0], ["TopMetal1", 520.38, 12.0], ["TopMetal1", 520.38, 880.0], ["TopMetal1", 595.98, 12.0], ["TopMetal1", 595.98, 880.0], ["TopMetal1", 671.58, 12.0], ["TopMetal1", 671.58, 880.0], ["TopMetal1", 747.18, 12.0], ["TopMetal1", 747.18, 880.0], ["TopMetal1", 822.78, 12.0], ["TopMetal1", 822.78, 880.0], ["TopMetal1", 898.38, 12.0], ["TopMetal1", 898.38, 880.0], ["TopMetal1", 973.98, 12.0], ["TopMetal1", 973.98, 880.0], ["TopMetal1", 1049.58, 12.0], ["TopMetal1", 1049.58, 880.0], ["TopMetal1", 1125.18, 12.0], ["TopMetal1", 1125.18, 880.0], ["TopMetal1", 1200.78, 12.0], ["TopMetal1", 1200.78, 880.0], ["TopMetal1", 1276.38, 12.0], ["TopMetal1", 1276.38, 880.0], ["TopMetal1", 1351.98, 12.0], ["TopMetal1", 1351.98, 880.0], ["TopMetal1", 1427.58, 12.0], ["TopMetal1", 1427.58, 880.0], ["TopMetal1", 1503.18, 12.0], ["TopMetal1", 1503.18, 880.0], ["TopMetal1", 1578.78, 12.0], ["TopMetal1", 1578.78, 880.0], ["TopMetal1", 1654.38, 12.0], ["TopMetal1", 1654.38, 880.0], ["TopMetal1", 1729.98, 12.0], ["TopMetal1", 1729.98, 880.0], ["TopMetal1", 1805.58, 12.0], ["TopMetal1", 1805.58, 880.0], ["TopMetal1", 1881.18, 12.0], ["TopMetal1", 1881.18, 880.0], ["TopMetal1", 1956.78, 12.0], ["TopMetal1", 1956.78, 880.0], ["TopMetal1", 2032.38, 12.0], ["TopMetal1", 2032.38, 880.0], ["TopMetal1", 2107.98, 12.0], ["TopMetal1", 2107.98, 880.0], ["TopMetal1", 2183.58, 12.0], ["TopMetal1", 2183.58, 880.0], ["TopMetal1", 2259.18, 12.0], ["TopMetal1", 2259.18, 880.0], ["TopMetal1", 2334.78, 12.0], ["TopMetal1", 2334.78, 880.0], ["TopMetal1", 2410.38, 12.0], ["TopMetal1", 2410.38, 880.0], ["TopMetal1", 2485.98, 12.0], ["TopMetal1", 2485.98, 880.0], ["TopMetal1", 2561.58, 12.0], ["TopMetal1", 2561.58, 880.0], ["TopMetal1", 2637.18, 12.0], ["TopMetal1", 2637.18, 880.0], ["TopMetal1", 2712.78, 12.0], ["TopMetal1", 2712.78, 880.0], ["TopMetal1", 2788.38, 12.0], ["TopMetal1", 2788.38, 880.0], ["TopMetal1", 2863.98, 12.0], ["TopMetal1", 2863.98, 880.0], ["TopMetal1", 2939.58, 12.0], ["TopMetal1", 2939.58, 880.0], ["TopMetal1", 3015.18, 12.0], ["TopMetal1", 3015.18, 880.0], ["TopMetal1", 3090.78, 12.0], ["TopMetal1", 3090.78, 880.0], ["TopMetal1", 3166.38, 12.0], ["TopMetal1", 3166.38, 880.0], ["TopMetal1", 3241.98, 12.0], ["TopMetal1", 3241.98, 880.0], ["TopMetal1", 3317.58, 12.0], ["TopMetal1", 3317.58, 880.0], ["TopMetal1", 3393.18, 12.0], ["TopMetal1", 3393.18, 880.0], ["TopMetal1", 3468.78, 12.0], ["TopMetal1", 3468.78, 880.0]]
sources.VSS = [["TopMetal1", 28.98, 12.0], ["TopMetal1", 28.98, 880.0], ["TopMetal1", 104.58, 12.0], ["TopMetal1", 104.58, 880.0], ["TopMetal1", 180.18, 12.0], ["TopMetal1", 180.18, 880.0], ["TopMetal1", 255.78, 12.0], ["TopMetal1", 255.78, 880.0], ["TopMetal1", 331.38, 12.0], ["TopMetal1", 331.38, 880.0], ["TopMetal1", 406.98, 12.0], ["TopMetal1", 406.98, 880.0], ["TopMetal1", 482.58, 12.0], ["TopMetal1", 482.58, 880.0], ["TopMetal1", 558.18, 12.0], ["TopMetal1", 558.18, 880.0], ["TopMetal1", 633.78, 12.0], ["TopMetal1", 633.78, 880.0], ["TopMetal1", 709.38, 12.0], ["TopMetal1", 709.38, 880.0], ["TopMetal1", 784.98, 12.0], ["TopMetal1", 784.98, 880.0], ["TopMetal1", 860.58, 12.0], ["TopMetal1", 860.58, 880.0], ["TopMetal1", 936.18, 12.0], ["TopMetal1", 936.18, 880.0], ["TopMetal1", 1011.78, 12.0], ["TopMetal1", 1011.78, 880.0], ["TopMetal1", 1087.38, 12.0], ["TopMetal1", 1087.38, 880.0], ["TopMetal1", 1162.98, 12.0], ["TopMetal1", 1162.98, 880.0], ["TopMetal1", 1238.58, 12.0], ["TopMetal1", 1238.58, 880.0], ["TopMetal1", 1314.18, 12.0], ["TopMetal1", 1314.18, 880.0], ["TopMetal1", 1389.78, 12.0], ["TopMetal1", 1389.78, 880.0], ["TopMetal1", 1465.38, 12.0], ["TopMetal1", 1465.38, 880.0], ["TopMetal1", 1540.98, 12.0], ["TopMetal1", 1540.98, 880.0], ["TopMetal1", 1616.58, 12.0], ["TopMetal1", 1616.58, 880.0], ["TopMetal1", 1692.18, 12.0], ["TopMetal1", 1692.18, 880.0], ["TopMetal1", 1767.78, 12.0], ["TopMetal1", 1767.78, 880.0], ["TopMetal1", 1843.38, 12.0], ["TopMetal1", 1843.38, 880.0], ["TopMetal1", 1918.98, 12.0], ["TopMetal1", 1918.98, 880.0], ["TopMetal1", 1994.58, 12.0], ["TopMetal1", 1994.58, 880.0], ["TopMetal1", 2070.18, 12.0], ["TopMetal1", 2070.18, 880.0], ["TopMetal1", 2145.78, 12.0], ["TopMetal1", 2145.78, 880.0], ["TopMetal1", 2221.38, 12.0], ["TopMetal1", 2221.38, 880.0], ["TopMetal1", 2296.98, 12.0], ["TopMetal1", 2296.98, 880.0], ["TopMetal1", 2372.58, 12.0], ["TopMetal1", 2372.58, 880.0], ["TopMetal1", 2448.18, 12.0], ["TopMetal1", 2448.18, 880.0], ["TopMetal1", 2523.78, 12.0], ["TopMetal1", 2523.78, 880.0], ["TopMetal1", 2599.38, 12.0], ["TopMetal1", 2599.38, 880.0], ["TopMetal1", 2674.98, 12.0], ["TopMetal1", 2674.98, 880.0], ["TopMetal1", 2750.58, 12.0], ["TopMetal1", 2750.58, 880.0], ["TopMetal1", 2826.18, 12.0], ["TopMetal1", 2826.18, 880.0], ["TopMetal1", 2901.78, 12.0], ["TopMetal1", 2901.78, 880.0], ["TopMetal1", 2977.38, 12.0], ["TopMetal1", 2977.38, 880.0], ["TopMetal1", 3052.98, 12.0], ["TopMetal1", 3052.98, 880.0], ["TopMetal1", 3128.58, 12.0], ["TopMetal1", 3128.58, 880.0], ["TopMetal1", 3204.18, 12.0], ["TopMetal1", 3204.18, 880.0], ["TopMetal1", 3279.78, 12.0], ["TopMetal1", 3279.78, 880.0], ["TopMetal1", 3355.38, 12.0], ["TopMetal1", 3355.38, 880.0], ["TopMetal1", 3430.98, 12.0], ["TopMetal1", 3430.98, 880.0]]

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
# bypass in shift; they keep the test ports' share of the cycle, as the constraints give them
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

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_aresetn"]
modes = ["func"]
reason = "assertion and release pass each domain's reset synchronizer, and every register that takes a reset takes it synchronously"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the layout flow"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI response is OKAY, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot", "s_axi_arprot"]
reason = "registers are 32-bit words, so the byte offset is not decoded, and the protection bits are ignored, as the interface specification states"

[[retimed]]
registers = ["u_heap.*"]
reason = "the heap's per-level register arrays inside generate blocks are not paired by name; the CI equivalence job proves the whole netlist equal to the RTL, with one out-of-range read of the heap's pair flags taken as don't-care (see tools/README.rst)"
