# gatesyn script: liger_rfi at the slow corner
# gatesyn tools/synth.tcl OUT_DIR SOURCES..
source flow/settings.tcl
set out_dir [lindex $argv 0]
set sources [lrange $argv 1 end]
file mkdir $out_dir

set_thread_count $thread_count

# Libraries, the first sets the units
read_liberty $slow_cell_lib
foreach lib $slow_macro_libs {
  read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
set_dont_use $dont_use_cells
unset_dont_use $clock_gate_cell

# Registers stay as written, so the RTL check and the scan swap can follow them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -cells $clock_gate_cell

read_rtl -top $design {*}$sources
read_sdc -read_dir /opt/signoff $func_sdc

# gatesyn cuts case analysis at the pins of test_mode alone, so the reset
# bypass would carry hresetn's input delay on to every hclk flop and to the
# AHB-Lite outputs. The release reaches three flops in func, which the
# layout's repair and sign-off time, so synthesis leaves hresetn untimed.
set_false_path -from [get_ports hresetn]

# Stages and hints guide the equivalence check and leave the netlist as it is.
synthesize -effort high -stages $out_dir/stages
report_results
write_netlist $out_dir/$design.v
write_hints $out_dir/hints
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/timing.rpt

# Cell counts
set total 0
set buffers 0
set registers 0
set gates 0
set area 0.0
foreach cell [get_cells *] {
  incr total
  if {[get_property $cell is_buffer]} {
    incr buffers
  }
  if {[get_property $cell is_macro]} {
    continue
  }
  set area [expr {$area + [get_property $cell area]}]
}
set registers [llength [all_registers -edge_triggered -cells]]
foreach cell [get_cells *] {
  if {[string match sg13g2_slgcp_* [get_property $cell ref_name]]} {
    incr gates
  }
}
set summary [open $out_dir/summary.txt w]
foreach {name value} [list cells $total buffers $buffers cells_without_buffers [expr {$total - $buffers}] \
    registers $registers clock_gates $gates cell_area_um2 [format %.1f $area]] {
  puts "synthesis: $name $value"
  puts $summary "$name $value"
}
close $summary
