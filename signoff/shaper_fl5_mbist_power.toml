# Power and static drop of the five-level derivative while the memory test runs at the 115 MHz speed grade: the base layout with the
# activity of the test's own run, between the edges at which the core is taken and given back
include = ["signoff/shaper-fl5.limits.toml", "signoff/shaper_block.toml", "signoff/grade_115.toml"]
name = "shaper-fl5-mbist"
design = "design_fl5.json"

[vars]
synth = "build/fl5/synth"
layout = "build/fl5/pnr"
func_sdc = "constraints/func.sdc"
shift_sdc = "constraints/shift.sdc"
capture_sdc = "constraints/capture.sdc"

[files]
synth = "$synth/shaper.v"
def = "$layout/7_route.def"
gds = "$layout/shaper.gds"

[power]
workload = "test=mbist"
from_ns = "mbist_start_ns"
to_ns = "mbist_end_ns"
