# Hand-off views of a routed layout: abstract, timing models, parasitics,
# constraints of both modes, netlist and GDS, with their checks

STA ?= sta
VIEWS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_COMMON := flow/settings.tcl flow/views_load.tcl flow/extraction.tcl

.PHONY: views check-views test-check-views

# The scripts of the views' checks, with what they read besides the views
# (CHECK_COMMON, scripts/checks.mk)
VIEWS_CHECK_SCRIPTS := scripts/check_views.tcl scripts/check_view_constraints.tcl scripts/check_abstract.tcl $(CHECK_COMMON)

# The checks' recipes: check_views_model NAME CORNER, check_view_constraints
# NAME MODE CORNER, check_abstract NAME LAYOUT_DIR and test_check_views NAME
# LAYOUT_DIR
define check_views_model
	@mkdir -p build/views/checks/$(1)
	@status=0; \
	VIEWS_DIR=build/views/$(1) VIEWS_CORNER=$(2) WORK_DIR=build/views/checks/$(1) $(STA) -no_init -exit scripts/check_views.tcl \
	  > build/views/checks/$(1)/model.$(2).log 2>&1 || status=1; \
	$(CHECK_LINES) build/views/checks/$(1)/model.$(2).log; \
	exit $$status
endef

define check_view_constraints
	@mkdir -p build/views/checks/$(1)
	@status=0; \
	VIEWS_DIR=build/views/$(1) VIEWS_MODE=$(2) VIEWS_CORNER=$(3) \
	  $(STA) -no_init -exit scripts/check_view_constraints.tcl > build/views/checks/$(1)/constraints.$(2).$(3).log 2>&1 || status=1; \
	$(CHECK_LINES) build/views/checks/$(1)/constraints.$(2).$(3).log; \
	exit $$status
endef

define check_abstract
	@mkdir -p build/views/checks/$(1)
	@status=0; \
	LAYOUT_DEF=$(2)/$(DESIGN).def ABSTRACT=build/views/$(1)/$(DESIGN).lef $(OPENROAD) -exit -no_init scripts/check_abstract.tcl \
	  > build/views/checks/$(1)/abstract.log 2>&1 || status=1; \
	$(CHECK_LINES) build/views/checks/$(1)/abstract.log; \
	exit $$status
endef

define test_check_views
	tclsh tests/cases/views_bad/damage.tcl build/views/$(1) slow_1p08V_125C build/views/checks/$(1)/bad
	$(call expect_failures,build/views/checks/$(1)/model_bad.log, \
	  MODEL=build/views/checks/$(1)/bad/$(DESIGN).slow_1p08V_125C.lib VIEWS_DIR=build/views/$(1) VIEWS_CORNER=slow_1p08V_125C \
	    WORK_DIR=build/views/checks/$(1)/bad $(STA) -no_init -exit scripts/check_views.tcl, \
	  'slow_1p08V_125C setup')
	$(call expect_failures,build/views/checks/$(1)/model_missing.log, \
	  MODEL=build/views/checks/$(1)/missing.lib VIEWS_DIR=build/views/$(1) VIEWS_CORNER=slow_1p08V_125C \
	    WORK_DIR=build/views/checks/$(1)/bad $(STA) -no_init -exit scripts/check_views.tcl,)
	$(call expect_failures,build/views/checks/$(1)/constraints_unmatched.log, \
	  SDC=build/views/checks/$(1)/bad/$(DESIGN).shift.slow_1p08V_125C.unmatched.sdc VIEWS_DIR=build/views/$(1) \
	    VIEWS_CORNER=slow_1p08V_125C VIEWS_MODE=shift $(STA) -no_init -exit scripts/check_view_constraints.tcl, \
	  'slow_1p08V_125C shift objects')
	$(call expect_failures,build/views/checks/$(1)/constraints_unclocked.log, \
	  SDC=build/views/checks/$(1)/bad/$(DESIGN).shift.slow_1p08V_125C.unclocked.sdc VIEWS_DIR=build/views/$(1) \
	    VIEWS_CORNER=slow_1p08V_125C VIEWS_MODE=shift $(STA) -no_init -exit scripts/check_view_constraints.tcl, \
	  'slow_1p08V_125C shift objects' 'slow_1p08V_125C shift endpoints')
	$(call expect_failures,build/views/checks/$(1)/constraints_old_reset.log, \
	  SDC=build/views/checks/$(1)/bad/$(DESIGN).func.slow_1p08V_125C.old_reset.sdc VIEWS_DIR=build/views/$(1) \
	    VIEWS_CORNER=slow_1p08V_125C VIEWS_MODE=func $(STA) -no_init -exit scripts/check_view_constraints.tcl, \
	  'slow_1p08V_125C func hresetn release')
	$(call expect_failures,build/views/checks/$(1)/constraints_missing.log, \
	  SDC=build/views/checks/$(1)/missing.sdc VIEWS_DIR=build/views/$(1) VIEWS_CORNER=slow_1p08V_125C VIEWS_MODE=shift \
	    $(STA) -no_init -exit scripts/check_view_constraints.tcl,)
	$(call expect_failures,build/views/checks/$(1)/abstract_bad.log, \
	  LAYOUT_DEF=$(2)/$(DESIGN).def ABSTRACT=build/views/checks/$(1)/bad/$(DESIGN).lef \
	    $(OPENROAD) -exit -no_init scripts/check_abstract.tcl, \
	  'pins as placed' 'pins on edges' 'supply VDD' obstructions 'chip layer')
	$(call expect_failures,build/views/checks/$(1)/abstract_missing.log, \
	  LAYOUT_DEF=$(2)/$(DESIGN).def ABSTRACT=build/views/checks/$(1)/missing.lef \
	    $(OPENROAD) -exit -no_init scripts/check_abstract.tcl,)
endef

# views_corner_checks NAME CORNER: the model's check at CORNER and the
# constraints' check of both modes there, as check-views-NAME-CORNER and
# check-constraints-NAME-MODE.CORNER
define views_corner_checks
.PHONY: check-views-$(1)-$(2) check-constraints-$(1)-func.$(2) check-constraints-$(1)-shift.$(2)
$$(eval $$(call check,build/views/checks/$(1)/model.$(2), \
  $$(addprefix build/views/$(1)/$(DESIGN).,$(2).lib v $(2).spef func.$(2).sdc) scripts/check_views.tcl $(CHECK_COMMON), \
  $$$$(call check_views_model,$(1),$(2))))
check-views-$(1)-$(2): build/views/checks/$(1)/model.$(2).pass

$$(foreach mode,func shift,$$(eval $$(call check,build/views/checks/$(1)/constraints.$$(mode).$(2), \
  $$(addprefix build/views/$(1)/$(DESIGN).,$$(mode).$(2).sdc v $(2).spef) scripts/check_view_constraints.tcl $(CHECK_COMMON), \
  $$$$(call check_view_constraints,$(1),$$(mode),$(2)))))
check-constraints-$(1)-func.$(2): build/views/checks/$(1)/constraints.func.$(2).pass
check-constraints-$(1)-shift.$(2): build/views/checks/$(1)/constraints.shift.$(2).pass
endef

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
# abstract against the layout, each a check with a pass stamp in
# build/views/checks/$(1)
check-views-$(1): views-$(1) $$(addprefix check-views-$(1)-,$(VIEWS_CORNERS)) check-abstract-$(1) \
    $$(foreach mode,func shift,$$(addprefix check-constraints-$(1)-$$(mode).,$(VIEWS_CORNERS)))

$$(foreach corner,$(VIEWS_CORNERS),$$(eval $$(call views_corner_checks,$(1),$$(corner))))

$$(eval $$(call check,build/views/checks/$(1)/abstract, \
  build/views/$(1)/$(DESIGN).lef $(2)/$(DESIGN).def scripts/check_abstract.tcl $(CHECK_COMMON), \
  $$$$(call check_abstract,$(1),$(2))))
check-abstract-$(1): build/views/checks/$(1)/abstract.pass

# The checks must reject a damaged copy of the slow model, of the slow
# shift constraints and of the abstract, and a missing file.
$$(eval $$(call check,build/views/checks/$(1)/bad, \
  $$(addprefix build/views/$(1)/$(DESIGN).,slow_1p08V_125C.lib shift.slow_1p08V_125C.sdc func.slow_1p08V_125C.sdc slow_1p08V_125C.spef v lef) \
  $(2)/$(DESIGN).def tests/cases/views_bad/damage.tcl $(VIEWS_CHECK_SCRIPTS), \
  $$$$(call test_check_views,$(1),$(2))))
test-check-views-$(1): build/views/checks/$(1)/bad.pass
endef

$(eval $(call hand_off_views,base,$(BUILD)/final))
$(eval $(call hand_off_views,eco1,build/eco1/final))
$(eval $(call hand_off_views,eco2,build/eco2/final))

views: views-base views-eco1 views-eco2
check-views: check-views-base check-views-eco1 check-views-eco2
test-check-views: test-check-views-base
