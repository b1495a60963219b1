# gatesyn script: a revision's change logic, for the layout's patch stage
# gatesyn tools/synth_change.tcl OUT_DIR TOP SDC SOURCES..
source flow/settings.tcl
set out_dir [lindex $argv 0]
set top [lindex $argv 1]
set sdc [lindex $argv 2]
set sources [lrange $argv 3 end]
file mkdir $out_dir

set_thread_count 4
read_liberty $slow_cell_lib
read_lef $tech_lef
read_lef $cell_lef
# For a metal-only change, every library cell but the spare kinds is kept
# out, so that each change cell has a spare to go on.
if {[info exists ::env(CHANGE_ON_SPARES)] && $::env(CHANGE_ON_SPARES)} {
  set channel [open $slow_cell_lib]
  set library_cells [lsort -unique [lmap {- cell} [regexp -all -inline {\n\s*cell\s*\(\s*"?(\w+)"?\s*\)} [read $channel]] { set cell }]]
  close $channel
  if {[llength $library_cells] < 20} {
    error "synth_change: $slow_cell_lib lists only [llength $library_cells] cells"
  }
  foreach kind $spare_logic_kinds {
    if {$kind ni $library_cells} {
      error "synth_change: spare kind $kind is not in $slow_cell_lib"
    }
  }
  set_dont_use [lmap cell $library_cells { if {$cell in $spare_logic_kinds} continue; set cell }]
} else {
  set_dont_use $dont_use_cells
}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top {*}$sources
read_sdc $sdc

synthesize -effort high
report_results
write_netlist $out_dir/$top.v
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 5 > $out_dir/timing.rpt
