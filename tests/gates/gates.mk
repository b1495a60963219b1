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

scan-shift: $(NETLIST)
	@$(call gate_inputs,$(NETLIST) $(SCAN_CHAINS) $(GATE_MODELS))
	@mkdir -p $(GATES_BUILD)/scan_shift
	@tclsh tests/gates/chain_probes.tcl $(SCAN_CHAINS) $(GATES_BUILD)/scan_shift/chain_probes.svh
	@$(call gate_simulation,scan_shift_tb,$(NETLIST),$(GATES_BUILD)/scan_shift,SCAN SHIFT PASS)

test-scan-shift: $(NETLIST)
	@$(call gate_inputs,$(NETLIST) $(SCAN_CHAINS) $(GATE_MODELS))
	@mkdir -p $(GATES_BUILD)/scan_bypass $(GATES_BUILD)/scan_short

	@echo "bad input: chain $(SCAN_BYPASS_CHAIN) with the flop before position $(SCAN_BYPASS_POSITION) bypassed"
	@tclsh tests/gates/break_netlist.tcl bypass $(NETLIST) $(GATES_BUILD)/scan_bypass/$(DESIGN).v \
	  $(SCAN_CHAINS) $(SCAN_BYPASS_CHAIN) $(SCAN_BYPASS_POSITION)
	@tclsh tests/gates/chain_probes.tcl $(SCAN_CHAINS) $(GATES_BUILD)/scan_bypass/chain_probes.svh
	@$(call expect_failure,scan_shift_tb,$(GATES_BUILD)/scan_bypass/$(DESIGN).v,$(GATES_BUILD)/scan_bypass,SCAN SHIFT PASS,^FAIL: chain $(SCAN_BYPASS_CHAIN):)

	@echo "bad input: chain $(SCAN_SHORT_CHAIN) one flop short in the chain order"
	@awk -v chain=$(SCAN_SHORT_CHAIN) '$$1 == chain { last = NR } { line[NR] = $$0 } END { for (n = 1; n <= NR; n++) if (n != last) print line[n] }' \
	  $(SCAN_CHAINS) > $(GATES_BUILD)/scan_short/chains.txt
	@tclsh tests/gates/chain_probes.tcl $(GATES_BUILD)/scan_short/chains.txt $(GATES_BUILD)/scan_short/chain_probes.svh
	@$(call expect_failure,scan_shift_tb,$(NETLIST),$(GATES_BUILD)/scan_short,SCAN SHIFT PASS,^FAIL: chain $(SCAN_SHORT_CHAIN):)
	@echo "test-scan-shift: both bad inputs failed the scan shift simulation"

xprop: $(NETLIST)
	@$(call gate_inputs,$(NETLIST) $(GATE_MODELS))
	@mkdir -p $(GATES_BUILD)/xprop
	@$(call gate_simulation,xprop_tb,-GID_VALUE=$(shell printf %d $(ID_VALUE)) $(NETLIST),$(GATES_BUILD)/xprop,XPROP PASS)

test-xprop: $(NETLIST)
	@$(call gate_inputs,$(NETLIST) $(GATE_MODELS))
	@mkdir -p $(GATES_BUILD)/xprop_no_reset
	@tclsh tests/gates/break_netlist.tcl no-reset $(NETLIST) $(GATES_BUILD)/xprop_no_reset/$(DESIGN).v '$(XPROP_NO_RESET_FLOP)'
	@$(call expect_failure,xprop_tb,$(GATES_BUILD)/xprop_no_reset/$(DESIGN).v,$(GATES_BUILD)/xprop_no_reset,XPROP PASS,^out_valid .*FAIL)
	@echo "test-xprop: the netlist without that reset failed the reset simulation"
