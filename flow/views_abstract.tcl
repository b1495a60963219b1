# Abstract and netlist of the routed liger_rfi, for hand-off
source flow/settings.tcl
source flow/views_load.tcl
read_routed_layout

# Metal1 to Metal5 are blocked over the whole die, so that the chip's
# signal wires reach the pins from the edges. TopMetal1 holds only the
# supply straps, which are the supply pins, so its blockage is taken out
# and the chip's TopMetal2 straps can drop vias onto them anywhere.
write_abstract_lef -bloat_occupied_layers [view_file lef].full
set channel [open [view_file lef].full]
set text [read $channel]
close $channel
set start [string first "\n  OBS" $text]
set end [string first "\n  END" $text $start]
if {$start < 0 || $end < 0} {
  error "views: the abstract has no blockage section"
}
set blockages [string range $text $start $end]
set count [regsub {\n\s*LAYER TopMetal1 ;\n\s*RECT[^;]*;} $blockages "" blockages]
if {$count != 1} {
  error "views: the abstract has $count TopMetal1 blockages, not one"
}
set text "[string range $text 0 [expr {$start - 1}]]$blockages[string range $text [expr {$end + 1}] end]"
set channel [open [view_file lef] w]
puts -nonewline $channel $text
close $channel
file delete [view_file lef].full
write_verilog [view_file v]
