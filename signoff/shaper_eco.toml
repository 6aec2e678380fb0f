# Sign-off of the ECO revision at the 115 MHz speed grade
include = ["signoff/shaper.limits.toml", "signoff/shaper_block.toml", "signoff/grade_115.toml", "signoff/shaper_eco_frozen.toml"]
name = "shaper-eco"
design = "design.json"

[vars]
synth = "build/synth"
layout = "build/pnr"
func_sdc = "constraints/eco_func.sdc"
shift_sdc = "constraints/eco_shift.sdc"
capture_sdc = "constraints/eco_capture.sdc"

[files]
synth = "$synth/shaper.v"
def = "$layout/8_eco.def"
gds = "$layout/shaper_eco.gds"
