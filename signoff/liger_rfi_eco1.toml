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

# The change keeps the base's ports, pins, outline and clock tree. The
# previous frame's flag is a new register, bit 15 of the flag-state word,
# which joins a leaf of the tree with a free slot.
[frozen]
start = "$base/liger_rfi.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_flagger.state_word[15]$_DFF_P_"]
reason = "the revision's one new register is a new sink of an existing clk leaf"

# At most 150 cells added, and at most 2% of the base's 87,204 placed
# cells moved
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 1744
