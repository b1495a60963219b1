# Liger-RFI build

BUILD := build/flow
DESIGN := liger_rfi
RTL_SOURCES ?= rtl/liger_rfi_pkg.sv $(filter-out rtl/liger_rfi_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILES := $(wildcard flow/sdc/*.sdc)
FLOW_COMMON := flow/settings.tcl flow/load.tcl $(SDC_FILES)
LAYOUT_STAGES := floorplan macros pins scan grid place timing

include tools/flow.mk

.PHONY: synth floorplan place check-floorplan test-floorplan clean-flow FORCE

synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/grid/$(DESIGN).odb
place: $(BUILD)/timing/$(DESIGN).odb

# Content-based reruns: a stage's stamp holds the sums of its inputs and
# the command line, and is rewritten only when they change, so a touched
# but unchanged file starts nothing.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/synth.stamp: $(RTL_SOURCES) tools/synth.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(call synthesize,$(BUILD)/synth,$(RTL_SOURCES)))

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth.stamp
	@mkdir -p $(@D)
	$(call synthesize,$(@D),$(RTL_SOURCES)) > $(BUILD)/synth.log 2>&1 || { tail -20 $(BUILD)/synth.log; exit 1; }
	@grep '^synthesis:' $(BUILD)/synth.log

# Each layout stage reads the database of the one before it.
define layout_stage
$(BUILD)/$(1).stamp: $(2) flow/$(1).tcl $(FLOW_COMMON) FORCE
	$$(call stamp,$$(call layout,flow/$(1).tcl))

$(BUILD)/$(1)/$(DESIGN).odb: $(BUILD)/$(1).stamp
	@mkdir -p $$(@D)
	$$(call layout,flow/$(1).tcl) > $(BUILD)/$(1).log 2>&1 || { tail -20 $(BUILD)/$(1).log; exit 1; }
endef

$(eval $(call layout_stage,floorplan,$(BUILD)/synth/$(DESIGN).v))
$(eval $(call layout_stage,macros,$(BUILD)/floorplan/$(DESIGN).odb))
$(eval $(call layout_stage,pins,$(BUILD)/macros/$(DESIGN).odb))
$(eval $(call layout_stage,scan,$(BUILD)/pins/$(DESIGN).odb))
$(eval $(call layout_stage,grid,$(BUILD)/scan/$(DESIGN).odb))
$(eval $(call layout_stage,place,$(BUILD)/grid/$(DESIGN).odb))
$(eval $(call layout_stage,timing,$(BUILD)/place/$(DESIGN).odb))

# Floorplan and scan targets held against the placed design
check-floorplan: $(BUILD)/place/$(DESIGN).odb
	PLACED_DEF=$(BUILD)/place/$(DESIGN).def openroad -exit -no_init scripts/check_floorplan.tcl

# The checker must reject a floorplan that breaks its rules.
test-floorplan:
	@mkdir -p $(BUILD)
	@if PLACED_DEF=tests/cases/floorplan_bad/$(DESIGN).def SETTINGS=tests/cases/floorplan_bad/settings.tcl openroad -exit -no_init scripts/check_floorplan.tcl > $(BUILD)/floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; fi
	@grep -c '^FAIL' $(BUILD)/floorplan_bad.log | xargs echo "floorplan_bad: failures found:"

# Equivalence of the placed netlist with the RTL
.PHONY: eqcheck test-eqcheck
eqcheck: place
	$(call check_equivalence,$(BUILD)/timing/$(DESIGN).v,$(BUILD)/eqcheck/timing)

test-eqcheck: place
	$(call check_broken_netlist,$(BUILD)/timing/$(DESIGN).v,$(BUILD)/eqcheck/broken)

clean-flow:
	rm -rf $(BUILD)

# Checks that CI runs: the README's test command
SIGNOFF_CONFIG := signoff/liger_rfi.toml
UNIT_TESTS := unit-fft unit-median unit-south unit-ends unit-control

.PHONY: check model-test unit-tests $(UNIT_TESTS) signoff-function signoff-early

check: model-test unit-tests signoff-function check-floorplan test-floorplan signoff-early eqcheck test-eqcheck
	@echo "check: every step passed"

model-test:
	python3 model/test_model.py

unit-tests: $(UNIT_TESTS)

unit-fft:
	python3 tests/unit/fft/test_fft_sdf.py

unit-median:
	$(MAKE) -C tests/unit/median

unit-south:
	python3 tests/unit/south/run_tests.py

unit-ends:
	python3 tests/unit/ends/run_ends.py

unit-control:
	$(MAKE) -f tests/unit/control/Makefile

# The testbench on the RTL, its coverage and its mutants, by the sign-off command
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci-function

# Constraints of both modes on the placed design
signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/timing/$(DESIGN).def -j 8 --out build/signoff/ci-early

include flow/backend.mk
