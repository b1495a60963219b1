# Outline, pins, macros and layers of a routed liger_rfi, read in OpenROAD
# LAYOUT_DEF=build/flow/route/liger_rfi.def FLOORPLAN_DEF=build/flow/floorplan/liger_rfi.def \
#   openroad -exit -no_init scripts/check_layout.tcl
source flow/settings.tcl

# The specification's numbers
set utilization_goal 58.0
set utilization_tolerance 1.0
set outline_ratio 1.5
set ratio_tolerance 0.005
set highest_signal_layer Metal5
set supply_layers {Metal1 Metal5 TopMetal1}

# Port edges of the interface, south bare
set port_edges {
  west {clk rst_n in_valid in_i in_q}
  east {out_valid out_i out_q}
  north {hclk hresetn hsel haddr htrans hwrite hsize hwdata hready hrdata hreadyout hresp irq
    scan_en test_mode scan_in scan_out}
}

# A macro faces logic when standard cells cover some of a strip in front
# of its pin edge, beyond the halo, along the span of its pins. The first
# routed layout has 18 to 71% there, and a pin edge that faces the die
# edge or a neighbouring macro has none.
set front_depth 40.0
set least_front_cover 0.05

set check_name check_layout
source scripts/check_common.tcl
read_layout $::env(LAYOUT_DEF)
set lefs [concat [list $tech_lef $cell_lef] $macro_lefs]

# Outline
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set ratio [expr {$die_width / $die_height}]
verdict outline [expr {abs($ratio - $outline_ratio) <= $ratio_tolerance * $outline_ratio}] \
  [format "%.2f x %.2f um, %.4f against %.1f" $die_width $die_height $ratio $outline_ratio]

# Starting utilization, on the floorplan's own database
# Its rows still cover the whole core, and its flops are still the plain
# ones, so each flop is counted at the area of its scan twin.
if {![file readable $::env(FLOORPLAN_DEF)]} {
  error "cannot read $::env(FLOORPLAN_DEF)"
}
set floorplan_db [odb::dbDatabase_create]
foreach lef $lefs {
  odb::read_lef $floorplan_db $lef
}
set floorplan_chip [odb::read_def [$floorplan_db getTech] $::env(FLOORPLAN_DEF)]
if {$floorplan_chip eq "NULL"} {
  error "cannot read $::env(FLOORPLAN_DEF)"
}
set floorplan [$floorplan_chip getBlock]
proc master_area {master} {
  expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}
set cell_area 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [$floorplan_db findMaster [dict get $scan_twins [$master getName]]]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}
set rows [$floorplan getRows]
if {![llength $rows]} {
  error "$::env(FLOORPLAN_DEF) has no rows"
}
set xs {}
set ys {}
foreach row $rows {
  set box [$row getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
set core_area [expr {[microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]] \
  * [microns [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]}]
set utilization [expr {100 * $cell_area / $core_area}]
verdict utilization [expr {abs($utilization - $utilization_goal) <= $utilization_tolerance}] \
  [format "%.2f%% of a %.0f um2 core against %.0f%%, %d instances of the floorplan" \
    $utilization $core_area $utilization_goal [llength [$floorplan getInsts]]]
set floorplan_die [$floorplan getDieArea]
set same_die 1
foreach side {xMin yMin xMax yMax} {
  if {[$floorplan_die $side] != [$die $side]} {
    set same_die 0
  }
}
verdict "outline kept" $same_die [format "floorplan die %.2f x %.2f um" \
  [microns [$floorplan_die dx]] [microns [$floorplan_die dy]]]

# Signal pins on the interface's edges
proc edge_of {box} {
  global die
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}
set misplaced {}
set counts {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  set port [regsub {\[[0-9]+\]$} $name ""]
  set planned none
  dict for {side ports} $port_edges {
    if {$port in $ports} {
      set planned $side
    }
  }
  set edge [edge_of [$term getBBox]]
  dict incr counts $edge
  if {$edge ne $planned} {
    lappend misplaced "$name on $edge (planned $planned)"
  }
}
verdict pins [expr {[dict size $counts] && ![llength $misplaced]}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] misplaced: [join [lrange $misplaced 0 9] {; }]" : "signal pins by edge: $counts"}]

# Macros: planned orientation, pin edge and logic in front of it
set side_of_orientation {R0 south MX north R90 east R270 west}
set planned_orientation {}
dict for {row plan} $macro_rows {
  foreach {name orientation} [dict get $plan macros] {
    if {$name ne "gap"} {
      dict set planned_orientation $name $orientation
    }
  }
}
proc pin_edge {inst} {
  set box [$inst getBBox]
  set counts {south 0 north 0 west 0 east 0}
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] ne "SIGNAL"} continue
    set shape [$pin getBBox]
    foreach {side gap} [list south [expr {[$shape yMin] - [$box yMin]}] north [expr {[$box yMax] - [$shape yMax]}] \
        west [expr {[$shape xMin] - [$box xMin]}] east [expr {[$box xMax] - [$shape xMax]}]] {
      if {$gap == 0} {
        dict incr counts $side
      }
    }
  }
  lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0
}

# Strip in front of the pins of a macro, clipped to the die
proc front_strip {inst side} {
  global dbu die macro_halo front_depth
  set box [$inst getBBox]
  set xs {}
  set ys {}
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] ne "SIGNAL"} continue
    set shape [$pin getBBox]
    lappend xs [$shape xMin] [$shape xMax]
    lappend ys [$shape yMin] [$shape yMax]
  }
  set near [expr {round($macro_halo * $dbu)}]
  set far [expr {round(($macro_halo + $front_depth) * $dbu)}]
  set low_x [tcl::mathfunc::min {*}$xs]
  set high_x [tcl::mathfunc::max {*}$xs]
  set low_y [tcl::mathfunc::min {*}$ys]
  set high_y [tcl::mathfunc::max {*}$ys]
  switch $side {
    south { set strip [list $low_x [expr {[$box yMin] - $far}] $high_x [expr {[$box yMin] - $near}]] }
    north { set strip [list $low_x [expr {[$box yMax] + $near}] $high_x [expr {[$box yMax] + $far}]] }
    west { set strip [list [expr {[$box xMin] - $far}] $low_y [expr {[$box xMin] - $near}] $high_y] }
    east { set strip [list [expr {[$box xMax] + $near}] $low_y [expr {[$box xMax] + $far}] $high_y] }
  }
  lassign $strip x0 y0 x1 y1
  list [expr {max($x0, [$die xMin])}] [expr {max($y0, [$die yMin])}] \
    [expr {min($x1, [$die xMax])}] [expr {min($y1, [$die yMax])}]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set strips {}
foreach inst $macros {
  set side [pin_edge $inst]
  dict set strips [$inst getName] [list $side {*}[front_strip $inst $side] 0.0]
}

# Standard cell area in each strip, fill left out
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in $fill_cells} continue
  set box [$inst getBBox]
  dict for {name strip} $strips {
    lassign $strip side x0 y0 x1 y1 covered
    set width [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
    set height [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
    if {$width > 0 && $height > 0} {
      dict set strips $name [lreplace $strip end end [expr {$covered + double($width) * $height}]]
    }
  }
}

foreach inst $macros {
  set name [$inst getName]
  if {![dict exists $planned_orientation $name]} {
    verdict "macro $name" 0 "is not in the plan"
    continue
  }
  set orientation [dict get $planned_orientation $name]
  lassign [dict get $strips $name] side x0 y0 x1 y1 covered
  set area [expr {max(0.0, double($x1 - $x0)) * max(0.0, double($y1 - $y0))}]
  set cover [expr {$area > 0 ? $covered / $area : 0.0}]
  set problems {}
  if {[$inst getOrient] ne $orientation} {
    lappend problems "orientation [$inst getOrient], planned $orientation"
  }
  if {$side ne [dict get $side_of_orientation $orientation]} {
    lappend problems "pins face $side"
  }
  if {$cover < $least_front_cover} {
    lappend problems [format "%.0f%% logic in front of the pins" [expr {100 * $cover}]]
  }
  verdict "macro $name" [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join $problems ", "] : [format "%s, pins %s, %.0f%% logic in front" $orientation $side [expr {100 * $cover}]]}]
}
foreach name [dict keys $planned_orientation] {
  if {[$block findInst $name] eq "NULL"} {
    verdict "macro $name" 0 "is not in the layout"
  }
}

# Signal routing up to Metal5, supply routing on its own layers
set highest [[$tech findLayer $highest_signal_layer] getRoutingLevel]
set decoder [odb::dbWireDecoder]
foreach op {PATH JUNCTION SHORT VWIRE VIA TECH_VIA END_DECODE} {
  set opcode($op) [set ::odb::dbWireDecoder_$op]
}
proc wire_layers {wire} {
  global decoder opcode
  set layers {}
  $decoder begin $wire
  while {[set op [$decoder next]] != $opcode(END_DECODE)} {
    if {$op in [list $opcode(PATH) $opcode(JUNCTION) $opcode(SHORT) $opcode(VWIRE)]} {
      dict incr layers [[$decoder getLayer] getName]
    } elseif {$op == $opcode(VIA)} {
      dict incr layers [[[$decoder getVia] getTopLayer] getName]
    } elseif {$op == $opcode(TECH_VIA)} {
      dict incr layers [[[$decoder getTechVia] getTopLayer] getName]
    }
  }
  return $layers
}
proc special_layers {net} {
  set layers {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        dict incr layers [[$shape getTechLayer] getName]
      } elseif {[$shape getTechVia] ne "NULL"} {
        dict incr layers [[[$shape getTechVia] getTopLayer] getName]
      } else {
        dict incr layers [[[$shape getBlockVia] getTopLayer] getName]
      }
    }
  }
  return $layers
}
set signal_use {}
set wire_count 0
set supply_use {}
set offenders {}
set supply_offenders {}
foreach net [$block getNets] {
  set used [special_layers $net]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    dict for {layer count} [wire_layers $wire] {
      dict incr used $layer $count
      incr wire_count $count
    }
  }
  if {[$net getSigType] in {POWER GROUND}} {
    dict for {layer count} $used {
      dict incr supply_use $layer $count
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] ni $supply_layers} {
          lappend supply_offenders "[$net getName] on [[$shape getTechLayer] getName]"
        }
      }
    }
    continue
  }
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      foreach shape [$pin getBoxes] {
        dict incr used [[$shape getTechLayer] getName]
      }
    }
  }
  dict for {layer count} $used {
    dict incr signal_use $layer $count
    set level [[$tech findLayer $layer] getRoutingLevel]
    if {$level > $highest || $level == 0} {
      lappend offenders "[$net getName] on $layer"
    }
  }
}
set routed [expr {$wire_count > 0}]
verdict "signal layers" [expr {$routed && ![llength $offenders]}] \
  [expr {!$routed ? "no routing in the layout" : [llength $offenders] ? "[llength $offenders] above $highest_signal_layer: [join [lrange $offenders 0 9] {; }]" \
    : "shapes by layer, vias by their top layer: $signal_use"}]
verdict "supply layers" [expr {[dict size $supply_use] && ![llength $supply_offenders]}] \
  [expr {[llength $supply_offenders] ? "[llength $supply_offenders] wires off [join $supply_layers {, }]: [join [lrange $supply_offenders 0 9] {; }]" \
    : "shapes by layer, vias by their top layer: $supply_use"}]

if {$failures} {
  puts "check_layout: $failures failed"
  exit 1
}
puts "check_layout: all passed, $opens open as pending"
