# The revisions: each is the base's sources with its patch, resynthesized
# for the equivalence proof, and a scripted change on the routed base.

REVISIONS := eco1 eco2
REVISION_START := $(BUILD)/final/$(DESIGN).odb
REVISION_SOURCES := design.json $(shell find rtl tb model doc tests/cases -type f 2> /dev/null | sort)
REVISION_SCRIPTS := flow/revision.tcl flow/split_groups.tcl flow/route_held.tcl scripts/held_def.py $(FLOW_COMMON)

.PHONY: revisions revision-benches revisions-checked revisions-signoff $(REVISIONS)
.PHONY: $(foreach suffix,sources gds bench checked signoff,$(addsuffix -$(suffix),$(REVISIONS)))

revisions: $(addsuffix -gds,$(REVISIONS))
revision-benches: $(addsuffix -bench,$(REVISIONS))
revisions-checked: $(addsuffix -checked,$(REVISIONS))

# One whole sign-off run at a time
revisions-signoff:
	for name in $(REVISIONS); do $(MAKE) $$name-signoff || exit 1; done

# The stitch stage writes the chain order beside its database.
$(BUILD)/stitch/chains.txt: $(BUILD)/stitch/$(DESIGN).odb ;

# revision NAME CHANGE_TOP ID_VALUE KIND: KIND metal puts the change on the
# base's spare cells and the lower metals (flow/revision_metal.tcl), all
# adds cells on every layer (flow/revision_patch.tcl).
revision_script = $(if $(filter metal,$(1)),flow/revision_metal.tcl,flow/revision_patch.tcl)
revision_cells = $(if $(filter metal,$(1)),CHANGE_ON_SPARES=1,CHANGE_ON_SPARES=0)

define revision
$(1)-sources: build/$(1)/design.json
$(1): build/$(1)/final/$(DESIGN).def
$(1)-gds: build/$(1)/final/$(DESIGN).gds

# The testbench's runs on the revision's RTL, as CI runs them
$(1)-bench: build/$(1)/design.json
	signoff run signoff/liger_rfi_$(1).toml --only lock,design,bench -j 4 --out build/signoff/ci-$(1)-bench

# The project's own checks of the revision's routed layout: equivalence with
# its RTL, scan shift through its chains and reset from X, each with a pass
# stamp. The equivalence reads the revision's RTL and synthesis hints; its
# checker empties its work folder, so the stamp lies beside it.
$$(eval $$(call check,build/$(1)/equivalence,build/$(1)/final/$(DESIGN).v build/$(1)/synth/$(DESIGN).v build/$(1)/design.json \
  $(if $(filter metal,$(4)),build/$(1)/final/registers.txt) flow/settings.tcl tools/eqcheck.sh, \
  $$$$(call check_revision_equivalence,build/$(1)/design.json,build/$(1)/final/$(DESIGN).v,build/$(1)/synth/hints,build/$(1)/equivalence,$(if $(filter metal,$(4)),build/$(1)/final/registers.txt)), \
  build/$(1)/synth/hints build/$(1)/src/rtl))
$(if $(filter build/$(1)/gates,$(GATES_BUILD)),,$$(eval $$(call gate_checks,build/$(1)/final/$(DESIGN).v,build/$(1)/final/chains.txt,build/$(1)/gates,$(3))))

$(1)-checked: build/$(1)/final/$(DESIGN).gds build/$(1)/equivalence.pass build/$(1)/gates/scan_shift.pass build/$(1)/gates/xprop.pass

$(1)-signoff: $(1)-checked
	signoff run signoff/liger_rfi_$(1).toml $(SIGNOFF_FLAGS) -j 8 --out build/signoff/liger_rfi_$(1)

build/$(1)/sources.stamp: eco/$(1)/change.patch scripts/revision_source.py $(REVISION_SOURCES) FORCE
	+@$$(call stamp,revision_source $(1))

build/$(1)/design.json: build/$(1)/sources.stamp
	python3 scripts/revision_source.py $(1)

# The revision's RTL, synthesized as the base is, for the equivalence proof
build/$(1)/synth.stamp: build/$(1)/sources.stamp tools/synth.tcl $(FLOW_COMMON) FORCE
	+@$$(call stamp,$$(call synthesize,build/$(1)/synth,revision sources))

build/$(1)/synth/$(DESIGN).v: build/$(1)/synth.stamp build/$(1)/design.json
	@mkdir -p $$(@D)
	$$(call synthesize,$$(@D),$$$$(python3 -c 'import json; print(" ".join(json.load(open("build/$(1)/design.json"))["files"]))')) \
	  > build/$(1)/synth.log 2>&1 || { tail -20 build/$(1)/synth.log; exit 1; }
	@grep '^synthesis:' build/$(1)/synth.log

# The change logic alone
build/$(1)/change.stamp: eco/$(1)/change.v eco/$(1)/change.sdc tools/synth_change.tcl flow/settings.tcl FORCE
	+@$$(call stamp,$(call revision_cells,$(4)) $$(call synthesize_change,build/$(1)/change,$(2),eco/$(1)/change.sdc,eco/$(1)/change.v))

build/$(1)/change/$(2).v: build/$(1)/change.stamp
	@mkdir -p $$(@D)
	$(call revision_cells,$(4)) $$(call synthesize_change,$$(@D),$(2),eco/$(1)/change.sdc,eco/$(1)/change.v) > build/$(1)/change.log 2>&1 \
	  || { tail -20 build/$(1)/change.log; exit 1; }

# The change on the routed base, placed and routed
build/$(1)/final.stamp: $(REVISION_START) $(BUILD)/stitch/chains.txt build/$(1)/change/$(2).v eco/$(1)/layout.tcl \
    $(call revision_script,$(4)) $(REVISION_SCRIPTS) FORCE
	+@$$(call stamp,$$(call layout,$(call revision_script,$(4))))

build/$(1)/final/$(DESIGN).odb: build/$(1)/final.stamp
	@mkdir -p $$(@D)
	REVISION=$(1) REVISION_BUILD=build/$(1) REVISION_CHANGE=build/$(1)/change/$(2).v REVISION_START=$(REVISION_START) REVISION_CHAINS=$(BUILD)/stitch/chains.txt \
	  $$(call layout,$(call revision_script,$(4))) > build/$(1)/final.log 2>&1 || { tail -20 build/$(1)/final.log; exit 1; }
	@grep '^patch:\|^repair:\|^spares used:\|^hold round\|^router violations\|^electrical violations' build/$(1)/final.log

build/$(1)/final/$(DESIGN).def build/$(1)/final/$(DESIGN).v build/$(1)/final/chains.txt build/$(1)/final/registers.txt: build/$(1)/final/$(DESIGN).odb ;

build/$(1)/final/$(DESIGN).gds: build/$(1)/final/$(DESIGN).def flow/gds.py $(BUILD)/final/views.txt
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/gds.py -rd def_path=$$< -rd views=$(BUILD)/final/views.txt \
	  -rd top=$(DESIGN) -rd out=$$(@:.gds=.part.gds) > build/$(1)/gds.log 2>&1 || { tail -20 build/$(1)/gds.log; exit 1; }
	mv $$(@:.gds=.part.gds) $$@
	@grep '^gds:' build/$(1)/gds.log
endef

$(eval $(call revision,eco1,liger_rfi_eco1_change,0x4C524602,metal))
$(eval $(call revision,eco2,liger_rfi_eco2_change,0x4C524603,metal))
