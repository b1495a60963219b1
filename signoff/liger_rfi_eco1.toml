# Sign-off configuration of revision 1 (flag hysteresis), a scripted change
# on the routed base
include = ["signoff/liger_rfi.limits.toml", "signoff/liger_rfi.power.toml", "signoff/liger_rfi.common.toml"]
design = "build/eco1/design.json"
patience = 4

[vars]
layout = "build/eco1/final"
synthesis = "build/eco1/synth"
base = "build/flow/final"

[files]
synth = "$synthesis/liger_rfi.v"
def = "$layout/liger_rfi.def"
gds = "$layout/liger_rfi.gds"

# A metal-only change: the base's ports, pins, outline, clock tree and
# cells, fill and decap included, stay as they are, and so do the wires and
# vias of Metal5 and TopMetal1. The previous frame's flag, bit 15 of the
# flag-state word, is a spare flop of the base on its clk leaf and scan
# chain. Metal2 and Metal3 are full at the flag compare, so this change also
# routes on Metal4 and needs the Via3 and Metal4 masks (run r19).
[frozen]
start = "$base/liger_rfi.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1"]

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
