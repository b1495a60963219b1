# Global placement of liger_rfi
source flow/settings.tcl
source flow/load.tcl
open_stage grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers

# Density of the cells over the rows
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set average [expr {$cell_area / $row_area}]

# Sparse regions reach from just above the read data flops over their
# macros' halo to the next macro row above, across the macros' width. The
# placer fills a partial blockage up to the target density less the share
# that the blockage closes, so the blockage's own limit is set to give the
# region its goal. The legalizer keeps cells out of any blockage, so the
# blockages go again before it runs.
set density [expr {$average + $place_density_margin}]
set goal [expr {$sparse_share * $average}]
set limit [expr {round(100 * (1 - $density + $goal))}]
set middle_bottom 1e30
foreach {name orientation} [dict get $macro_rows middle macros] {
  if {$name ne "gap"} {
    set middle_bottom [expr {min($middle_bottom, [[[$block findInst $name] getBBox] yMin] / double($dbu))}]
  }
}
set bottom_row_top 0.0
foreach {name orientation} [dict get $macro_rows bottom macros] {
  set bottom_row_top [expr {max($bottom_row_top, [[[$block findInst $name] getBBox] yMax] / double($dbu))}]
}
set blockages {}
set region_boxes {}
dict for {region pattern} $sparse_regions {
  set boxes [lmap inst [get_cells $pattern] { [$block findInst [get_full_name $inst]] getBBox }]
  set left [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] / double($dbu)}]
  set right [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] / double($dbu)}]
  set bottom [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]] / double($dbu) + $macro_halo + $capture_rows * $row_height}]
  set top [expr {$middle_bottom - $macro_halo}]
  # A middle-row macro faces south: its region lies below it, down to the bottom row
  set lowest [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] / double($dbu)}]
  if {$lowest >= $middle_bottom} {
    set top [expr {$lowest - $macro_halo - $capture_rows * $row_height}]
    set bottom [expr {$bottom_row_top + $macro_halo}]
  }
  lappend blockages [create_blockage -region [list $left $bottom $right $top] -max_density $limit]
  dict set region_boxes $region [list $left $bottom $right $top]
}

# Read data flops at the macro pins
# A macro's read data leaves well under a nanosecond at the slow corner,
# so each flop that takes a read data bit straight from a macro is placed
# by hand in the first free rows beyond the halo, facing its pin, and
# held there while the rest is placed.
set site_dbu [expr {round($site_width * $dbu)}]
set halo_dbu [expr {round($macro_halo * $dbu)}]
set rows [$block getRows]
proc free_spot {row_index x width} {
  global rows taken halo_dbu
  set row [lindex $rows $row_index]
  set box [$row getBBox]
  set start [expr {max($x, [$box xMin])}]
  foreach {left right} [lsort -integer -stride 2 [dict get $taken $row_index]] {
    if {$start + $width <= $left} break
    set start [expr {max($start, $right)}]
  }
  if {$start + $width > [$box xMax] || $start - $x > $halo_dbu} {
    return -1
  }
  dict lappend taken $row_index $start [expr {$start + $width}]
  return $start
}
set taken [dict create]
for {set index 0} {$index < [llength $rows]} {incr index} {
  dict set taken $index {}
}
set held {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set outline [$macro getBBox]
  foreach pin [$macro getITerms] {
    if {![$pin isOutputSignal] || [set net [$pin getNet]] eq "NULL"} continue
    foreach sink [$net getITerms] {
      set flop [$sink getInst]
      if {[[$sink getMTerm] getName] ne "D" || [$flop getPlacementStatus] ne "NONE"} continue
      set master [$flop getMaster]
      if {![$master isSequential]} continue
      set shape [$pin getBBox]
      set pin_x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set pin_y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      set width [$master getWidth]
      if {[$shape xMin] <= [$outline xMin]} {
        set want [expr {[$outline xMin] - $halo_dbu - $width}]
      } elseif {[$shape xMax] >= [$outline xMax]} {
        set want [expr {[$outline xMax] + $halo_dbu}]
      } else {
        set want [expr {$pin_x - $width / 2}]
      }
      # Rows beyond the halo on the pin's side, nearest first
      set choices {}
      for {set index 0} {$index < [llength $rows]} {incr index} {
        set box [[lindex $rows $index] getBBox]
        if {[$box xMin] > $want + $halo_dbu || [$box xMax] < $want + $width - $halo_dbu} continue
        if {[$shape yMax] >= [$outline yMax]} {
          set distance [expr {[$box yMin] - [$outline yMax] - $halo_dbu}]
        } elseif {[$shape yMin] <= [$outline yMin]} {
          set distance [expr {[$outline yMin] - $halo_dbu - [$box yMax]}]
        } else {
          set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
        }
        if {$distance >= 0} {
          lappend choices [list $distance $index]
        }
      }
      foreach choice [lrange [lsort -integer -index 0 $choices] 0 5] {
        set index [lindex $choice 1]
        set row [lindex $rows $index]
        set origin [[$row getBBox] xMin]
        set x [expr {$origin + $site_dbu * round(double($want - $origin) / $site_dbu)}]
        set x [free_spot $index $x [$master getWidth]]
        if {$x < 0} continue
        $flop setOrient [$row getOrient]
        $flop setLocation $x [[$row getBBox] yMin]
        $flop setPlacementStatus FIRM
        lappend held $flop
        break
      }
    }
  }
}
puts "placed [llength $held] read data flops at their macro pins"

# The placer sizes and buffers only for its estimate here, so that the
# placed netlist is the floorplan's; repair follows in the timing stage.
global_placement -timing_driven -density $density -random_seed $place_seed -keep_resize_below_overflow 0
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
detailed_placement
check_placement
foreach flop $held {
  $flop setPlacementStatus PLACED
}

# Density reached in the sparse regions
file mkdir [stage_dir place]
set report [open [stage_dir place]/regions.rpt w]
dict for {region box} $region_boxes {
  lassign [lmap value $box { expr {round($value * $dbu)} }] left bottom right top
  set area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set outline [$inst getBBox]
    set x [expr {([$outline xMin] + [$outline xMax]) / 2}]
    set y [expr {([$outline yMin] + [$outline yMax]) / 2}]
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      set area [expr {$area + double([$outline getDX]) * [$outline getDY]}]
    }
  }
  set reached [expr {$area / (double($right - $left) * ($top - $bottom))}]
  set line [format "%-8s %8.1f %8.1f %8.1f %8.1f  density %.1f%% against %.1f%% on average (goal %.1f%%, blockage limit %d%%)" \
    $region {*}$box [expr {100 * $reached}] [expr {100 * $average}] [expr {100 * $goal}] $limit]
  puts $line
  puts $report $line
}
close $report

save_stage place
