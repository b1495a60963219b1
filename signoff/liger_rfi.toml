# Sign-off configuration of the base layout, flat as one level
include = "signoff/liger_rfi.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/liger_rfi.v"
def = "build/flow/final/liger_rfi.def"
gds = "build/flow/final/liger_rfi.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]
