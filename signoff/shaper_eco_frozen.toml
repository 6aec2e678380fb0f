# What the ECO revision keeps from the base layout it starts from, at either speed grade
# The ECO's own targets, 0.06 ns of hold uncertainty and a 0.9 ns transition limit, are set in its
# constraints (constraints/eco_limits.sdc). The limits file already holds max_slew_ns and the clocks'
# uncertainty, and an included setting can't be set again here, so slack and electrical hold the layout to
# the constraints' values, and sdc holds those no easier than the limits.

# The ECO changes timing alone, on the routed database of the base revision. Cells may be added, resized or
# moved; all else that the statement freezes is compared here:
#   ports, pins, pin_order  the block's interface and its pin placement
#   outline                 die and core
#   clock_tree              the trees and their root padding, cells, places and sinks
#   logic                   only sizes and buffers may differ, so the synthesized netlist stays the reference
# TopMetal1 and its vias carry only the power grid.
[frozen]
start = "$layout/7_route.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
layers = ["TopVia1", "TopMetal1"]
