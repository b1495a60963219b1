# Sign-off configuration of the base layout, flat as one level
include = ["signoff/liger_rfi.limits.toml", "signoff/liger_rfi.power.toml"]
design = "design.json"
patience = 4

# A run record points "layout" at a copy of the final views.
[vars]
layout = "build/flow/final"

[files]
synth = "build/flow/synth/liger_rfi.v"
def = "$layout/liger_rfi.def"
gds = "$layout/liger_rfi.gds"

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

# Scan chains and the scan-out ports are stitched after placement; the
# RTL ties scan_out low. The clock gates' test enable is scan_en.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"
