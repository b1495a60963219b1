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
set_dont_use $dont_use_cells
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
