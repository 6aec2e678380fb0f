# Sign-off of the five-level derivative's base revision at the 115 MHz speed grade
include = ["signoff/shaper-fl5.limits.toml", "signoff/shaper_block.toml", "signoff/grade_115.toml"]
name = "shaper-fl5"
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
