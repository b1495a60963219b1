# Hand-off views of a routed layout: abstract, timing models, parasitics,
# constraints of both modes, netlist and GDS, with their checks

STA ?= sta
VIEWS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_COMMON := flow/settings.tcl flow/views_load.tcl flow/extraction.tcl

.PHONY: views check-views test-check-views

# hand_off_views NAME LAYOUT_DIR builds build/views/NAME from the routed
# database, DEF and GDS in LAYOUT_DIR.
define hand_off_views
views_$(1)_files := $$(addprefix build/views/$(1)/$(DESIGN).,lef v gds \
  $$(foreach corner,$(VIEWS_CORNERS),$$(corner).spef $$(corner).lib func.$$(corner).sdc shift.$$(corner).sdc))

.PHONY: views-$(1) check-views-$(1) check-abstract-$(1) test-check-views-$(1)
views-$(1): $$(views_$(1)_files)

build/views/$(1)/$(DESIGN).%.spef: $(2)/$(DESIGN).odb flow/views_parasitics.tcl $(VIEWS_COMMON)
	@mkdir -p $$(@D) build/views/logs/$(1)
	VIEWS_ODB=$(2)/$(DESIGN).odb VIEWS_OUT=$$(@D) VIEWS_CORNER=$$* $$(call layout,flow/views_parasitics.tcl) \
	  > build/views/logs/$(1)/parasitics.$$*.log 2>&1 || { tail -20 build/views/logs/$(1)/parasitics.$$*.log; exit 1; }

build/views/$(1)/$(DESIGN).func.%.sdc: build/views/$(1)/$(DESIGN).%.spef flow/views_sdc.tcl $(SDC_FILES) $(VIEWS_COMMON)
	@mkdir -p build/views/logs/$(1)
	VIEWS_ODB=$(2)/$(DESIGN).odb VIEWS_OUT=$$(@D) VIEWS_CORNER=$$* VIEWS_MODE=func $$(call layout,flow/views_sdc.tcl) \
	  > build/views/logs/$(1)/sdc.func.$$*.log 2>&1 || { tail -20 build/views/logs/$(1)/sdc.func.$$*.log; exit 1; }

build/views/$(1)/$(DESIGN).shift.%.sdc: build/views/$(1)/$(DESIGN).%.spef flow/views_sdc.tcl $(SDC_FILES) $(VIEWS_COMMON)
	@mkdir -p build/views/logs/$(1)
	VIEWS_ODB=$(2)/$(DESIGN).odb VIEWS_OUT=$$(@D) VIEWS_CORNER=$$* VIEWS_MODE=shift $$(call layout,flow/views_sdc.tcl) \
	  > build/views/logs/$(1)/sdc.shift.$$*.log 2>&1 || { tail -20 build/views/logs/$(1)/sdc.shift.$$*.log; exit 1; }

build/views/$(1)/$(DESIGN).%.lib: build/views/$(1)/$(DESIGN).func.%.sdc build/views/$(1)/$(DESIGN).%.spef flow/views_model.tcl $(VIEWS_COMMON)
	@mkdir -p build/views/logs/$(1)
	VIEWS_ODB=$(2)/$(DESIGN).odb VIEWS_OUT=$$(@D) VIEWS_CORNER=$$* $$(call layout,flow/views_model.tcl) \
	  > build/views/logs/$(1)/model.$$*.log 2>&1 || { tail -20 build/views/logs/$(1)/model.$$*.log; exit 1; }

build/views/$(1)/$(DESIGN).lef build/views/$(1)/$(DESIGN).v &: $(2)/$(DESIGN).odb flow/views_abstract.tcl $(VIEWS_COMMON)
	@mkdir -p build/views/$(1) build/views/logs/$(1)
	VIEWS_ODB=$(2)/$(DESIGN).odb VIEWS_OUT=build/views/$(1) $$(call layout,flow/views_abstract.tcl) \
	  > build/views/logs/$(1)/abstract.log 2>&1 || { tail -20 build/views/logs/$(1)/abstract.log; exit 1; }

build/views/$(1)/$(DESIGN).gds: $(2)/$(DESIGN).gds
	@mkdir -p $$(@D)
	cp $$< $$@.part
	mv $$@.part $$@

# Every hand-off file built, each corner's model against flat timing, the
# constraints of both modes against the netlist and its parasitics, and the
# abstract against the layout
check-views-$(1): views-$(1) $$(addprefix check-views-$(1)-,$(VIEWS_CORNERS)) check-abstract-$(1) \
    $$(foreach mode,func shift,$$(addprefix check-constraints-$(1)-$$(mode).,$(VIEWS_CORNERS)))

check-views-$(1)-%: build/views/$(1)/$(DESIGN).%.lib build/views/$(1)/$(DESIGN).v
	@mkdir -p build/views/checks/$(1)
	@status=0; \
	VIEWS_DIR=build/views/$(1) VIEWS_CORNER=$$* WORK_DIR=build/views/checks/$(1) $(STA) -no_init -exit scripts/check_views.tcl \
	  > build/views/checks/$(1)/model.$$*.log 2>&1 || status=1; \
	$(CHECK_LINES) build/views/checks/$(1)/model.$$*.log; \
	exit $$$$status

# check-constraints-NAME-MODE.CORNER
check-constraints-$(1)-%: build/views/$(1)/$(DESIGN).%.sdc build/views/$(1)/$(DESIGN).v
	@mkdir -p build/views/checks/$(1)
	@status=0; \
	VIEWS_DIR=build/views/$(1) VIEWS_MODE=$$(basename $$*) VIEWS_CORNER=$$(subst .,,$$(suffix $$*)) \
	  $(STA) -no_init -exit scripts/check_view_constraints.tcl > build/views/checks/$(1)/constraints.$$*.log 2>&1 || status=1; \
	$(CHECK_LINES) build/views/checks/$(1)/constraints.$$*.log; \
	exit $$$$status

check-abstract-$(1): build/views/$(1)/$(DESIGN).lef $(2)/$(DESIGN).def
	@mkdir -p build/views/checks/$(1)
	@status=0; \
	LAYOUT_DEF=$(2)/$(DESIGN).def ABSTRACT=build/views/$(1)/$(DESIGN).lef $(OPENROAD) -exit -no_init scripts/check_abstract.tcl \
	  > build/views/checks/$(1)/abstract.log 2>&1 || status=1; \
	$(CHECK_LINES) build/views/checks/$(1)/abstract.log; \
	exit $$$$status

# The checks must reject a damaged copy of the slow model, of the slow
# shift constraints and of the abstract, and a missing file.
test-check-views-$(1): build/views/$(1)/$(DESIGN).slow_1p08V_125C.lib build/views/$(1)/$(DESIGN).shift.slow_1p08V_125C.sdc \
    build/views/$(1)/$(DESIGN).v build/views/$(1)/$(DESIGN).lef $(2)/$(DESIGN).def
	tclsh tests/cases/views_bad/damage.tcl build/views/$(1) slow_1p08V_125C build/views/checks/$(1)/bad
	$$(call expect_failures,build/views/checks/$(1)/model_bad.log, \
	  MODEL=build/views/checks/$(1)/bad/$(DESIGN).slow_1p08V_125C.lib VIEWS_DIR=build/views/$(1) VIEWS_CORNER=slow_1p08V_125C \
	    WORK_DIR=build/views/checks/$(1)/bad $(STA) -no_init -exit scripts/check_views.tcl, \
	  'slow_1p08V_125C setup')
	$$(call expect_failures,build/views/checks/$(1)/model_missing.log, \
	  MODEL=build/views/checks/$(1)/missing.lib VIEWS_DIR=build/views/$(1) VIEWS_CORNER=slow_1p08V_125C \
	    WORK_DIR=build/views/checks/$(1)/bad $(STA) -no_init -exit scripts/check_views.tcl,)
	$$(call expect_failures,build/views/checks/$(1)/constraints_unmatched.log, \
	  SDC=build/views/checks/$(1)/bad/$(DESIGN).shift.slow_1p08V_125C.unmatched.sdc VIEWS_DIR=build/views/$(1) \
	    VIEWS_CORNER=slow_1p08V_125C VIEWS_MODE=shift $(STA) -no_init -exit scripts/check_view_constraints.tcl, \
	  'slow_1p08V_125C shift objects')
	$$(call expect_failures,build/views/checks/$(1)/constraints_unclocked.log, \
	  SDC=build/views/checks/$(1)/bad/$(DESIGN).shift.slow_1p08V_125C.unclocked.sdc VIEWS_DIR=build/views/$(1) \
	    VIEWS_CORNER=slow_1p08V_125C VIEWS_MODE=shift $(STA) -no_init -exit scripts/check_view_constraints.tcl, \
	  'slow_1p08V_125C shift objects' 'slow_1p08V_125C shift endpoints')
	$$(call expect_failures,build/views/checks/$(1)/constraints_missing.log, \
	  SDC=build/views/checks/$(1)/missing.sdc VIEWS_DIR=build/views/$(1) VIEWS_CORNER=slow_1p08V_125C VIEWS_MODE=shift \
	    $(STA) -no_init -exit scripts/check_view_constraints.tcl,)
	$$(call expect_failures,build/views/checks/$(1)/abstract_bad.log, \
	  LAYOUT_DEF=$(2)/$(DESIGN).def ABSTRACT=build/views/checks/$(1)/bad/$(DESIGN).lef \
	    $(OPENROAD) -exit -no_init scripts/check_abstract.tcl, \
	  'pins as placed' 'pins on edges' 'supply VDD' obstructions 'chip layer')
	$$(call expect_failures,build/views/checks/$(1)/abstract_missing.log, \
	  LAYOUT_DEF=$(2)/$(DESIGN).def ABSTRACT=build/views/checks/$(1)/missing.lef \
	    $(OPENROAD) -exit -no_init scripts/check_abstract.tcl,)
endef

$(eval $(call hand_off_views,base,$(BUILD)/final))
$(eval $(call hand_off_views,eco1,build/eco1/final))
$(eval $(call hand_off_views,eco2,build/eco2/final))

views: views-base views-eco1 views-eco2
check-views: check-views-base check-views-eco1 check-views-eco2
test-check-views: test-check-views-base
