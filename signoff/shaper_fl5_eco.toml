# Sign-off of the five-level derivative's ECO revision at the 115 MHz speed grade
include = ["signoff/shaper-fl5.limits.toml", "signoff/shaper_block.toml", "signoff/grade_115.toml", "signoff/shaper_eco_frozen.toml"]
name = "shaper-fl5-eco"
design = "design_fl5.json"

[vars]
synth = "build/fl5/synth"
layout = "build/fl5/pnr"
func_sdc = "constraints/eco_func.sdc"
shift_sdc = "constraints/eco_shift.sdc"
capture_sdc = "constraints/eco_capture.sdc"

[files]
synth = "$synth/shaper.v"
def = "$layout/8_eco.def"
gds = "$layout/shaper_eco.gds"
