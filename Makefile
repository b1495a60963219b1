# Liger-RFI build

BUILD := build/flow
DESIGN := liger_rfi
RTL_SOURCES ?= rtl/liger_rfi_pkg.sv $(filter-out rtl/liger_rfi_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILES := $(wildcard flow/sdc/*.sdc)
FLOW_COMMON := flow/settings.tcl flow/load.tcl flow/extraction.tcl flow/clock_trunk.tcl tools/layout_hooks.tcl $(SDC_FILES)
LAYOUT_STAGES := floorplan macros pins scan grid place timing spares

include tools/flow.mk

.PHONY: synth floorplan place check-floorplan test-floorplan clean-flow FORCE

synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/grid/$(DESIGN).odb
place: $(BUILD)/spares/$(DESIGN).odb

# Content-based reruns: a stage's stamp holds the sums of its inputs and
# the command line, and is rewritten only when they change, so a touched
# but unchanged file starts nothing. Each make writes the new stamp under a
# name of its own (the shell's process number) beside the old one and
# renames it over it, so two makes at once never share a file.
#
# A stamp's line is written +@$(call stamp,COMMAND LINE[,FOLDERS]). Make
# brings the stamp up to date as it expands the line, which is then empty,
# and the + has it read the stamp's time again even under make -n, so that
# make -n lists only the steps whose inputs' content changed. Under make -n
# an input that is not built yet leaves the stamp as it is. FOLDERS adds
# the sums of every file in them, listed when the stamp is written.
stamp_dry_run = $(findstring n,$(firstword -$(MAKEFLAGS)))
stamp_sums = sha256sum $(filter-out FORCE,$^)$(if $(2), $$(find $(2) -type f | LC_ALL=C sort))
define stamp_write
mkdir -p $(@D) && new=$@.$$$$.new \
  && { printf '%s\n' '$(subst ','\'',$(1))' && $(if $(2),ls -d $(2) > /dev/null &&) $(stamp_sums); } > $$new 2> /dev/null \
  && { if cmp -s $$new $@; then rm $$new; else mv -f $$new $@; fi; } \
  || { rm -f $$new; echo failed; }
endef
stamp = $(if $(shell $(stamp_write)),$(if $(stamp_dry_run),,echo "stamp: cannot read the inputs of $@"; $(stamp_sums) > /dev/null; exit 1))

# A project check runs once per build, and again only when the content of
# its inputs or its recipe changes. check NAME INPUTS RECIPE [FOLDERS]:
# NAME.stamp holds the recipe and the sums of INPUTS (and of the files in
# FOLDERS); the recipe runs when the stamp changes, and NAME.pass, a copy of
# the stamp, is written only when it passed, so a failed check leaves no
# pass stamp and runs again. RECIPE is given as $$(VARIABLE) or
# $$(call MACRO,...), and names its files without automatic variables.
define check
$(strip $(1)).stamp: $(2) FORCE
	+@$$(call stamp,$(strip $(3)),$(strip $(4)))
$(strip $(1)).pass: $(strip $(1)).stamp
	@rm -f $$@
	$(strip $(3))
	@cp $$< $$@.$$$$$$$$.new && mv -f $$@.$$$$$$$$.new $$@
endef

$(BUILD)/synth.stamp: $(RTL_SOURCES) tools/synth.tcl $(FLOW_COMMON) FORCE
	+@$(call stamp,$(call synthesize,$(BUILD)/synth,$(RTL_SOURCES)))

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth.stamp
	@mkdir -p $(@D)
	$(call synthesize,$(@D),$(RTL_SOURCES)) > $(BUILD)/synth.log 2>&1 || { tail -20 $(BUILD)/synth.log; exit 1; }
	@grep '^synthesis:' $(BUILD)/synth.log

# Each layout stage reads the database of the one before it.
define layout_stage
$(BUILD)/$(1).stamp: $(2) flow/$(1).tcl $(FLOW_COMMON) FORCE
	+@$$(call stamp,$$(call layout,flow/$(1).tcl))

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
$(eval $(call layout_stage,timing,$(BUILD)/place/$(DESIGN).odb flow/lower_nets.tcl))
$(eval $(call layout_stage,spares,$(BUILD)/timing/$(DESIGN).odb))

# The floorplan and placement stages write the DEF beside the database.
$(BUILD)/floorplan/$(DESIGN).def: $(BUILD)/floorplan/$(DESIGN).odb ;
$(BUILD)/place/$(DESIGN).def: $(BUILD)/place/$(DESIGN).odb ;

# Floorplan and scan targets held against the placed design
define check_floorplan
	PLACED_DEF=$(BUILD)/place/$(DESIGN).def openroad -exit -no_init scripts/check_floorplan.tcl
endef
$(eval $(call check,$(BUILD)/checks/floorplan, \
  $(BUILD)/place/$(DESIGN).def scripts/check_floorplan.tcl scripts/check_common.tcl flow/settings.tcl signoff/pending,$$(check_floorplan)))
check-floorplan: $(BUILD)/checks/floorplan.pass

# The checker must reject a floorplan that breaks its rules.
define test_floorplan
	@mkdir -p $(BUILD)
	@if PLACED_DEF=tests/cases/floorplan_bad/$(DESIGN).def PENDING=/dev/null SETTINGS=tests/cases/floorplan_bad/settings.tcl openroad -exit -no_init scripts/check_floorplan.tcl > $(BUILD)/floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; fi
	@grep -c '^FAIL' $(BUILD)/floorplan_bad.log | xargs echo "floorplan_bad: failures found:"
endef
$(eval $(call check,$(BUILD)/checks/floorplan_bad, \
  $(addprefix tests/cases/floorplan_bad/,$(DESIGN).def settings.tcl) scripts/check_floorplan.tcl scripts/check_common.tcl flow/settings.tcl, \
  $$(test_floorplan)))
test-floorplan: $(BUILD)/checks/floorplan_bad.pass

# Equivalence of the final routed netlist with the RTL, which reads the
# synthesis hints. The checker empties its work folder, so the stamps lie
# beside it.
.PHONY: equivalence test-equivalence
EQUIVALENCE_INPUTS := $(BUILD)/final/$(DESIGN).v $(BUILD)/synth/$(DESIGN).v design.json $(RTL_SOURCES) flow/settings.tcl tools/eqcheck.sh

$(eval $(call check,$(BUILD)/equivalence/final,$(EQUIVALENCE_INPUTS), \
  $$(call check_equivalence,$(BUILD)/final/$(DESIGN).v,$(BUILD)/equivalence/final),$(BUILD)/synth/hints))
equivalence: $(BUILD)/equivalence/final.pass

$(eval $(call check,$(BUILD)/equivalence/broken,$(EQUIVALENCE_INPUTS), \
  $$(call check_broken_netlist,$(BUILD)/final/$(DESIGN).v,$(BUILD)/equivalence/broken),$(BUILD)/synth/hints))
test-equivalence: $(BUILD)/equivalence/broken.pass

clean-flow:
	rm -rf $(BUILD)

# Checks that CI runs: the README's test command
SIGNOFF_CONFIG := signoff/liger_rfi.toml
UNIT_TESTS := unit-fft unit-median unit-delay unit-south unit-ends unit-control unit-probe

.PHONY: check check-rtl check-routed model-test unit-tests $(UNIT_TESTS) test-unit-delay test-unit-median test-unit-probe signoff-function signoff-early signoff-layout check-power-sources signoff-checks signoff release

LAYOUT_CHECKS := check-layout test-check-layout check-clocks test-check-clocks
GATE_TESTS := scan-shift test-scan-shift xprop test-xprop

# The RTL's checks and the layout run side by side, each step at its pinned
# thread count: the flow's stages at 8, the sign-off runs on the RTL at 6.
check:
	$(MAKE) -j 4 check-rtl check-routed
	@echo "check: every step passed"

check-rtl: model-test unit-tests test-unit-delay test-unit-median test-unit-probe signoff-function revision-benches

check-routed: check-floorplan test-floorplan signoff-early gds signoff-layout check-power-sources \
    $(LAYOUT_CHECKS) $(GATE_TESTS) equivalence test-equivalence check-views-base test-check-views

model-test:
	python3 model/test_model.py

unit-tests: $(UNIT_TESTS)

unit-fft:
	python3 tests/unit/fft/test_fft_sdf.py

unit-median:
	$(MAKE) -C tests/unit/median

unit-delay:
	$(MAKE) -C tests/unit/delay

# The delay line's test must fail on each broken copy of the module.
test-unit-delay:
	$(MAKE) -C tests/unit/delay bad

# The median's test must fail on a network with one comparator bit stuck.
test-unit-median:
	$(MAKE) -C tests/unit/median bad

unit-south:
	python3 tests/unit/south/run_tests.py

unit-ends:
	python3 tests/unit/ends/run_ends.py

unit-control:
	$(MAKE) -f tests/unit/control/Makefile

unit-probe:
	$(MAKE) -C tests/unit/probe

# The probe test must fail where a result is accepted on its bin alone.
test-unit-probe:
	$(MAKE) -C tests/unit/probe bad

# The testbench on the RTL, its coverage and its mutants, by the sign-off command
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci-function

# Constraints of both modes on the placed design
signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/spares/$(DESIGN).def -j 8 --out build/signoff/ci-early

# The routed layout: constraints, timing in every mode and corner, routing,
# supplies, macros, netlist structure and crossings. A miss fails unless
# signoff/pending lists it. The decks, power and drop run in make signoff.
SIGNOFF_LAYOUT := lock,placement,macros,grid,routing,antenna,structure,crossings,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions
signoff-layout: gds
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_LAYOUT) -j 8 --out build/signoff/ci-layout

# The supply feed points follow the routed grid.
define check_power_sources
	python3 scripts/gen_power_sources.py $(BUILD)/final/$(DESIGN).def $(BUILD)/final/power.toml
	@cmp -s signoff/liger_rfi.power.toml $(BUILD)/final/power.toml || { \
	  echo "signoff/liger_rfi.power.toml differs from the routed grid; regenerate it"; exit 1; }
endef
$(eval $(call check,$(BUILD)/checks/power_sources, \
  $(BUILD)/final/$(DESIGN).def scripts/gen_power_sources.py signoff/liger_rfi.power.toml,$$(check_power_sources)))
check-power-sources: $(BUILD)/checks/power_sources.pass

# Every result from a clean checkout to GDS, the base and both revisions,
# the project's own layout, gate-level and view checks, and the whole
# sign-off run of each, one at a time. A release runs them with --release.
# Each check writes a pass stamp and runs again only when the content of
# its inputs changes, so a release after make signoff on the same build
# runs the three sign-off runs alone.
signoff-checks: gds check-power-sources $(LAYOUT_CHECKS) $(GATE_TESTS) equivalence revisions-checked check-views prove-eco1-held test-prove-eco1-held

signoff: signoff-checks
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j 8 --out build/signoff/liger_rfi
	$(MAKE) revisions-signoff SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)"

release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

include flow/backend.mk
include tests/gates/gates.mk
include flow/revision.mk
include tests/formal/formal.mk
include scripts/checks.mk
include flow/views.mk
include flow/drc.mk
