# Damaged copies of a corner's timing model, shift constraints and the abstract, for the view checks' bad-input tests
# tclsh tests/cases/views_bad/damage.tcl VIEWS_DIR CORNER OUT_DIR
lassign $argv views_dir corner out_dir
file mkdir $out_dir

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {file text} {
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}

# Replaces the only match of a pattern, or stops.
proc damage {text pattern replacement what} {
  if {[regsub -all -- $pattern $text $replacement changed] != 1} {
    error "cannot damage $what: the pattern does not match exactly once"
  }
  return $changed
}

# Model: in_valid's setup against clk is 0.2 ns later in both tables.
set model [read_text $views_dir/liger_rfi.$corner.lib]
set start [string first {pin("in_valid")} $model]
set start [string first {timing_type : setup_rising;} $model $start]
foreach table {rise_constraint fall_constraint} {
  set start [string first "$table\(" $model $start]
  set first [string first {values(} $model $start]
  set last [string first {);} $model $first]
  if {$start < 0 || $first < 0 || $last < 0} {
    error "cannot find the $table table of in_valid's setup"
  }
  set values [string range $model $first $last]
  set shifted [subst -nobackslashes -novariables [regsub -all {(-?\d+\.?\d*(?:e-?\d+)?)(?=[,"])} $values {[format %.5f [expr {\1 + 0.2}]]}]]
  set model [string replace $model $first $last $shifted]
}
write_text $out_dir/liger_rfi.$corner.lib $model

# Abstract: clk 10 um inside the west edge, no Metal3 obstruction, a
# TopMetal2 obstruction, and VDD on Metal5
set lef [read_text $views_dir/liger_rfi.lef]
if {![regexp -indices -start [string first "PIN clk\n" $lef] {RECT\s+(\S+)\s+\S+\s+(\S+)} $lef -> left right]} {
  error "cannot damage pin clk"
}
foreach place [list $right $left] {
  set lef [string replace $lef {*}$place [expr {[string range $lef {*}$place] + 10}]]
}
set lef [damage $lef {(  OBS\n(?:[^\n]*\n)*?)    LAYER Metal3 ;\n[^\n]*\n} {\1} "the Metal3 obstruction"]
set lef [damage $lef {(\n  END\nEND liger_rfi)} "\n    LAYER TopMetal2 ;\n     RECT  100 100 200 200 ;\\1" "the TopMetal2 obstruction"]
set lef [damage $lef {(PIN VDD\n(?:[^\n]*\n)*?\s*LAYER) TopMetal1 ;} {\1 Metal5 ;} "pin VDD"]
write_text $out_dir/liger_rfi.lef $lef

# Shift constraints: a misspelt reset port among the drivers and a
# synchronizer instance that holds no registers, and in a second copy no
# hclk at all
set sdc [read_text $views_dir/liger_rfi.shift.$corner.sdc]
set unmatched [damage $sdc {(set_driving_cell [^\n]*get_ports \{clk hclk rst_n) hresetn\}} "\\1 hreset_n\}" "the clock and reset drivers"]
set unmatched [damage $unmatched {(crossing_registers clk) u_status_sync\]} {\1 u_status_synchronizer]} "the statistics crossing"]
write_text $out_dir/liger_rfi.shift.$corner.unmatched.sdc $unmatched
set unclocked [damage $sdc {create_clock -name hclk [^\n]*\n} {} "the hclk clock"]
write_text $out_dir/liger_rfi.shift.$corner.unclocked.sdc $unclocked
# Functional constraints as release 1.4 had them: no input delay on hresetn,
# and both resets under the delay bound with no hold check
set sdc [read_text $views_dir/liger_rfi.func.$corner.sdc]
set old_reset [damage $sdc {set_input_delay -clock hclk -max [^\n]*\[get_ports hresetn\]\n} {} "the late hresetn input delay"]
set old_reset [damage $old_reset {set_input_delay -clock hclk -min [^\n]*\[get_ports hresetn\]\n} {} "the early hresetn input delay"]
set old_reset [damage $old_reset {(set_max_delay 8.0 -ignore_clock_latency -from \[get_ports) rst_n\]} "\\1 {rst_n hresetn}\]" "the rst_n bound"]
set old_reset [damage $old_reset {(set_false_path -hold -from \[get_ports) rst_n\]} "\\1 {rst_n hresetn}\]" "the rst_n hold exception"]
write_text $out_dir/liger_rfi.func.$corner.old_reset.sdc $old_reset
puts "damaged views in $out_dir"
