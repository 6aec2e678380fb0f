# Sign-off of the base revision at the 115 MHz speed grade
include = ["signoff/shaper.limits.toml", "signoff/shaper_block.toml", "signoff/grade_115.toml"]
design = "design.json"

[vars]
synth = "build/synth"
layout = "build/pnr"
func_sdc = "constraints/func.sdc"
shift_sdc = "constraints/shift.sdc"
capture_sdc = "constraints/capture.sdc"

[files]
synth = "$synth/shaper.v"
def = "$layout/7_route.def"
gds = "$layout/shaper.gds"
