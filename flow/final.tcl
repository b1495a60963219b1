# Final views of liger_rfi: DEF and netlist for the GDS merge and sign-off
source flow/settings.tcl
source flow/load.tcl
open_stage eco 0

save_stage final

# Layout views that the GDS merge reads
set views [open [stage_dir final]/views.txt w]
puts $views "map $layer_map"
foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] {
  puts $views "lef $lef"
}
puts $views "gds $stdcell_gds"
foreach master $macro_masters {
  puts $views "gds $sram_dir/gds/$master.gds"
}
close $views
