# Layout and clock tree targets that sign-off does not measure

OPENROAD ?= openroad
KLAYOUT ?= klayout
CHECKS_DIR ?= $(BUILD)/checks

LAYOUT_DEF ?= $(BUILD)/final/$(DESIGN).def
FLOORPLAN_DEF ?= $(BUILD)/floorplan/$(DESIGN).def
LAYOUT_GDS ?= $(BUILD)/final/$(DESIGN).gds
CLOCK_DEF ?= $(BUILD)/final/$(DESIGN).def
CLOCK_SPEF ?= $(BUILD)/final/$(DESIGN).spef
SPARE_CHAINS ?= $(BUILD)/stitch/chains.txt
SPARE_DB ?= $(BUILD)/final/$(DESIGN).odb

LAYOUT_BAD := tests/cases/layout_bad
CHECK_LINES := grep -E '^(PASS|FAIL|OPEN|check_|Error|ERROR|\[ERROR)'

.PHONY: check-layout test-check-layout check-clocks test-check-clocks

# What the checks' scripts read besides the layout: the flow's settings,
# the shared procedures and signoff/pending
CHECK_COMMON := flow/settings.tcl scripts/check_common.tcl signoff/pending
LAYOUT_CHECK_SCRIPTS := scripts/check_layout.tcl scripts/check_spares.tcl scripts/check_gds_layers.py $(CHECK_COMMON)

# The DEF, the spare cells and the GDS are all checked, whichever fails
# first. The spare check reads the database, since a DEF does not carry
# dont_touch.
define check_layout
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	LAYOUT_DEF=$(LAYOUT_DEF) FLOORPLAN_DEF=$(FLOORPLAN_DEF) $(OPENROAD) -exit -no_init scripts/check_layout.tcl \
	  > $(CHECKS_DIR)/layout.log 2>&1 || status=1; \
	$(CHECK_LINES) $(CHECKS_DIR)/layout.log; \
	LAYOUT_DB=$(SPARE_DB) SCAN_CHAINS=$(SPARE_CHAINS) $(call layout,scripts/check_spares.tcl) \
	  > $(CHECKS_DIR)/spares.log 2>&1 || status=1; \
	$(CHECK_LINES) $(CHECKS_DIR)/spares.log; \
	$(KLAYOUT) -zz -r scripts/check_gds_layers.py -rd gds=$(LAYOUT_GDS) -rd top=$(DESIGN) \
	  > $(CHECKS_DIR)/gds_layers.log 2>&1 || status=1; \
	$(CHECK_LINES) $(CHECKS_DIR)/gds_layers.log; \
	exit $$status
endef
$(eval $(call check,$(CHECKS_DIR)/layout, \
  $(LAYOUT_DEF) $(FLOORPLAN_DEF) $(SPARE_DB) $(SPARE_CHAINS) $(LAYOUT_GDS) $(LAYOUT_CHECK_SCRIPTS),$$(check_layout)))
check-layout: $(CHECKS_DIR)/layout.pass

define check_clocks
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	LAYOUT_DEF=$(CLOCK_DEF) $(if $(CLOCK_SPEF),SPEF=$(CLOCK_SPEF)) $(OPENROAD) -exit -no_init scripts/check_clocks.tcl \
	  > $(CHECKS_DIR)/clocks.log 2>&1 || status=1; \
	$(CHECK_LINES) $(CHECKS_DIR)/clocks.log; \
	exit $$status
endef
$(eval $(call check,$(CHECKS_DIR)/clocks, \
  $(CLOCK_DEF) $(CLOCK_SPEF) scripts/check_clocks.tcl $(SDC_FILES) flow/settings.tcl signoff/pending,$$(check_clocks)))
check-clocks: $(CHECKS_DIR)/clocks.pass

# expect_failures LOG, COMMAND, CHECK NAMES
# Passes only if the command fails and prints a FAIL line for every name.
define expect_failures
	@if $(2) > $(1) 2>&1; then echo "passed a bad input: $(1)"; exit 1; fi
	@for name in $(3); do \
	  grep -q "^FAIL $$name:" $(1) || { echo "no FAIL line for $$name in $(1)"; exit 1; }; done
	@echo "$(notdir $(1)): failed as it must, `grep -c '^FAIL' $(1)` FAIL lines"
endef

# The checks must fail on each bad input, and on a missing file.
define test_check_layout
	@mkdir -p $(CHECKS_DIR)
	$(call expect_failures,$(CHECKS_DIR)/layout_bad.log, \
	  LAYOUT_DEF=$(LAYOUT_BAD)/liger_rfi.def FLOORPLAN_DEF=$(LAYOUT_BAD)/floorplan.def PENDING=/dev/null \
	    $(OPENROAD) -exit -no_init scripts/check_layout.tcl, \
	  outline utilization 'outline kept' pins 'macro u_fft_fwd.u_delay256.u_macro' \
	  'macro u_history.u_bank0.u_macro' 'macro u_history.u_bank1.u_macro' 'signal layers' 'supply layers')
	$(call expect_failures,$(CHECKS_DIR)/layout_missing.log, \
	  LAYOUT_DEF=$(CHECKS_DIR)/missing.def FLOORPLAN_DEF=$(FLOORPLAN_DEF) \
	    $(OPENROAD) -exit -no_init scripts/check_layout.tcl,)
	LAYOUT_DB=$(SPARE_DB) BAD_DB=$(CHECKS_DIR)/spares_bad.odb $(call layout,tests/cases/spares_bad/break_spares.tcl) \
	  > $(CHECKS_DIR)/spares_break.log 2>&1 || { tail -5 $(CHECKS_DIR)/spares_break.log; exit 1; }
	$(call expect_failures,$(CHECKS_DIR)/spares_bad.log, \
	  LAYOUT_DB=$(CHECKS_DIR)/spares_bad.odb SCAN_CHAINS=$(SPARE_CHAINS) $(call layout,scripts/check_spares.tcl), \
	  'spare counts' 'spare ties' 'spare dont_touch' 'spare leaves' 'spare chains' 'spare reach')
	$(call expect_failures,$(CHECKS_DIR)/spares_missing.log, \
	  LAYOUT_DB=$(CHECKS_DIR)/missing.odb SCAN_CHAINS=$(SPARE_CHAINS) $(call layout,scripts/check_spares.tcl),)
	@$(KLAYOUT) -zz -r $(LAYOUT_BAD)/make_gds.py -rd out=$(CHECKS_DIR)/chip_layer.gds
	$(call expect_failures,$(CHECKS_DIR)/gds_bad.log, \
	  $(KLAYOUT) -zz -r scripts/check_gds_layers.py -rd gds=$(CHECKS_DIR)/chip_layer.gds -rd top=$(DESIGN), \
	  'chip layers')
	$(call expect_failures,$(CHECKS_DIR)/gds_missing.log, \
	  $(KLAYOUT) -zz -r scripts/check_gds_layers.py -rd gds=$(CHECKS_DIR)/missing.gds -rd top=$(DESIGN),)
endef
$(eval $(call check,$(CHECKS_DIR)/layout_bad, \
  $(addprefix $(LAYOUT_BAD)/,liger_rfi.def floorplan.def make_gds.py) tests/cases/spares_bad/break_spares.tcl \
  $(FLOORPLAN_DEF) $(SPARE_DB) $(SPARE_CHAINS) $(LAYOUT_CHECK_SCRIPTS),$$(test_check_layout)))
test-check-layout: $(CHECKS_DIR)/layout_bad.pass

define test_check_clocks
	@mkdir -p $(CHECKS_DIR)
	$(call expect_failures,$(CHECKS_DIR)/clocks_bad.log, \
	  LAYOUT_DEF=$(LAYOUT_BAD)/clocks.def SDC=$(LAYOUT_BAD)/clocks.sdc PENDING=/dev/null \
	    $(OPENROAD) -exit -no_init scripts/check_clocks.tcl, \
	  'clk skew' 'clk SRAM clock pins' 'clk SRAM lead' 'clk SRAM skew' 'leaf room' 'ungated hclk leaf')
	$(call expect_failures,$(CHECKS_DIR)/clocks_spef_bad.log, \
	  LAYOUT_DEF=$(LAYOUT_BAD)/clocks.def SDC=$(LAYOUT_BAD)/clocks.sdc SPEF=$(LAYOUT_BAD)/clocks.spef PENDING=/dev/null \
	    $(OPENROAD) -exit -no_init scripts/check_clocks.tcl, \
	  'clock parasitics')
	$(call expect_failures,$(CHECKS_DIR)/clocks_missing.log, \
	  LAYOUT_DEF=$(CHECKS_DIR)/missing.def $(OPENROAD) -exit -no_init scripts/check_clocks.tcl,)
endef
$(eval $(call check,$(CHECKS_DIR)/clocks_bad, \
  $(addprefix $(LAYOUT_BAD)/,clocks.def clocks.sdc clocks.spef) scripts/check_clocks.tcl $(SDC_FILES) flow/settings.tcl,$$(test_check_clocks)))
test-check-clocks: $(CHECKS_DIR)/clocks_bad.pass
