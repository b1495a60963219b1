# Parasitics of the routed liger_rfi at one corner, for hand-off
source flow/settings.tcl
source flow/views_load.tcl
set corner $::env(VIEWS_CORNER)
read_routed_layout

# The corner's parasitics as the flow's timing extracts them: the cuts at
# the technology LEF's resistance and the capacitance scaled by corner, in
# the SPEF's capacitance unit.
source flow/extraction.tcl
kit_cut_resistances
set capacitance_scale [dict get $capacitance_scales $corner]
extract_parasitics -ext_model_file $extraction_rules
set spef [view_file $corner.spef]
write_spef $spef.raw
scaled_spef $spef.raw $capacitance_scale $spef
file delete $spef.raw
puts "views: $spef, capacitance scale $capacitance_scale"
