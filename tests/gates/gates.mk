# Gate-level simulations of the netlist: scan shift through every chain, and reset from X

include tools/sim.mk

.PHONY: scan-shift test-scan-shift xprop test-xprop

# The final routed netlist by default. Another stage is only taken when named, as in
# make scan-shift NETLIST=build/flow/cts/liger_rfi.v, and a missing netlist fails.
NETLIST ?= $(BUILD)/final/$(DESIGN).v
SCAN_CHAINS ?= $(BUILD)/stitch/chains.txt
GATES_BUILD ?= $(BUILD)/gates
GATE_TIME_LIMIT := 600
ID_VALUE ?= 0x4C524601

KIT_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
GATE_MODELS := $(KIT_CELL_MODELS)/sg13g2_stdcell.v $(KIT_CELL_MODELS)/sg13g2_udp.v \
  $(foreach macro,2P_512x32 2P_256x32 1P_512x32 1P_512x16 2P_512x16,$(KIT_SRAM_MODELS)/RM_IHPSG13_$(macro)_c2_bm_bist.v) \
  $(KIT_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Bad inputs: a flop bypassed on a clk chain, one flop left out of the hclk
# chain's order, and a reset taken off a flop that holds its own state and
# feeds out_valid
SCAN_BYPASS_CHAIN := 3
SCAN_BYPASS_POSITION := 800
SCAN_SHORT_CHAIN := 7
XPROP_NO_RESET_FLOP := u_overlap.output_running$$*

# gate_inputs FILES: fails on the first missing file
gate_inputs = for file in $(1); do test -f $$file || { echo "missing input: $$file"; exit 1; }; done

# gate_simulation BENCH NETLIST RUN_DIR PASS_LINE: the bench tests/gates/BENCH.sv on
# the netlist. It passes only on exit status 0 with the bench's own pass line.
gate_simulation = \
  start=$$(date +%s); \
  timeout $(GATE_TIME_LIMIT) $(call simulate_netlist,$(1),-I$(3) tests/gates/$(1).sv $(2) $(GATE_MODELS)) > $(3)/simulation.log 2>&1; \
  status=$$?; \
  cat $(3)/simulation.log; \
  echo "$(1) on $(2): exit status $$status after $$(( $$(date +%s) - start )) s"; \
  [ $$status -eq 0 ] && grep -q '^$(4)' $(3)/simulation.log

# expect_failure BENCH NETLIST RUN_DIR PASS_LINE FAIL_PATTERN: passes only when the
# bench fails and its log names the expected fault
expect_failure = \
  if ( $(call gate_simulation,$(1),$(2),$(3),$(4)) ) > $(3)/result.txt; then \
    cat $(3)/result.txt; echo "the bench passed a bad input ($(3))"; exit 1; fi; \
  grep -e '$(5)' $(3)/result.txt || { cat $(3)/result.txt; echo "the bench failed, but not on the expected fault ($(3))"; exit 1; }

# scan_shift NETLIST SCAN_CHAINS GATES_BUILD, test_scan_shift, xprop NETLIST
# GATES_BUILD ID_VALUE and test_xprop NETLIST GATES_BUILD: the recipes
define scan_shift
	@$(call gate_inputs,$(1) $(2) $(GATE_MODELS))
	@mkdir -p $(3)/scan_shift
	@tclsh tests/gates/chain_probes.tcl $(2) $(3)/scan_shift/chain_probes.svh
	@$(call gate_simulation,scan_shift_tb,$(1),$(3)/scan_shift,SCAN SHIFT PASS)
endef

define test_scan_shift
	@$(call gate_inputs,$(1) $(2) $(GATE_MODELS))
	@mkdir -p $(3)/scan_bypass $(3)/scan_short

	@echo "bad input: chain $(SCAN_BYPASS_CHAIN) with the flop before position $(SCAN_BYPASS_POSITION) bypassed"
	@tclsh tests/gates/break_netlist.tcl bypass $(1) $(3)/scan_bypass/$(DESIGN).v \
	  $(2) $(SCAN_BYPASS_CHAIN) $(SCAN_BYPASS_POSITION)
	@tclsh tests/gates/chain_probes.tcl $(2) $(3)/scan_bypass/chain_probes.svh
	@$(call expect_failure,scan_shift_tb,$(3)/scan_bypass/$(DESIGN).v,$(3)/scan_bypass,SCAN SHIFT PASS,^FAIL: chain $(SCAN_BYPASS_CHAIN):)

	@echo "bad input: chain $(SCAN_SHORT_CHAIN) one flop short in the chain order"
	@awk -v chain=$(SCAN_SHORT_CHAIN) '$$1 == chain { last = NR } { line[NR] = $$0 } END { for (n = 1; n <= NR; n++) if (n != last) print line[n] }' \
	  $(2) > $(3)/scan_short/chains.txt
	@tclsh tests/gates/chain_probes.tcl $(3)/scan_short/chains.txt $(3)/scan_short/chain_probes.svh
	@$(call expect_failure,scan_shift_tb,$(1),$(3)/scan_short,SCAN SHIFT PASS,^FAIL: chain $(SCAN_SHORT_CHAIN):)
	@echo "test-scan-shift: both bad inputs failed the scan shift simulation"
endef

define xprop
	@$(call gate_inputs,$(1) $(GATE_MODELS))
	@mkdir -p $(2)/xprop
	@$(call gate_simulation,xprop_tb,-GID_VALUE=$(shell printf %d $(3)) $(1),$(2)/xprop,XPROP PASS)
endef

define test_xprop
	@$(call gate_inputs,$(1) $(GATE_MODELS))
	@mkdir -p $(2)/xprop_no_reset
	@tclsh tests/gates/break_netlist.tcl no-reset $(1) $(2)/xprop_no_reset/$(DESIGN).v '$(XPROP_NO_RESET_FLOP)'
	@$(call expect_failure,xprop_tb,$(2)/xprop_no_reset/$(DESIGN).v,$(2)/xprop_no_reset,XPROP PASS,^out_valid .*FAIL)
	@echo "test-xprop: the netlist without that reset failed the reset simulation"
endef

# gate_checks NETLIST SCAN_CHAINS GATES_BUILD ID_VALUE: scan shift and reset
# from X on a netlist, each with a pass stamp in GATES_BUILD. The kit's
# models are named in the recipes; the bench and its scripts are summed.
define gate_checks
$$(eval $$(call check,$(3)/scan_shift,$(1) $(2) tests/gates/scan_shift_tb.sv tests/gates/chain_probes.tcl, \
  $$$$(call scan_shift,$(1),$(2),$(3))))
$$(eval $$(call check,$(3)/xprop,$(1) tests/gates/xprop_tb.sv, \
  $$$$(call xprop,$(1),$(3),$(4))))
endef

# The bad inputs' runs, on the final routed netlist or the one named
define gate_tests
$$(eval $$(call check,$(3)/scan_shift_bad,$(1) $(2) tests/gates/scan_shift_tb.sv tests/gates/chain_probes.tcl tests/gates/break_netlist.tcl, \
  $$$$(call test_scan_shift,$(1),$(2),$(3))))
$$(eval $$(call check,$(3)/xprop_bad,$(1) tests/gates/xprop_tb.sv tests/gates/break_netlist.tcl, \
  $$$$(call test_xprop,$(1),$(3))))
endef

$(eval $(call gate_checks,$(NETLIST),$(SCAN_CHAINS),$(GATES_BUILD),$(ID_VALUE)))
$(eval $(call gate_tests,$(NETLIST),$(SCAN_CHAINS),$(GATES_BUILD)))

scan-shift: $(GATES_BUILD)/scan_shift.pass
test-scan-shift: $(GATES_BUILD)/scan_shift_bad.pass
xprop: $(GATES_BUILD)/xprop.pass
test-xprop: $(GATES_BUILD)/xprop_bad.pass
