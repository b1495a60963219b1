# Pins of liger_rfi on their planned edges
source flow/settings.tcl
source flow/load.tcl
open_stage macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc box_of {name} {
  global block dbu
  set box [[$block findInst $name] getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }
}
proc names_of {patterns} {
  lmap port [get_ports $patterns] { get_full_name $port }
}
set_routing_layers -signal $signal_layers

# Stream pins below the turned rams, above the middle row
set middle_top 0.0
foreach {name orientation} [dict get $macro_rows middle macros] {
  if {$name ne "gap"} {
    set middle_top [expr {max($middle_top, [lindex [box_of $name] 3])}]
  }
}
set west_top [expr {[lindex [box_of $west_pin_macro] 1] - $macro_halo}]
set east_top [expr {[lindex [box_of $east_pin_macro] 1] - $macro_halo}]
set band_bottom [expr {$middle_top + $macro_halo}]
set_io_pin_constraint -pin_names [names_of [dict get $pin_sides west]] -region left:$band_bottom-$west_top
set_io_pin_constraint -pin_names [names_of [dict get $pin_sides east]] -region right:$band_bottom-$east_top

# Bus, interrupt, scan and fabric clock in the north channel
lassign $north_pin_channel west_macro east_macro
set channel_left [lindex [box_of $west_macro] 2]
set channel_right [lindex [box_of $east_macro] 0]
set_io_pin_constraint -pin_names [names_of [dict get $pin_sides north]] -region top:$channel_left-$channel_right

# The south edge abuts the other instance.
# The north channel holds over a hundred pins: every track, on two layers
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 1 -min_distance_in_tracks -exclude bottom:* -corner_avoidance 20

save_stage pins
