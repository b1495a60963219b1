# Sign-off configuration of revision 2 (flag-count alarm), a scripted change
# on the routed base
include = ["signoff/liger_rfi.limits.toml", "signoff/liger_rfi.power.toml", "signoff/liger_rfi.common.toml"]
design = "build/eco2/design.json"
patience = 4

[vars]
layout = "build/eco2/final"
synthesis = "build/eco2/synth"
base = "build/flow/final"

[files]
synth = "$synthesis/liger_rfi.v"
def = "$layout/liger_rfi.def"
gds = "$layout/liger_rfi.gds"

# A metal-only change: the base's ports, pins, outline, clock tree and
# cells, fill and decap included, stay as they are, and so do the wires and
# vias of Metal4, Metal5 and TopMetal1. STATUS and IRQ_ENABLE bit 3 are
# spare flops of the base on the register file's gated clock and its scan
# chain.
[frozen]
start = "$base/liger_rfi.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1"]

# No cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
