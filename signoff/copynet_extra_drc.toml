# The kit's extra DRC rules on the stepping A layout, which the main configuration and a
# release of this size leave out. Only the drc check is meant to run from this file.
include = "signoff/copynet.limits.toml"
name = "copynet-extra-drc"
design = "design.json"
patience = 4

[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[decks]
extra_rules = true
