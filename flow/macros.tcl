# Macro rows of liger_rfi, from the core size and the macros' own sizes
source flow/settings.tcl
source flow/load.tcl
open_stage floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_right - $core_left}]

# Every macro of the netlist has a row
set planned {}
dict for {row plan} $macro_rows {
  foreach {name orientation} [dict get $plan macros] {
    if {$name ne "gap"} {
      lappend planned $name
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getName] ni $planned} {
    error "macro [$inst getName] has no planned row"
  }
}

# Row heights, counted at the macros that stand at the row's height
proc macro_row_height {row} {
  global macro_rows
  set height 0.0
  foreach {name orientation} [dict get $macro_rows $row macros] {
    if {$name eq "gap" || $orientation ni {R0 MX}} continue
    set height [expr {max($height, [lindex [footprint $name $orientation] 1])}]
  }
  return $height
}

# Band heights follow the cell area on each side of the middle row. The
# turned rams reach into the north band, so their extra height counts there.
set south_area 0.0
set all_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set all_area [expr {$all_area + $area}]
  set unit [lindex [split [$inst getName] .] 0]
  if {$unit in $south_band_units} {
    set south_area [expr {$south_area + $area}]
  }
}
set south_share [expr {$south_area / $all_area}]
set intrusion 0.0
foreach {name orientation} [dict get $macro_rows top macros] {
  if {$orientation in {R90 R270}} {
    lassign [footprint $name $orientation] width height
    set intrusion [expr {$intrusion + $width * ($height - [macro_row_height top])}]
  }
}
set bands [expr {$core_top - $core_bottom - [macro_row_height top] - [macro_row_height middle] - [macro_row_height bottom]}]
set south_band [expr {$south_share * ($bands - $intrusion / $core_width)}]
puts [format "south band share %.3f, band height %.1f um, south band %.1f um" $south_share $bands $south_band]

# Horizontal places of one row: flush (both ends at the core edges, the gap
# takes the rest), centre (fixed channels and bus gap, centred) or spread
# (both ends at the core edges, equal channels).
proc row_places {row} {
  global macro_rows macro_channel bus_gap core_left core_right core_width
  set rule [dict get $macro_rows $row rule]
  set items [dict get $macro_rows $row macros]
  set widths {}
  set total 0.0
  foreach {name orientation} $items {
    if {$name eq "gap"} {
      lappend widths gap
      continue
    }
    set width [lindex [footprint $name $orientation] 0]
    lappend widths $width
    set total [expr {$total + $width}]
  }
  set count [llength [lsearch -all -not $widths gap]]
  set channels [expr {$count - 1}]
  switch $rule {
    flush {
      set channel $macro_channel
      set gap [expr {$core_width - $total - ($channels - 1) * $channel}]
      set x $core_left
    }
    centre {
      set channel $macro_channel
      set gap $bus_gap
      set x [expr {$core_left + ($core_width - $total - ($channels - 1) * $channel - $gap) / 2}]
    }
    spread {
      set channel [expr {($core_width - $total) / $channels}]
      set gap $channel
      set x $core_left
    }
  }
  if {min($channel, $gap) < 0} {
    error "row $row does not fit in the core ([format %.1f $total] um of macros in [format %.1f $core_width] um)"
  }
  set places {}
  set first 1
  foreach {name orientation} $items width $widths {
    if {$name eq "gap"} {
      set x [expr {$x + $gap}]
      set first 1
      continue
    }
    if {!$first} {
      set x [expr {$x + $channel}]
    }
    lappend places $name $orientation $x $width
    set x [expr {$x + $width}]
    set first 0
  }
  return $places
}

# Place on the manufacturing grid, flush to the row's edge
proc snap {value} {
  expr {0.005 * round($value / 0.005)}
}
set middle_bottom [expr {$core_bottom + [macro_row_height bottom] + $south_band}]
foreach row {top middle bottom} {
  foreach {name orientation x width} [row_places $row] {
    set height [lindex [footprint $name $orientation] 1]
    switch $row {
      top {set y [expr {$core_top - $height}]}
      middle {set y $middle_bottom}
      bottom {set y $core_bottom}
    }
    place_macro -macro_name $name -location [list [snap $x] [snap $y]] -orientation $orientation -exact
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
    puts [format "%-32s %-5s %8.2f %8.2f" $name $orientation $x $y]
  }
}

# No rows under the macros and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage macros
