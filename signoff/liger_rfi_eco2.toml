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

# The change keeps the base's ports, pins, outline and clock tree. STATUS
# and IRQ_ENABLE bit 3 are new registers, which join a leaf of the register
# file's gated clock with free slots.
[frozen]
start = "$base/liger_rfi.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_regs.status[3]$_DFF_PN0_", "u_regs.irq_enable[3]$_DFFE_PN0P_"]
reason = "the revision's two new registers are new sinks of an existing leaf of the register file's clock"

# At most 150 cells added, and at most 2% of the base's 87,204 placed
# cells moved
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 1744
