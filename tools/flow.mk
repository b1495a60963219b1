# Command lines of the synthesis and layout tools, for the top Makefile

SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr

# synthesize OUT_DIR SOURCES
synthesize = $(SYNTHESIS_TOOL) tools/synth.tcl $(1) $(2)

# layout STAGE_SCRIPT
layout = $(LAYOUT_TOOL) -exit $(1)
