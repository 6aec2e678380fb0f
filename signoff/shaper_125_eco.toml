# Sign-off of the ECO revision at the 125 MHz speed grade
include = ["signoff/shaper-125.limits.toml", "signoff/shaper_block.toml", "signoff/grade_125.toml", "signoff/shaper_eco_frozen.toml"]
name = "shaper-125-eco"
design = "design_125.json"

[vars]
synth = "build/synth"
layout = "build/pnr"
func_sdc = "constraints/eco_func_125.sdc"
shift_sdc = "constraints/eco_shift.sdc"
capture_sdc = "constraints/eco_capture.sdc"

[files]
synth = "$synth/shaper.v"
def = "$layout/8_eco.def"
gds = "$layout/shaper_eco.gds"
