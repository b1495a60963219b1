# Spare cells of a routed liger_rfi base, read from its database in the
# layout tool: counts by kind and group, tied inputs, dont_touch, clock
# leaves, scan chains and reach (make check-layout)
source flow/settings.tcl

# The specification's numbers: every logic cell has a spare of each island
# kind, and every register a spare flop of its clock, within this many um
# (Manhattan) of its origin.
set reach_limit 250.0
# Islands that the 200 um grid puts on the logic bands
set island_count 113

source scripts/check_common.tcl
read_database $::env(LAYOUT_DB)
if {![file readable $::env(SCAN_CHAINS)]} {
  error "cannot read $::env(SCAN_CHAINS)"
}

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return NULL
}
proc loads_of {net} {
  lmap pin [$net getITerms] { if {[$pin isOutputSignal]} continue; set pin }
}
proc kind_of {inst} {
  [$inst getMaster] getName
}

# Spares by group: a pool's name, or iNN for an island
set spares {}
set ties {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {[string match spare_*_tie* $name]} {
    lappend ties $inst
    continue
  }
  if {![regexp {^spare_(.+)_([0-9]+)_[a-z0-9_]+$} $name -> group index]} {
    error "spare $name does not follow spare_GROUP_INDEX_KIND"
  }
  lappend spares [list $inst $group]
}
if {![llength $spares]} {
  verdict "spare counts" 0 "no spare cells in $::env(LAYOUT_DB)"
}

# Counts against the plan
set found [dict create]
set islands [dict create]
foreach item $spares {
  lassign $item inst group
  set kind [kind_of $inst]
  if {[regexp {^i[0-9]+$} $group]} {
    dict lappend islands $group $kind
  } else {
    dict incr found $group,$kind
  }
}
set wrong {}
set planned_total 0
dict for {pool plan} $spare_pools {
  set want [dict create]
  foreach entry [dict get $plan cells] {
    dict incr want [lindex $entry 0] [lindex $entry 1]
  }
  foreach {group macro pin_name kind} $spare_taps {
    if {$group eq $pool} {
      dict incr want $kind
    }
  }
  dict for {kind count} $want {
    incr planned_total $count
    set have [expr {[dict exists $found $pool,$kind] ? [dict get $found $pool,$kind] : 0}]
    if {$have != $count} {
      lappend wrong "$pool $kind $have of $count"
    }
  }
  foreach key [dict keys $found $pool,*] {
    if {![dict exists $want [lindex [split $key ,] 1]]} {
      lappend wrong "$pool has an unplanned [lindex [split $key ,] 1]"
    }
  }
}
set island_cells 0
dict for {group kinds} $islands {
  incr island_cells [llength $kinds]
  foreach kind [concat $spare_island_kinds [list $spare_flop]] {
    if {$kind ni $kinds} {
      lappend wrong "island $group lacks $kind"
    }
  }
}
if {[dict size $islands] != $island_count} {
  lappend wrong "[dict size $islands] islands of $island_count"
}
verdict "spare counts" [expr {![llength $wrong]}] \
  [expr {[llength $wrong] ? "[llength $wrong] differ from the plan: [join [lrange $wrong 0 9] {; }]" \
    : "[expr {[llength $spares] - $island_cells}] in [dict size $spare_pools] pools as planned, $island_cells in [dict size $islands] islands, [llength $ties] tie cells"}]

# A net on a memory output that the plan taps, with one spare load
proc tapped_pin {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach pin [$net getITerms] {
    set name "[[$pin getInst] getName] [[$pin getMTerm] getName]"
    foreach {group macro pin_name kind} $::spare_taps {
      if {$name eq "$macro $pin_name" && [llength [$net getITerms]] == 2} {
        return $name
      }
    }
  }
  return ""
}

# Tied inputs: a gate's every input and a flop's data on a tie low, a
# flop's reset on a tie high, each tie within the fanout limit, and the
# taps' buffers on their memory outputs
set loose {}
foreach tie $ties {
  set output [lindex [lmap pin [$tie getITerms] { if {![$pin isOutputSignal]} continue; set pin }] 0]
  set net [$output getNet]
  if {$net eq "NULL" || [llength [loads_of $net]] > $clock_leaf_sinks} {
    lappend loose "[$tie getName] drives [expr {$net eq "NULL" ? 0 : [llength [loads_of $net]]}] pins"
  }
}
foreach item $spares {
  set inst [lindex $item 0]
  set flop [expr {[$inst findITerm $scan_data_pin] ne "NULL"}]
  foreach pin [$inst getITerms] {
    set mterm [$pin getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
    set pin_name [$mterm getName]
    if {$flop && $pin_name in [list CLK $scan_data_pin $clock_gate_test_pin]} continue
    set want [expr {$flop && $pin_name eq "RESET_B" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set net [$pin getNet]
    if {[tapped_pin $net] ne ""} continue
    set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
    if {$driver eq "NULL" || [kind_of $driver] ne $want || ![string match spare_*_tie* [$driver getName]]} {
      lappend loose "[$inst getName]/$pin_name not on a spare $want"
    }
  }
  if {!$flop} {
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "SIGNAL"} {
        lappend loose "[$inst getName] drives [[$pin getNet] getName]"
      }
    }
  }
}
set taps 0
foreach {group macro pin_name kind} $spare_taps {
  set inst [$block findInst $macro]
  set pin [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
  if {$pin eq "NULL" || [tapped_pin [$pin getNet]] eq ""} {
    lappend loose "$macro/$pin_name has no spare buffer of its own"
  } else {
    incr taps
  }
}
verdict "spare ties" [expr {![llength $loose]}] \
  [expr {[llength $loose] ? "[llength $loose] faults: [join [lrange $loose 0 9] {; }]" : "every spare input tied, [llength $ties] ties within $clock_leaf_sinks pins, $taps memory outputs tapped"}]

# dont_touch, which the database carries and a DEF does not: every tie, and
# every spare that still waits, with its data inputs on spare ties or a
# tap's buffer on its memory output
proc on_spare_tie {pin} {
  set net [$pin getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [driver_of $net]
  expr {$driver ne "NULL" && [string match spare_*_tie* [$driver getName]]}
}
set unheld {}
set held [dict create flops 0 gates 0 ties 0]
foreach tie $ties {
  if {[$tie isDoNotTouch]} {
    dict incr held ties
  } else {
    lappend unheld [$tie getName]
  }
}
foreach item $spares {
  set inst [lindex $item 0]
  set flop [expr {[$inst findITerm $scan_data_pin] ne "NULL"}]
  set waits 1
  foreach pin [$inst getITerms] {
    set mterm [$pin getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
    if {$flop && [$mterm getName] ne "D"} continue
    if {![on_spare_tie $pin] && [tapped_pin [$pin getNet]] eq ""} {
      set waits 0
    }
  }
  if {!$waits} continue
  if {[$inst isDoNotTouch]} {
    dict incr held [expr {$flop ? "flops" : "gates"}]
  } else {
    lappend unheld [$inst getName]
  }
}
verdict "spare dont_touch" [expr {[dict get $held flops] > 0 && ![llength $unheld]}] \
  [expr {[llength $unheld] ? "[llength $unheld] waiting spares or ties without it: [join [lrange $unheld 0 9] {; }]" \
    : "every tie and waiting spare is dont_touch: [dict get $held flops] flops, [dict get $held gates] gates, [dict get $held ties] ties"}]

# Clock leaves: a spare flop hangs on a tree's leaf (a net that a clock
# buffer drives) within the leaf limits, under the root that its group
# plans
proc clock_source {net} {
  for {set step 0} {$step < 100} {incr step} {
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return [$term getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[kind_of $driver] eq $::clock_gate_cell} {
      return [$driver getName]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}
proc in_region_units {net} {
  foreach pin [loads_of $net] {
    foreach unit $::region_leaf_units {
      if {[string match $unit.* [[$pin getInst] getName]]} {
        return 1
      }
    }
  }
  return 0
}
set off_leaf {}
set flops 0
set roots [dict create]
foreach item $spares {
  lassign $item inst group
  if {[$inst findITerm $scan_data_pin] eq "NULL"} continue
  incr flops
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    lappend off_leaf "[$inst getName] has no clock"
    continue
  }
  set driver [driver_of $net]
  set sinks [llength [loads_of $net]]
  set limit [expr {[in_region_units $net] ? $region_leaf_sinks : $clock_leaf_sinks}]
  set root [clock_source $net]
  dict incr roots $root
  if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [kind_of $driver]]} {
    lappend off_leaf "[$inst getName] on [$net getName], which no clock buffer drives"
  } elseif {$sinks > $limit} {
    lappend off_leaf "[$inst getName] on [$net getName] with $sinks sinks, over $limit"
  } elseif {$root ni {clk hclk} && $root ne [dict get $spare_pools register_file clock]} {
    lappend off_leaf "[$inst getName] under [expr {$root eq {} ? {no root} : $root}]"
  }
}
verdict "spare leaves" [expr {$flops > 0 && ![llength $off_leaf]}] \
  [expr {[llength $off_leaf] ? "[llength $off_leaf] faults: [join [lrange $off_leaf 0 9] {; }]" : "$flops spare flops on clock leaves within the leaf rules, by root: $roots"}]

# Scan chains: each spare flop is in the chain order, its scan input on the
# flop before it and its output on the one after it
set channel [open $::env(SCAN_CHAINS)]
set chain_place [dict create]
set chain_order [dict create]
foreach line [split [string trim [read $channel]] \n] {
  lassign $line chain position name
  dict set chain_place $name [list $chain $position]
  dict set chain_order $chain,$position $name
}
close $channel
set unchained {}
foreach item $spares {
  set inst [lindex $item 0]
  if {[$inst findITerm $scan_data_pin] eq "NULL"} continue
  set name [$inst getName]
  if {![dict exists $chain_place $name]} {
    lappend unchained "$name is not in the chain order"
    continue
  }
  lassign [dict get $chain_place $name] chain position
  set in_net [[$inst findITerm $scan_data_pin] getNet]
  set before [expr {$in_net eq "NULL" ? "NULL" : [driver_of $in_net]}]
  set previous [expr {$position > 0 ? [dict get $chain_order $chain,[expr {$position - 1}]] : "scan_in_buffer_$chain"}]
  # Repair may put buffers, delay cells or inverter pairs on the shift path.
  set inversions 0
  for {set step 0} {$step < 6 && $before ne "NULL" && [string map {\\ ""} [$before getName]] ne $previous
      && [regexp {^sg13g2_(buf|dlygate|inv)} [kind_of $before]]} {incr step} {
    if {[string match sg13g2_inv* [kind_of $before]]} {
      incr inversions
    }
    set in_net [[$before findITerm A] getNet]
    set before [expr {$in_net eq "NULL" ? "NULL" : [driver_of $in_net]}]
  }
  if {$before eq "NULL" || [string map {\\ ""} [$before getName]] ne $previous || $inversions % 2} {
    lappend unchained "$name scan input not from $previous"
  }
  set next [expr {[dict exists $chain_order $chain,[expr {$position + 1}]] ? [dict get $chain_order $chain,[expr {$position + 1}]] : "scan_out_buffer_$chain"}]
  # Hold repair may put buffers or delay cells on the shift path, up to six
  # as on the input side.
  set found_next 0
  set nets [list [[$inst findITerm Q] getNet]]
  for {set step 0} {$step < 7 && [llength $nets]} {incr step} {
    set following {}
    foreach out_net $nets {
      if {$out_net eq "NULL"} continue
      # The repair stages may replace the port buffer at a chain's end.
      if {$next eq "scan_out_buffer_$chain" && $step > 0} {
        foreach term [$out_net getBTerms] {
          if {[$term getName] eq "scan_out\[$chain\]"} {
            set found_next 1
          }
        }
      }
      foreach pin [loads_of $out_net] {
        set load_inst [$pin getInst]
        set load [string map {\\ ""} [$load_inst getName]]
        if {$load eq $next && [[$pin getMTerm] getName] in [list $scan_data_pin A]} {
          set found_next 1
        } elseif {[regexp {^sg13g2_(buf|dlygate)} [kind_of $load_inst]] && [$load_inst findITerm X] ne "NULL"} {
          lappend following [[$load_inst findITerm X] getNet]
        }
      }
    }
    set nets $following
  }
  if {!$found_next} {
    lappend unchained "$name output does not reach $next"
  }
}
verdict "spare chains" [expr {$flops > 0 && ![llength $unchained]}] \
  [expr {[llength $unchained] ? "[llength $unchained] faults: [join [lrange $unchained 0 9] {; }]" : "$flops spare flops in the chains, linked both ways"}]

# Reach: the farthest logic cell from a spare of each island kind, and the
# farthest register from a spare flop of its clock
set places [dict create]
foreach item $spares {
  lassign $item inst group
  set kind [kind_of $inst]
  if {$kind eq $spare_flop} {
    set kind $kind,[clock_source [[$inst findITerm CLK] getNet]]
  }
  dict lappend places $kind [$inst getLocation]
}
proc nearest {list x y} {
  set best 1e30
  foreach place $list {
    lassign $place px py
    set d [expr {abs($px - $x) + abs($py - $y)}]
    if {$d < $best} {
      set best $d
    }
  }
  return $best
}
set far {}
set worst 0.0
set worst_flop 0.0
set counted 0
# One place per island, its first cell, and the farthest that any island's
# cells lie from it, so that a cell within the limit less that spread of an
# island's place has each island kind within the limit
set island_places [dict create]
set spread 0
foreach item $spares {
  lassign $item inst group
  if {![regexp {^i[0-9]+$} $group]} continue
  lassign [$inst getLocation] x y
  if {![dict exists $island_places $group]} {
    dict set island_places $group [list $x $y]
  }
  lassign [dict get $island_places $group] ix iy
  set spread [expr {max($spread, abs($x - $ix) + abs($y - $iy))}]
}
set spread [microns $spread]
foreach kind $spare_island_kinds {
  if {![dict exists $places $kind]} {
    lappend far "no spare $kind"
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match spare_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  incr counted
  # the nearest island first; a cell beyond the limit from it is measured
  # against every spare of each kind
  set d [expr {[microns [nearest [dict values $island_places] $x $y]] + $spread}]
  if {$d > $reach_limit} {
    foreach kind $spare_island_kinds {
      if {![dict exists $places $kind]} continue
      set dk [microns [nearest [dict get $places $kind] $x $y]]
      set worst [expr {max($worst, $dk)}]
      if {$dk > $reach_limit} {
        lappend far [format "%s %.0f um from a %s" [$inst getName] $dk $kind]
      }
    }
  } else {
    set worst [expr {max($worst, $d)}]
  }
  if {[$inst findITerm $scan_data_pin] ne "NULL"} {
    set root [clock_source [[$inst findITerm CLK] getNet]]
    set domain [expr {$root eq "hclk" || [string match u_regs.* $root] ? "hclk" : "clk"}]
    set list [concat [expr {[dict exists $places $spare_flop,$domain] ? [dict get $places $spare_flop,$domain] : {}}] \
      [expr {$domain eq "hclk" && [dict exists $places $spare_flop,[dict get $spare_pools register_file clock]] ? [dict get $places $spare_flop,[dict get $spare_pools register_file clock]] : {}}]]
    set dk [expr {[llength $list] ? [microns [nearest $list $x $y]] : 1e9}]
    set worst_flop [expr {max($worst_flop, $dk)}]
    if {$dk > $reach_limit} {
      lappend far [format "%s %.0f um from a spare %s flop" [$inst getName] $dk $domain]
    }
  }
}
verdict "spare reach" [expr {$counted > 0 && ![llength $far]}] \
  [expr {[llength $far] ? "[llength $far] beyond $reach_limit um: [join [lrange $far 0 9] {; }]" \
    : [format "%d cells: a spare of each kind within %.0f um, a spare flop of the register's clock within %.0f um (limit %.0f um; islands spread over %.0f um)" $counted $worst $worst_flop $reach_limit $spread]}]

if {$failures} {
  puts "check_spares: $failures failed"
  exit 1
}
puts "check_spares: all passed"
