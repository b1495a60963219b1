# Spare cells of liger_rfi, put into the gaps that placement and its repair
# left, before the scan chains and the clock trees (the specification,
# Spare cells)
source flow/settings.tcl
source flow/load.tcl
open_stage timing

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_dbu [expr {round($site_width * $dbu)}]
file mkdir [stage_dir spares]

# Row segments by height, each with the intervals that cells and macro
# halos take
set segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken [dict create]
dict for {y list} $segments {
  set sorted [lsort -integer -index 0 $list]
  dict set segments $y $sorted
  for {set i 0} {$i < [llength $sorted]} {incr i} {
    dict set taken $y,$i {}
  }
}
proc segment_of {y x} {
  set list [dict get $::segments $y]
  for {set i 0} {$i < [llength $list]} {incr i} {
    lassign [lindex $list $i] x0 x1
    if {$x >= $x0 && $x < $x1} {
      return $i
    }
  }
  return -1
}
set row_ys [lsort -integer [dict keys $segments]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set box [$inst getBBox]
  foreach y $row_ys {
    if {$y < [$box yMin] || $y >= [$box yMax]} continue
    set i [segment_of $y [$box xMin]]
    if {$i >= 0} {
      dict lappend taken $y,$i [list [$box xMin] [$box xMax]]
    }
  }
}
dict for {key list} $taken {
  dict set taken $key [lsort -integer -index 0 $list]
}

# The free place nearest to a point for a cell of the given width, on a
# site of a row, or an empty list if none lies within the reach
proc free_place {x y width reach} {
  global segments taken row_ys site_dbu
  set best {}
  set best_cost $reach
  foreach row_y $row_ys {
    set dy [expr {abs($row_y - $y)}]
    if {$dy >= $best_cost} continue
    set list [dict get $segments $row_y]
    for {set i 0} {$i < [llength $list]} {incr i} {
      lassign [lindex $list $i] x0 x1 orient
      if {$x1 < $x - $best_cost || $x0 > $x + $best_cost} continue
      set spans [dict get $taken $row_y,$i]
      # from the last span that starts left of the reach
      set k [expr {max(0, [lsearch -bisect -integer -index 0 $spans [expr {$x - $best_cost}]])}]
      set start [expr {$k > 0 ? [lindex $spans $k-1 1] : $x0}]
      foreach span [concat [lrange $spans $k end] [list [list $x1 $x1]]] {
        lassign $span left right
        if {$left - $start >= $width} {
          # the gap [start, left): the site nearest to x in it
          set want [expr {min(max($x - $width / 2, $start), $left - $width)}]
          set want [expr {$x0 + $site_dbu * int(ceil(double($want - $x0) / $site_dbu))}]
          if {$want + $width <= $left && $want >= $start} {
            set cost [expr {$dy + abs($want + $width / 2 - $x)}]
            if {$cost < $best_cost} {
              set best_cost $cost
              set best [list $want $row_y $i $orient]
            }
          }
        }
        set start [expr {max($start, $right)}]
        if {$start > $x + $best_cost} break
      }
    }
  }
  return $best
}

proc take_place {place width} {
  global taken
  lassign $place x y i
  dict set taken $y,$i [lsort -integer -index 0 [concat [dict get $taken $y,$i] [list [list $x [expr {$x + $width}]]]]]
}

# Nets the spares' pins go to
proc clock_net {source} {
  set block [ord::get_db_block]
  set port [$block findBTerm $source]
  if {$port ne "NULL"} {
    return [$port getNet]
  }
  set gate [$block findInst $source]
  if {$gate eq "NULL"} {
    error "spares: no clock source $source"
  }
  return [[$gate findITerm GCLK] getNet]
}
set flop_places {}
foreach inst [$block getInsts] {
  if {[$inst findITerm $scan_data_pin] ne "NULL" && [$inst findITerm $clock_gate_test_pin] ne "NULL" \
      && [[$inst findITerm $clock_gate_test_pin] getNet] ne "NULL"} {
    lappend flop_places [list $inst {*}[$inst getLocation]]
  }
}
proc nearest_enable {x y} {
  set best ""
  set distance 1e30
  foreach item $::flop_places {
    lassign $item inst fx fy
    set d [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $inst
    }
  }
  return [[$best findITerm $::clock_gate_test_pin] getNet]
}

# Tie cells of a group, each with at most spare_tie_fanout pins
set tie_count 0
proc tie_pin {group level pin} {
  global tie_state spare_tie_fanout spare_ties db block tie_count
  set key $group,$level
  if {![info exists tie_state($key)] || [lindex $tie_state($key) 1] >= $spare_tie_fanout} {
    set master [$db findMaster [dict get $spare_ties $level]]
    set tie [odb::dbInst_create $block $master spare_${group}_tie${level}_[incr tie_count]]
    set net [odb::dbNet_create $block spare_${group}_tie${level}_net_$tie_count]
    [$tie findITerm [dict get {low L_LO high L_HI} $level]] connect $net
    lassign [[$pin getInst] getLocation] x y
    place_spare $tie $x $y
    $tie setDoNotTouch 1
    set tie_state($key) [list $net 0]
  }
  lassign $tie_state($key) net count
  $pin connect $net
  set tie_state($key) [list $net [incr count]]
}

set spare_reach [expr {round($spare_pitch * $dbu)}]
proc place_spare {inst x y} {
  set width [[$inst getMaster] getWidth]
  set place [free_place $x $y $width $::spare_reach]
  if {$place eq ""} {
    error "spares: no free place for [$inst getName] within $::spare_pitch um of ([expr {$x / $::dbu}], [expr {$y / $::dbu}])"
  }
  lassign $place px py - orient
  take_place $place $width
  $inst setOrient $orient
  $inst setLocation $px $py
  $inst setPlacementStatus PLACED
}

# One spare: its inputs tied low, a flop's reset high, its clock on the
# source's net and its scan enable on the nearest flop's
set spare_list {}
proc make_spare {group index kind x y clock {input_net NULL}} {
  global db block scan_data_pin clock_gate_test_pin spare_list
  set master [$db findMaster $kind]
  if {$master eq "NULL"} {
    error "spares: no cell $kind"
  }
  set name spare_${group}_${index}_[string map {sg13g2_ ""} $kind]
  set inst [odb::dbInst_create $block $master $name]
  place_spare $inst $x $y
  lassign [$inst getLocation] px py
  set flop [expr {[$inst findITerm $scan_data_pin] ne "NULL"}]
  foreach pin [$inst getITerms] {
    set mterm [$pin getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
    set pin_name [$mterm getName]
    if {$flop} {
      switch -- $pin_name {
        CLK { $pin connect [clock_net $clock] }
        RESET_B { tie_pin $group high $pin }
        D { tie_pin $group low $pin }
        default {
          if {$pin_name eq $clock_gate_test_pin} {
            $pin connect [nearest_enable $px $py]
          } elseif {$pin_name ne $scan_data_pin} {
            error "spares: $kind has an unknown input $pin_name"
          }
        }
      }
    } elseif {$input_net ne "NULL"} {
      $pin connect $input_net
    } else {
      tie_pin $group low $pin
    }
  }
  if {!$flop} {
    $inst setDoNotTouch 1
  }
  lappend spare_list [list $name $kind $group [expr {$px / double($::dbu)}] [expr {$py / double($::dbu)}] [expr {$flop ? $clock : "-"}]]
}

# Pools beside the logic that the revisions change, each at the mean place
# of its anchor cells: those that match its patterns, or with anchor_loads
# the cells that the matching registers drive
set pool_count 0
dict for {pool plan} $spare_pools {
  set xs {}
  set ys {}
  set loads [dict exists $plan anchor_loads]
  set patterns [dict get $plan [expr {$loads ? "anchor_loads" : "anchor"}]]
  set anchors [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach pattern $patterns {
      if {![string match $pattern [string map {\\ ""} [$inst getName]]]} continue
      if {!$loads} {
        dict set anchors [$inst getName] $inst
      } else {
        foreach pin [$inst getITerms] {
          if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
          foreach load [[$pin getNet] getITerms] {
            if {[$load isOutputSignal] || [[[$load getInst] getMaster] isBlock]} continue
            dict set anchors [[$load getInst] getName] [$load getInst]
          }
        }
      }
      break
    }
  }
  dict for {name inst} $anchors {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} {
    error "spares: pool $pool has no anchor cells"
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set index 0
  foreach entry [dict get $plan cells] {
    lassign $entry kind count clock
    if {$clock eq ""} {
      set clock [dict get $plan clock]
    }
    for {set n 0} {$n < $count} {incr n} {
      make_spare $pool [incr index] $kind $x $y $clock
    }
  }
  incr pool_count $index
  puts [format "spare pool %s: %d cells about (%.1f, %.1f) um, the mean of %d anchor cells" \
    $pool $index [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $xs]]
}

# Islands on a square grid over the logic bands. A grid point inside a
# macro or its halo, where no row lies within half a pitch, has none. Each
# island has one cell of each kind and a clk flop, and an hclk flop too
# where an hclk register lies within a pitch.
set hclk_places [lmap cell [all_registers -clock hclk -cells] {
  set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name $cell]]]
  if {$inst eq "NULL"} continue
  $inst getLocation
}]
proc near_hclk {x y} {
  foreach place $::hclk_places {
    lassign $place hx hy
    if {abs($hx - $x) + abs($hy - $y) <= $::spare_reach} {
      return 1
    }
  }
  return 0
}
# The points are spread evenly over the core at most a pitch apart, so that
# the core's edges lie half a step from the outer points at most.
set columns [expr {int(ceil([$core dx] / ($spare_pitch * $dbu)))}]
set rows [expr {int(ceil([$core dy] / ($spare_pitch * $dbu)))}]
set step_x [expr {[$core dx] / $columns}]
set step_y [expr {[$core dy] / $rows}]
set pitch [expr {min($step_x, $step_y)}]
set islands 0
set island_count 0
for {set row 0} {$row < $rows} {incr row} {
  set y [expr {[$core yMin] + $step_y / 2 + $row * $step_y}]
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + $step_x / 2 + $column * $step_x}]
    set probe [free_place $x $y [expr {4 * $site_dbu}] [expr {$pitch / 2}]]
    if {$probe eq ""} continue
    set group i[format %02d [incr islands]]
    set index 0
    foreach kind $spare_island_kinds {
      make_spare $group [incr index] $kind $x $y -
    }
    make_spare $group [incr index] $spare_flop $x $y clk
    if {[near_hclk $x $y]} {
      make_spare $group [incr index] $spare_flop $x $y hclk
    }
    incr island_count $index
  }
}
puts [format "spare islands: %d on a grid of %d by %d points, %.1f by %.1f um apart, %d cells" $islands $columns $rows \
  [expr {$step_x / double($dbu)}] [expr {$step_y / double($dbu)}] $island_count]

# Taps: an unused memory output that a revision reads drives a spare
# buffer beside its pin, so that the base's wires leave the pin's access
# free and the revision finds the output already brought out.
set tap_count 0
foreach {group macro pin_name kind} $spare_taps {
  set inst [$block findInst $macro]
  if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
    error "spares: no pin $macro/$pin_name"
  }
  set pin [$inst findITerm $pin_name]
  if {[$pin getNet] ne "NULL" && [llength [[$pin getNet] getITerms]] > 1} {
    error "spares: $macro/$pin_name is in use"
  }
  set box [$pin getBBox]
  set index [expr {[llength [lsearch -all -index 2 $spare_list $group]] + 1}]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "spare_tap_${group}_$index"]
    $pin connect $net
  }
  make_spare $group $index $kind [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] - $net
  set buffer [$block findInst spare_${group}_${index}_[string map {sg13g2_ ""} $kind]]
  incr tap_count
  puts "spare tap: [$buffer getName] reads $macro/$pin_name"
}

# The spares sit in gaps already, so legalization leaves every cell where
# it is.
detailed_placement
check_placement

set list [open [stage_dir spares]/spares.txt w]
puts $list "# name kind group x_um y_um clock"
foreach item $spare_list {
  puts $list [join $item " "]
}
close $list
set ties 0
foreach inst [$block getInsts] {
  if {[string match spare_*_tie* [$inst getName]]} {
    incr ties
  }
}
puts "spares: [llength $spare_list] cells ($pool_count in pools, $tap_count on memory outputs), $ties tie cells"

save_stage spares
