# Hand-off constraints of one mode against the routed netlist and its parasitics, in OpenSTA
# VIEWS_DIR=build/views/base VIEWS_CORNER=slow_1p08V_125C VIEWS_MODE=shift \
#   sta -no_init -exit scripts/check_view_constraints.tcl
# SDC names another constraints file in place of the mode's own.
source flow/settings.tcl
source scripts/check_common.tcl

set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set sdc_file $views_dir/$design.$mode.$corner.sdc
if {[info exists ::env(SDC)]} {
  set sdc_file $::env(SDC)
}
foreach file [list $views_dir/$design.v $views_dir/$design.$corner.spef $sdc_file] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}

# The SRAMs have no fast view at -40 C, so their -55 C view stands in, as
# in the flow.
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
set macro_corner [string map [list $fast_corner $fast_macro_corner] $corner]
foreach master $macro_masters {
  read_liberty $sram_dir/lib/${master}_$macro_corner.lib
}
read_verilog $views_dir/$design.v
link_design $design
read_spef $views_dir/$design.$corner.spef

# OpenSTA only warns where an object query matches nothing (warning 349
# instance, 351 clock, 361 net, 363 pin, 366 port, 138 clock argument) or
# leaves a command with no objects (471 for -from, 473 for -to), and then
# drops the constraint. Its messages are caught, and any line that reading
# the file prints fails the check.
sta::redirect_string_begin
set read_failed [catch {read_sdc $sdc_file} read_error]
set messages [sta::redirect_string_end]
set messages [lsearch -all -inline -not [split [string trim $messages] \n] {}]
if {$read_failed} {
  verdict "$corner $mode objects" 0 "$sdc_file does not read: $read_error"
} else {
  verdict "$corner $mode objects" [expr {![llength $messages]}] \
    [expr {[llength $messages] ? "[llength $messages] messages from $sdc_file: [join [lrange $messages 0 9] {; }]" \
      : "every object query in $sdc_file matched"}]
}
foreach message $messages {
  puts "  $message"
}

# No endpoint is left unconstrained by intent in either mode. In shift,
# scan_en at 1 puts every flop on its scan input, and the flops' resets,
# held at 1, are constant and so are no endpoints.
set endpoints [sta::endpoint_count]
set unconstrained {}
foreach problem [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  lappend unconstrained {*}[lrange $problem 1 end]
}
set detail "[llength $unconstrained] of $endpoints endpoints unconstrained"
if {[llength $unconstrained]} {
  append detail ": [join [lrange $unconstrained 0 9] {, }]"
}
verdict "$corner $mode endpoints" [expr {$endpoints > 0 && ![llength $unconstrained]}] $detail

if {$failures} {
  puts "check_view_constraints: $failures failed"
  exit 1
}
puts "check_view_constraints: all passed"
