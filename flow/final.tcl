# Final views of liger_rfi: DEF and netlist for the GDS merge and sign-off
source flow/settings.tcl
source flow/load.tcl
open_stage eco 0

save_stage final

# Parasitics of the slow corner for the project's own clock check, as the
# flow's timing extracts them
source flow/extraction.tcl
kit_cut_resistances
extract_parasitics -ext_model_file $extraction_rules
write_spef [stage_dir final]/$design.raw.spef
scaled_spef [stage_dir final]/$design.raw.spef [dict get $capacitance_scales $slow_corner] [stage_dir final]/$design.spef
file delete [stage_dir final]/$design.raw.spef

# Layout views that the GDS merge reads
set views [open [stage_dir final]/views.txt w]
puts $views "tech $stream_technology"
puts $views "map $layer_map"
foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] {
  puts $views "lef $lef"
}
puts $views "gds $stdcell_gds"
foreach master $macro_masters {
  puts $views "gds $sram_dir/gds/$master.gds"
}
close $views
