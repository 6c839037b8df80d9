# The kit's extra DRC rules on the final GDS, which the sign-off of
# dijon_wdrc.toml leaves out as a release of a block over 10,000 cells does.
# Run on its own: make drc-extra (signoff run ... --only drc).
include = ["signoff/dijon_wdrc.limits.toml"]
name = "dijon_wdrc-extra-rules"
design = "design.json"
patience = 4

[vars]
stage = "final"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/$stage.odb"
gds = "build/flow/$stage.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[decks]
extra_rules = true

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
