# Scan chains of liger_rfi, stitched by location after placement
source flow/settings.tcl
source flow/load.tcl
source flow/split_groups.tcl
open_stage spares

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band_height [expr {round($scan_band_rows * $row_height * $dbu)}]
set_routing_layers -signal $signal_layers

# Scan flops of each clock, with their centres
proc odb_name {name} {
  string map {[ \\[ ] \\]} $name
}
set domain_of [dict create]
set place_of [dict create]
dict for {clock chains} $scan_chains {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [odb_name [get_full_name $cell]]]
    if {[$inst findITerm $scan_data_pin] eq "NULL"} continue
    set box [$inst getBBox]
    dict set place_of $inst [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict set domain_of $inst $clock
    lappend flops $inst
  }
  set flops_of($clock) $flops
}
foreach inst [$block getInsts] {
  if {[$inst findITerm $scan_data_pin] ne "NULL" && ![dict exists $domain_of $inst]} {
    error "scan flop [$inst getName] has no clock of the chains"
  }
}

# A strip's order: down its west half and up its east half, in bands of
# rows, each band crossed the other way from the one before.
proc strip_order {flops} {
  global place_of core band_height
  set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst [lindex [dict get $place_of $inst] 0] }]]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach part [list [lrange $by_x 0 $half-1] [lrange $by_x $half end]] direction {down up} {
    set keyed {}
    foreach item $part {
      set inst [lindex $item 0]
      lassign [dict get $place_of $inst] x y
      set band [expr {($y - [$core yMin]) / $band_height}]
      if {$direction eq "down"} {
        set band [expr {-$band}]
      }
      if {$band % 2} {
        set x [expr {-$x}]
      }
      lappend keyed [list $inst $band $x]
    }
    foreach item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
      lappend order [lindex $item 0]
    }
  }
  return $order
}

# Register instances whose data input is fed from another clock
proc crosses_clocks {inst} {
  global domain_of block
  set own [dict get $domain_of $inst]
  set pin [get_pins [$inst getName]/D]
  foreach cell [get_fanin -to $pin -startpoints_only -only_cells] {
    set source [$block findInst [odb_name [get_full_name $cell]]]
    if {$source ne "NULL" && [dict exists $domain_of $source] && [dict get $domain_of $source] ne $own} {
      return 1
    }
  }
  return 0
}

# Flop that a synchronizer's first stage feeds
proc second_stage {inst} {
  foreach sink [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$sink getMTerm] getName] eq "D"} {
      return [$sink getInst]
    }
  }
  error "synchronizer stage [$inst getName] feeds no second stage"
}

# Chains of equal length, in strips west to east
set chain_of [dict create]
dict for {clock chains} $scan_chains {
  set flops [lmap item [lsort -integer -index 1 [lmap inst $flops_of($clock) { list $inst [lindex [dict get $place_of $inst] 0] }]] { lindex $item 0 }]
  set count [llength $chains]
  set start 0
  foreach chain $chains {
    set length [expr {([llength $flops] - $start) / $count}]
    dict set chain_of $chain [strip_order [lrange $flops $start [expr {$start + $length - 1}]]]
    incr start $length
    incr count -1
  }
}

# Each synchronizer's second stage follows its first stage, so that the
# first stage feeds nothing else and no chain ends on it. A chain whose last
# flop takes data from the other clock ends on the nearest flop that doesn't.
set first_stages {}
dict for {chain flops} $chain_of {
  foreach inst $flops {
    if {[string match $sync_first_stage [$inst getName]]} {
      set second [second_stage $inst]
      if {[dict get $domain_of $second] ne [dict get $domain_of $inst]} {
        error "synchronizer [$inst getName] changes clock between its stages"
      }
      lappend first_stages $inst $second
    }
  }
}
foreach {first second} $first_stages {
  dict for {chain flops} $chain_of {
    set flops [lsearch -all -inline -not -exact $flops $second]
    set at [lsearch -exact $flops $first]
    if {$at >= 0} {
      set flops [linsert $flops $at+1 $second]
    }
    dict set chain_of $chain $flops
  }
}
dict for {chain flops} $chain_of {
  set at [expr {[llength $flops] - 1}]
  while {[lindex $flops $at] in $first_stages || [crosses_clocks [lindex $flops $at]]} {
    incr at -1
  }
  set last [lindex $flops $at]
  dict set chain_of $chain [concat [lreplace $flops $at $at] [list $last]]
}

# A port's place, moved just inside the core
proc port_place {bterm} {
  global core
  set box [$bterm getBBox]
  set x [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2))}]
  list $x $y
}
proc port_buffer {name bterm} {
  global db block scan_port_buffer
  set buffer [odb::dbInst_create $block [$db findMaster $scan_port_buffer] $name]
  $buffer setLocation {*}[port_place $bterm]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Stitching: scan_in buffer, Q to scan data in along the chain, buffer to scan_out
set scan_wire 0
set ties {}
dict for {chain flops} $chain_of {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set head [port_buffer scan_in_buffer_$chain $scan_in]
  [$head findITerm A] connect [$scan_in getNet]
  set previous [odb::dbNet_create $block scan_in_buffered_$chain]
  [$head findITerm X] connect $previous
  set last_place [port_place $scan_in]
  foreach inst $flops {
    [$inst findITerm $scan_data_pin] connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_[$inst getId]_q]
      [$inst findITerm Q] connect $previous
    }
    lassign [dict get $place_of $inst] x y
    set scan_wire [expr {$scan_wire + abs($x - [lindex $last_place 0]) + abs($y - [lindex $last_place 1])}]
    set last_place [list $x $y]
  }

  # The netlist ties scan_out low, through a port buffer, until the chains
  # exist. That buffer now takes the chain's end, or a new one if the tie
  # drives the port itself.
  set out_net [$scan_out getNet]
  foreach pin [$out_net getITerms] {
    if {![$pin isOutputSignal]} continue
    set driver [$pin getInst]
    if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
      lappend ties [$pin getNet]
      $pin disconnect
      set driver [port_buffer scan_out_buffer_$chain $scan_out]
      [$driver findITerm X] connect $out_net
    } else {
      lappend ties [[$driver findITerm A] getNet]
      [$driver findITerm A] disconnect
    }
    [$driver findITerm A] connect $previous
  }
}

# Tie cells left without loads go, with their nets.
foreach net [lsort -unique $ties] {
  set pins [$net getITerms]
  if {[llength $pins] == 1 && [llength [$net getBTerms]] == 0} {
    set tie [[lindex $pins 0] getInst]
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
  }
}

foreach inst [$block getInsts] {
  set pin [$inst findITerm $scan_data_pin]
  if {$pin ne "NULL" && [$pin getNet] eq "NULL"} {
    error "scan flop [$inst getName] is on no chain"
  }
}

# Chain order for the shift simulation, position 0 next to scan_in
file mkdir [stage_dir stitch]
set order [open [stage_dir stitch]/chains.txt w]
dict for {chain flops} $chain_of {
  set position 0
  foreach inst $flops {
    puts $order "$chain $position [string map {\\ {}} [$inst getName]]"
    incr position
  }
  puts [format "chain %d: %d flops of %s" $chain [llength $flops] [dict get $domain_of [lindex $flops 0]]]
}
close $order
puts [format "scan wire between flops: %.0f mm" [expr {$scan_wire / double($dbu) / 1000}]]

# scan_en tree, built by location: the enable pins are split in halves
# across the wider side until groups of at most 8 remain, each group gets a
# buffer at its centre, and the buffers are grouped the same way up to the
# port's buffer. repair_design alone strung buffers in long chains across
# the macro rows (r08).
proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The port buffer: the placed repair skips ports held by case analysis.
set enable_port [$block findBTerm $scan_enable_port]
set port_net [$enable_port getNet]
set port_loads [$port_net getITerms]
set first_load [[lindex $port_loads 0] getInst]
set first_master [[$first_load getMaster] getName]
if {[llength $port_loads] == 1 && [string match sg13g2_buf_* $first_master]} {
  set enable_net [[$first_load findITerm X] getNet]
} else {
  set root [port_buffer scan_en_port_buffer $enable_port]
  set enable_net [odb::dbNet_create $block scan_en_buffered]
  foreach pin $port_loads {
    $pin disconnect
    $pin connect $enable_net
  }
  [$root findITerm A] connect $port_net
  [$root findITerm X] connect $enable_net
}
# Buffers and inverter pairs that the placed repair put on the enable go,
# and their loads hang on the port buffer's net.
proc enable_sinks {net {inverted 0}} {
  global old_buffers
  set sinks {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    set master [[[$pin getInst] getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      lappend old_buffers [$pin getInst]
      lappend sinks {*}[enable_sinks [[[$pin getInst] findITerm X] getNet] $inverted]
    } elseif {[string match sg13g2_inv_* $master]} {
      lappend old_buffers [$pin getInst]
      lappend sinks {*}[enable_sinks [[[$pin getInst] findITerm Y] getNet] [expr {!$inverted}]]
    } elseif {$inverted} {
      error "[[$pin getInst] getName] takes $::scan_enable_port inverted"
    } else {
      lappend sinks $pin
    }
  }
  return $sinks
}
set old_buffers {}
set sinks [enable_sinks $enable_net]
foreach pin $sinks {
  $pin disconnect
  $pin connect $enable_net
}
foreach buffer $old_buffers {
  set net [[$buffer findITerm [expr {[$buffer findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
  odb::dbInst_destroy $buffer
  if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "scan_en: [llength $sinks] enable pins, [llength $old_buffers] repair buffers removed"

set items [lmap pin $sinks { list $pin {*}[inst_centre [$pin getInst]] }]
set level 0
set tree_buffers 0
while {[llength $items] > $scan_enable_fanout} {
  set master [$db findMaster [lindex $scan_enable_buffers [expr {min($level, [llength $scan_enable_buffers] - 1)}]]]
  set next {}
  foreach group [split_groups $items $scan_enable_fanout] {
    set x 0
    set y 0
    foreach item $group {
      set x [expr {$x + [lindex $item 1]}]
      set y [expr {$y + [lindex $item 2]}]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    set buffer [odb::dbInst_create $block $master scan_en_buffer_${level}_$tree_buffers]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block scan_en_branch_${level}_$tree_buffers]
    [$buffer findITerm X] connect $net
    foreach item $group {
      set pin [lindex $item 0]
      $pin disconnect
      $pin connect $net
    }
    lappend next [list [$buffer findITerm A] $x $y]
    incr tree_buffers
  }
  set items $next
  incr level
}
foreach item $items {
  set pin [lindex $item 0]
  $pin disconnect
  $pin connect $enable_net
}
puts "scan_en tree: $tree_buffers buffers on $level levels below the port buffer"

# The other case-held port, test_mode, is buffered on request.
global_connect
repair_design -case_ports
detailed_placement
check_placement

# scan_en tree and fanout limit. The tree's buffers become dont_touch: the
# timing repair after the clock tree otherwise took 1,085 of them out and
# buffered their loads again for area (r24), since the functional mode holds
# scan_en at 0 and times none of it.
proc enable_tree {net depth} {
  global deepest widest buffers
  set deepest [expr {max($deepest, $depth)}]
  set loads 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    incr loads
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    foreach {pattern output} {sg13g2_buf_* X sg13g2_inv_* Y} {
      if {[string match $pattern $master]} {
        incr buffers
        $inst setDoNotTouch 1
        enable_tree [[$inst findITerm $output] getNet] [expr {$depth + 1}]
      }
    }
  }
  set widest [expr {max($widest, $loads)}]
}
set deepest 0
set widest 0
set buffers 0
enable_tree [[$block findBTerm $scan_enable_port] getNet] 0
puts "scan_en tree: $buffers buffers, $deepest levels, largest fanout $widest"
if {$widest > 8} {
  error "scan_en tree drives more than 8 loads from one net"
}

save_stage stitch
