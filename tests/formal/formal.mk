# Proofs on the revisions' RTL

.PHONY: prove-eco1-held test-prove-eco1-held

FORMAL_BUILD ?= build/formal
ECO1_BUILD ?= build/eco1

# The proof reads the kit's memory models and the clock gate cell for their
# ports only, and cuts them with the logic between the clocks.
FORMAL_MACROS := $(foreach macro,2P_512x32 2P_256x32 1P_512x32 1P_512x16 2P_512x16,RM_IHPSG13_$(macro)_c2_bm_bist)
FORMAL_CUT := $(FORMAL_MACROS) sg13g2_slgcp_1 config_sync status_sync ahb_regs
FORMAL_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
FORMAL_MODELS := $(foreach macro,$(FORMAL_MACROS),$(FORMAL_SRAM_MODELS)/$(macro).v) \
  $(FORMAL_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(FORMAL_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  tb/models/sg13g2_slgcp_1.v
ECO1_HELD_FILES := tests/formal/eco1_held.sby tests/formal/eco1_held_top.sv tests/formal/eco1_held_properties.sv

# formal_sources DESIGN_JSON RTL_FROM RTL_TO: the proof's source list, with the
# design's RTL folder RTL_FROM read from RTL_TO instead
formal_sources = \
  for model in $(FORMAL_MODELS); do test -f $$model || { echo "missing input: $$model"; exit 1; }; done; \
  { for module in $(FORMAL_CUT); do echo "--blackboxed-module $$module"; done; \
    python3 -c 'import json, os, sys; print("\n".join(os.path.abspath(name) for name in json.load(open(sys.argv[1]))["files"]))' $(1) \
      | sed 's|^$(abspath $(2))/|$(abspath $(3))/|'; \
    for model in $(abspath $(FORMAL_MODELS)); do echo $$model; done; }

# formal_proof RUN_DIR: runs the proof in RUN_DIR/proof; exits with the prover's status
formal_proof = \
  sby -f -d $(1)/proof tests/formal/eco1_held.sby > $(1)/proof.log 2>&1; \
  status=$$?; \
  grep -e 'summary:' -e 'DONE' $(1)/proof.log; \
  exit $$status

# What the proofs read besides the kit's models: the revision's RTL, listed
# in its design.json, and the proof's own files
ECO1_HELD_INPUTS := $(ECO1_BUILD)/design.json $(ECO1_HELD_FILES) $(filter-out $(PDK_ROOT)/%,$(FORMAL_MODELS))

# Every lemma and the claim must be proved; a failure, an induction that does
# not close or a time-out fails the target.
define prove_eco1_held
	@mkdir -p $(FORMAL_BUILD)/eco1_held
	@$(call formal_sources,$(ECO1_BUILD)/design.json,$(ECO1_BUILD)/src/rtl,$(ECO1_BUILD)/src/rtl) > $(FORMAL_BUILD)/eco1_held/sources.f
	@( $(call formal_proof,$(FORMAL_BUILD)/eco1_held) ) || { echo "prove-eco1-held: no proof ($(FORMAL_BUILD)/eco1_held/proof.log)"; exit 1; }
	@grep -q 'DONE (PASS, rc=0)' $(FORMAL_BUILD)/eco1_held/proof.log
	@echo "prove-eco1-held: proved by k-induction"
endef
$(eval $(call check,$(FORMAL_BUILD)/eco1_held,$(ECO1_HELD_INPUTS),$$(prove_eco1_held),$(ECO1_BUILD)/src/rtl))
prove-eco1-held: $(FORMAL_BUILD)/eco1_held.pass

# Bad input: the history's judge_active set out of reset, so the flagger judges
# the first frame before its flag state is ready. The prover must find the
# counterexample and name the claim.
ECO1_HELD_BAD := $(FORMAL_BUILD)/eco1_held_bad

define test_prove_eco1_held
	@rm -rf $(ECO1_HELD_BAD)
	@mkdir -p $(ECO1_HELD_BAD)
	@cp -r $(ECO1_BUILD)/src/rtl $(ECO1_HELD_BAD)/rtl
	@sed -i "0,/judge_active <= 1'b0;/s//judge_active <= 1'b1;/" $(ECO1_HELD_BAD)/rtl/history_banks.sv
	@grep -q "judge_active <= 1'b1;" $(ECO1_HELD_BAD)/rtl/history_banks.sv || { echo "test-prove-eco1-held: the mutation did not apply"; exit 1; }
	@$(call formal_sources,$(ECO1_BUILD)/design.json,$(ECO1_BUILD)/src/rtl,$(ECO1_HELD_BAD)/rtl) > $(ECO1_HELD_BAD)/sources.f
	@grep -q '$(abspath $(ECO1_HELD_BAD))/rtl/history_banks.sv' $(ECO1_HELD_BAD)/sources.f || { echo "test-prove-eco1-held: the bad RTL is not read"; exit 1; }
	@( $(call formal_proof,$(ECO1_HELD_BAD)) ); status=$$?; \
	  if [ $$status -ne 2 ]; then echo "test-prove-eco1-held: expected a counterexample, the prover ended with status $$status"; exit 1; fi
	@grep -e 'failed assertion .*\(judged_after_ready\|held_needs_no_ready\)' $(ECO1_HELD_BAD)/proof.log \
	  || { echo "test-prove-eco1-held: the counterexample is not on the claim"; exit 1; }
	@echo "test-prove-eco1-held: the bad RTL fails the proof"
endef
$(eval $(call check,$(ECO1_HELD_BAD),$(ECO1_HELD_INPUTS),$$(test_prove_eco1_held),$(ECO1_BUILD)/src/rtl))
test-prove-eco1-held: $(ECO1_HELD_BAD).pass
