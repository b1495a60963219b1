# Back end of the layout flow: scan chains, clock trees, routing, repair and the GDS

KLAYOUT ?= klayout

.PHONY: stitch cts route eco final gds

stitch: $(BUILD)/stitch/$(DESIGN).odb
cts: $(BUILD)/cts/$(DESIGN).odb
route: $(BUILD)/route/$(DESIGN).odb
eco: $(BUILD)/eco/$(DESIGN).odb
final: $(BUILD)/final/$(DESIGN).def
gds: $(BUILD)/final/$(DESIGN).gds

$(eval $(call layout_stage,stitch,$(BUILD)/spares/$(DESIGN).odb flow/split_groups.tcl))
$(eval $(call layout_stage,cts,$(BUILD)/stitch/$(DESIGN).odb flow/lower_nets.tcl))
$(eval $(call layout_stage,route,$(BUILD)/cts/$(DESIGN).odb flow/decap.tcl flow/lower_nets.tcl))
$(eval $(call layout_stage,eco,$(BUILD)/route/$(DESIGN).odb flow/decap.tcl flow/lower_nets.tcl flow/clock_trim.tcl))
$(eval $(call layout_stage,final,$(BUILD)/eco/$(DESIGN).odb))

# The final stage writes the DEF beside its database.
$(BUILD)/final/$(DESIGN).def $(BUILD)/final/$(DESIGN).v $(BUILD)/final/$(DESIGN).spef $(BUILD)/final/views.txt: $(BUILD)/final/$(DESIGN).odb ;

# GDS merge of the routed DEF with the kit's cell and SRAM layouts
$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/$(DESIGN).def flow/gds.py
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/gds.py -rd def_path=$< -rd views=$(BUILD)/final/views.txt \
	  -rd top=$(DESIGN) -rd out=$(@:.gds=.part.gds) > $(BUILD)/gds.log 2>&1 || { tail -20 $(BUILD)/gds.log; exit 1; }
	mv $(@:.gds=.part.gds) $@
	@grep '^gds:' $(BUILD)/gds.log
