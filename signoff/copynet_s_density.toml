# The kit's density rules on the derivative's routed stepping A, as the block leaves it:
# without fill. Only the drc check is meant to run from this file, and it is expected to
# fail the density minimums, which the chip's fill meets; it is no level of make signoff
# and its verdict is kept out of make signoff's. make s-density runs it; runs/45 reads it.
include = "signoff/copynet_s.limits.toml"
name = "copynet-s-density"
design = "design.json"
patience = 4

[vars]
flow = "build/s/flow"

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
density = true
