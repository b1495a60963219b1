# Command lines of the synthesis and layout tools, for the top Makefile

SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr

# synthesize OUT_DIR SOURCES
synthesize = $(SYNTHESIS_TOOL) tools/synth.tcl $(1) $(2)

# layout STAGE_SCRIPT
layout = $(LAYOUT_TOOL) -exit $(1)

# check_equivalence NETLIST WORK_DIR, against the RTL with the synthesis hints
check_equivalence = tools/eqcheck.sh $(1) $(BUILD)/synth/hints $(2)

# check_broken_netlist NETLIST WORK_DIR, which passes only if one broken gate is found
check_broken_netlist = tools/eqcheck.sh --broken $(1) $(BUILD)/synth/hints $(2)

# synthesize_change OUT_DIR TOP SDC SOURCES, a revision's change logic alone
synthesize_change = $(SYNTHESIS_TOOL) tools/synth_change.tcl $(1) $(2) $(3) $(4)

# check_revision_equivalence DESIGN_JSON NETLIST HINTS_DIR WORK_DIR REGISTER_MAP, a
# revision's netlist against its own RTL, its new registers' spare flops named
# after them
check_revision_equivalence = DESIGN_JSON=$(1) REGISTER_MAP=$(5) tools/eqcheck.sh $(2) $(3) $(4)
