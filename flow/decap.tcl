# Decoupling cells of liger_rfi, placed by the drop of VDD before detailed routing

# Capacitance of each decap cell between VDD and VSS at the slow corner, in
# fF, as scripts/decap_capacitance.py simulates it
set decap_cell_ff {sg13g2_decap_8 33.77 sg13g2_decap_4 17.07}
set decap_net VDD

# The amount: the charge that the clock tree draws at each edge, 22.1 mW
# at 1.20 V and 125 MHz (release 1.3, run r21), or 147 pC, given from decap
# alone with the supply dropping by at most a tenth, 147 pC / 0.12 V
# (specification, Decoupling capacitance)
set decap_target_pf 1200
set decap_corner slow
set decap_supply 1.08
set decap_tile 200.0
set decap_reserve 0.20
set decap_headroom 1.5
set power_sources signoff/liger_rfi.power.toml

# The feed points of sign-off's drop analysis, as a source file of
# analyze_power_grid: x, y, size and volts a line each. Each point is a
# crossing of a TopMetal1 strap with a chip strap, so its size is the
# strap's width.
proc write_power_sources {net file} {
  set channel [open $::power_sources]
  set text [read $channel]
  close $channel
  if {![regexp -line "^sources\\.$net = \\\[(.*)\\\]\$" $text -> points]} {
    error "no sources of $net in $::power_sources"
  }
  set out [open $file w]
  set count 0
  foreach {- layer x y} [regexp -all -inline {\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} $points] {
    puts $out "$x, $y, $::topmetal1_width, $::decap_supply"
    incr count
  }
  close $out
  if {$count == 0} {
    error "no feed points of $net in $::power_sources"
  }
  return $count
}

proc tile_of {box} {
  set size [expr {$::decap_tile * [[ord::get_db_block] getDbUnitsPerMicron]}]
  return [list [expr {int([$box xMin] / $size)}] [expr {int([$box yMin] / $size)}]]
}

proc square_microns {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$box dx]) * [$box dy] / $dbu / $dbu}]
}

proc tile_figure {figures tile} {
  if {[dict exists $figures $tile]} {
    return [dict get $figures $tile]
  }
  return 0.0
}

proc print_tile {tile picofarads left} {
  lassign $tile column row
  puts [format "decap:   %4.0f-%4.0f x %4.0f-%4.0f um  %6.1f pF  %5.1f%% of the rows free" \
    [expr {$column * $::decap_tile}] [expr {($column + 1) * $::decap_tile}] \
    [expr {$row * $::decap_tile}] [expr {($row + 1) * $::decap_tile}] $picofarads [expr {100 * $left}]]
}

# Decap cells of the given total capacitance in pF, placed where the drop of
# VDD is largest, as far as each tile of rows keeps its reserve free for
# repair
proc place_decap {target_pf stage} {
  set block [ord::get_db_block]

  # Cells of the clock tree and repair are joined to the rails first, or
  # they draw no current in the analysis.
  global_connect
  set sources [stage_dir $stage]/$::decap_net.vsrc
  set points [write_power_sources $::decap_net $sources]
  puts "decap: $points feed points of $::decap_net in $sources"
  analyze_power_grid -net $::decap_net -corner $::decap_corner -vsrc $sources \
    -voltage_file [stage_dir $stage]/$::decap_net.voltage.csv

  # insert_decap reads capacitances in the session's unit.
  set unit [sta::unit_scale capacitance]
  set cell_caps {}
  foreach {master femtofarads} $::decap_cell_ff {
    lappend cell_caps $master [expr {$femtofarads * 1e-15 / $unit}]
  }
  insert_decap -target_cap [expr {$::decap_headroom * $target_pf * 1e-12 / $unit}] -cells $cell_caps -net $::decap_net

  # Row area and cell area of each tile
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set size [expr {$::decap_tile * [$block getDbUnitsPerMicron]}]
    set y [lindex [tile_of $box] 1]
    for {set x [lindex [tile_of $box] 0]} {$x * $size < [$box xMax]} {incr x} {
      set width [expr {min([$box xMax], ($x + 1) * $size) - max([$box xMin], $x * $size)}]
      dict set rows [list $x $y] [expr {[tile_figure $rows [list $x $y]] + [square_microns $box] * $width / [$box dx]}]
    }
  }
  set used [dict create]
  set placed {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $::decap_cell_ff [$master getName]]} {
      regexp {(\d+)$} [$inst getName] -> order
      lappend placed [list $order $inst]
    } elseif {![$master isBlock] && ![$master isFiller]} {
      set tile [tile_of [$inst getBBox]]
      dict set used $tile [expr {[tile_figure $used $tile] + [square_microns [$inst getBBox]]}]
    }
  }

  # insert_decap numbers its cells in the order of the drop. It is asked
  # for more than the target, and the cells are kept in that order until
  # the target is reached, except where one would leave its tile with less
  # than the reserve free for repair.
  set decaps [dict create]
  set picofarads 0.0
  set full 0
  set spare 0
  foreach entry [lsort -integer -index 0 $placed] {
    set inst [lindex $entry 1]
    set master [[$inst getMaster] getName]
    set tile [tile_of [$inst getBBox]]
    set row_area [tile_figure $rows $tile]
    set taken [expr {[tile_figure $used $tile] + [square_microns [$inst getBBox]]}]
    set capacitance [expr {[dict get $::decap_cell_ff $master] / 1000.0}]
    if {$row_area - $taken < $::decap_reserve * $row_area} {
      odb::dbInst_destroy $inst
      incr full
    } elseif {$picofarads + $capacitance > $target_pf} {
      odb::dbInst_destroy $inst
      incr spare
    } else {
      dict set used $tile $taken
      dict lappend decaps $tile $inst
      set picofarads [expr {$picofarads + $capacitance}]
    }
  }
  puts "decap: [llength $placed] cells placed, $full given back to keep [expr {round(100 * $::decap_reserve)}]% of their tile free, $spare beyond the target"
  global_connect

  # Decap cells are fixed so that legalizing in repair does not move them
  # under routed Metal1.
  set count [dict create]
  set capacitance [dict create]
  set area 0.0
  dict for {tile insts} $decaps {
    foreach inst $insts {
      $inst setPlacementStatus FIRM
      set master [[$inst getMaster] getName]
      dict incr count $master
      dict set capacitance $tile [expr {[tile_figure $capacitance $tile] + [dict get $::decap_cell_ff $master] / 1000.0}]
      set area [expr {$area + [square_microns [$inst getBBox]]}]
    }
  }

  # Totals, then the tiles of the most capacitance and the fullest tiles
  set row_total [tcl::mathop::+ 0.0 {*}[dict values $rows]]
  set used_total [tcl::mathop::+ 0.0 {*}[dict values $used]]
  puts [format "decap: %s, %.0f pF in %.0f um2 (%.1f%% of the rows); rows now %.1f%% full" \
    [join [lmap {master number} $count { string cat "$number $master" }] ", "] \
    $picofarads $area [expr {100 * $area / $row_total}] [expr {100 * $used_total / $row_total}]]
  set ranked {}
  dict for {tile row_area} $rows {
    lappend ranked [list $tile [tile_figure $capacitance $tile] [expr {1 - [tile_figure $used $tile] / $row_area}]]
  }
  puts "decap: tiles of the most capacitance"
  foreach entry [lrange [lsort -real -decreasing -index 1 $ranked] 0 9] {
    print_tile {*}$entry
  }
  puts "decap: tiles of the least free area"
  foreach entry [lrange [lsort -real -increasing -index 2 $ranked] 0 4] {
    print_tile {*}$entry
  }
  return $picofarads
}

# remove_fillers also takes the decap cells, which the cell LEF makes SPACER
# cells like the fill, so repair clears the fill cells alone.
proc remove_fill {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::fill_cells} {
      odb::dbInst_destroy $inst
      incr count
    }
  }
  puts "removed $count fill cells"
}
