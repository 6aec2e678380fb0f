# The kit's extra DRC rules on a routed layout of any revision. A whole or release run of a block this size
# leaves them out, so they run here alone: make drc-extra, or
#   signoff run signoff/shaper_drc_extra.toml --only drc -D revision=eco -D def=8_eco.def -D gds=shaper_eco.gds
include = "signoff/shaper.limits.toml"
name = "shaper-drc-extra-$revision"
design = "design.json"
# the extra rules take over an hour at this size
patience = 4

[vars]
revision = "base"
synth = "build/synth"
layout = "build/pnr"
def = "7_route.def"
gds = "shaper.gds"

[files]
synth = "$synth/shaper.v"
def = "$layout/$def"
gds = "$layout/$gds"

[decks]
extra_rules = true

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
