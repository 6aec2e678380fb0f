# Sign-off of the base revision at the 125 MHz speed grade
include = ["signoff/shaper-125.limits.toml", "signoff/shaper_block.toml", "signoff/grade_125.toml"]
name = "shaper-125"
design = "design_125.json"

[vars]
synth = "build/synth"
layout = "build/pnr"
func_sdc = "constraints/func_125.sdc"
shift_sdc = "constraints/shift.sdc"
capture_sdc = "constraints/capture.sdc"

[files]
synth = "$synth/shaper.v"
def = "$layout/7_route.def"
gds = "$layout/shaper.gds"
