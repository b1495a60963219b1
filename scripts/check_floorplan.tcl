# Floorplan and scan targets of a placed liger_rfi, read in OpenROAD
# PLACED_DEF=build/flow/place/liger_rfi.def openroad -exit -no_init scripts/check_floorplan.tcl
# SETTINGS may name a file of changed settings, read after the flow's own.
source flow/settings.tcl
if {[info exists ::env(SETTINGS)]} {
  source $::env(SETTINGS)
}

# The specification's numbers
set utilization_goal 58.0
set utilization_tolerance 1.0
set outline_ratio 1.5
set ratio_tolerance 0.005
set least_halo 20.0
set highest_signal_layer Metal5
set chip_layer TopMetal2

set check_name check_floorplan
source scripts/check_common.tcl
read_layout $::env(PLACED_DEF)

# Outline and core
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set ratio [expr {$die_width / $die_height}]
verdict outline [expr {abs($ratio - $outline_ratio) <= $ratio_tolerance * $outline_ratio}] \
  [format "%.2f x %.2f um, %.4f against %.1f" $die_width $die_height $ratio $outline_ratio]
set core_left 1e30
set core_right -1e30
foreach row [$block getRows] {
  set core_left [expr {min($core_left, [microns [[$row getBBox] xMin]])}]
  set core_right [expr {max($core_right, [microns [[$row getBBox] xMax]])}]
}
set core_bottom [expr {[microns [$die yMin]] + $core_margin_y}]
set core_top [expr {[microns [$die yMax]] - $core_margin_y}]
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]

# Utilization of the floorplan's cells, with scan flops, and macros
set cell_area 0.0
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[string match sg13g2_*df* [$master getName]]} {
    incr flops
    if {[string match sg13g2_sdf* [$master getName]]} {
      incr scan_flops
    }
  }
}
set utilization [expr {100 * $cell_area / $core_area}]
verdict utilization [expr {abs($utilization - $utilization_goal) <= $utilization_tolerance}] \
  [format "%.2f%% of a %.0f um2 core against %.0f%%" $utilization $core_area $utilization_goal]

# Macros: planned row, order, orientation, pin side and halo
set side_of_orientation {R0 south MX north R90 east R270 west}
set row_of {}
dict for {row plan} $macro_rows {
  foreach {name orientation} [dict get $plan macros] {
    if {$name ne "gap"} {
      dict set row_of $name [list $row $orientation]
    }
  }
}
proc pin_side {inst} {
  set box [$inst getBBox]
  set counts {south 0 north 0 west 0 east 0}
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] ne "SIGNAL"} continue
    set shape [$pin getBBox]
    foreach {side near} [list south [expr {[$shape yMin] - [$box yMin]}] north [expr {[$box yMax] - [$shape yMax]}] \
        west [expr {[$shape xMin] - [$box xMin]}] east [expr {[$box xMax] - [$shape xMax]}]] {
      if {$near == 0} {
        dict incr counts $side
      }
    }
  }
  lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set row_edges {}
set placed {}
foreach inst $macros {
  set name [$inst getName]
  if {![dict exists $row_of $name]} {
    verdict "macro $name" 0 "has no planned row"
    continue
  }
  lassign [dict get $row_of $name] row orientation
  set box [$inst getBBox]
  set problems {}
  if {[$inst getOrient] ne $orientation} {
    lappend problems "orientation [$inst getOrient], planned $orientation"
  }
  set side [pin_side $inst]
  if {$side ne [dict get $side_of_orientation $orientation]} {
    lappend problems "pins face $side"
  }
  switch $row {
    top {
      if {abs([microns [$box yMax]] - $core_top) > 0.01} {
        lappend problems "not at the north edge"
      }
    }
    bottom {
      if {abs([microns [$box yMin]] - $core_bottom) > 0.01} {
        lappend problems "not at the south edge"
      }
    }
    middle {
      dict lappend row_edges middle [microns [$box yMin]]
    }
  }
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend problems "no halo"
  } else {
    foreach value [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] {
      if {[microns $value] < $least_halo} {
        lappend problems "halo [microns $value] um"
        break
      }
    }
  }
  set reach [expr {round($least_halo * $dbu)}]
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$near xMin] < [$box xMax] + $reach && [$near xMax] > [$box xMin] - $reach
        && [$near yMin] < [$box yMax] + $reach && [$near yMax] > [$box yMin] - $reach} {
      lappend problems "[$other getName] inside its halo"
    }
  }
  dict set placed $name [list $row [$box xMin] [$box yMin] [$box yMax]]
  verdict "macro $name" [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join $problems ", "] : "$row row, $orientation, pins $side"}]
}
foreach name [dict keys $row_of] {
  if {![dict exists $placed $name]} {
    verdict "macro $name" 0 "is not in the layout"
  }
}

# Rows keep their planned order, the middle row lies level between the others.
dict for {row plan} $macro_rows {
  set present {}
  foreach {name orientation} [dict get $plan macros] {
    if {[dict exists $placed $name]} {
      lappend present $name
    }
  }
  set order [lsort -command {apply {{a b} { upvar placed placed; expr {[lindex [dict get $placed $a] 1] - [lindex [dict get $placed $b] 1]} }}} $present]
  verdict "row $row order" [expr {$order eq $present}] [join $order " "]
}
if {[dict exists $row_edges middle]} {
  set levels [lsort -unique -real [dict get $row_edges middle]]
  verdict "row middle level" [expr {[llength $levels] == 1 && [lindex $levels 0] > $core_bottom && [lindex $levels 0] < $core_top}] \
    "bottom edges at [join $levels {, }] um"
}

# Signal pins on their planned edges, none on the south edge
proc edge_of {box} {
  global die
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}
set misplaced {}
set checked 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  set planned ""
  dict for {side patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set planned $side
      }
    }
  }
  set box [$term getBBox]
  set edge [edge_of $box]
  incr checked
  if {$edge ne $planned || $edge eq "south"} {
    lappend misplaced "$name on $edge (planned [expr {$planned eq {} ? {none} : $planned}])"
  }
}
verdict pins [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] "; "] : "$checked signal pins on their planned edges"}]

# Layers: settings stay at Metal5 for signals, and nothing lies on TopMetal2
set highest [[$tech findLayer $highest_signal_layer] getRoutingLevel]
set asked {}
foreach layer [concat [split $signal_layers -] $pin_layer_horizontal $pin_layer_vertical] {
  if {[[$tech findLayer $layer] getRoutingLevel] > $highest} {
    lappend asked $layer
  }
}
verdict "signal layers" [expr {![llength $asked]}] \
  [expr {[llength $asked] ? "settings name [join $asked {, }]" : "$signal_layers, pins on $pin_layer_horizontal and $pin_layer_vertical"}]
set on_chip_layer 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq $chip_layer} {
        incr on_chip_layer
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[[$shape getTechLayer] getName] eq $chip_layer} {
        incr on_chip_layer
      }
    }
  }
}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getName] eq $chip_layer} {
        incr on_chip_layer
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq $chip_layer} {
    incr on_chip_layer
  }
}
verdict "chip layer" [expr {$on_chip_layer == 0}] "$on_chip_layer shapes on $chip_layer"

# Every flop is a scan flop
verdict scan [expr {$flops > 0 && $scan_flops == $flops}] "$scan_flops scan flops of $flops flops"

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed, $opens open as pending"
