# Sign-off configuration of the base layout, flat as one level
include = ["signoff/liger_rfi.limits.toml", "signoff/liger_rfi.power.toml", "signoff/liger_rfi.common.toml"]
design = "design.json"
patience = 4

# A run record points "layout" and "synthesis" at copies of the final views
# and the synthesized netlist.
[vars]
layout = "build/flow/final"
synthesis = "build/flow/synth"

[files]
synth = "$synthesis/liger_rfi.v"
def = "$layout/liger_rfi.def"
gds = "$layout/liger_rfi.gds"
