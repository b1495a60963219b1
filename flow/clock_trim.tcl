# Trim of the gated words of clk on the routed wires

proc trim_loads {net} {
  lmap pin [$net getITerms] { if {[$pin isOutputSignal]} continue; set pin }
}

proc trim_output {inst} {
  $inst findITerm [expr {[string match *inv* [[$inst getMaster] getName]] ? "Y" : "X"}]
}

proc trim_arrival {iterm} {
  get_property [sta::db_to_sta_pin $iterm] arrival_max_rise
}

# The nets of a tap's tree, down to its gates, each with its polarity
proc tree_nets {net} {
  set nets [list [list $net 0]]
  set found {}
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net parity
    dict set found [$net getName] [list $net $parity]
    foreach pin [trim_loads $net] {
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^sg13g2_(buf|inv)_} $master]} continue
      lappend nets [list [[trim_output $inst] getNet] [expr {$parity ^ [string match *inv* $master]}]]
    }
  }
  return $found
}

# Clock arrivals of the registers behind a gate
proc gate_registers {gate} {
  set times {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [trim_loads $net] {
      set inst [$pin getInst]
      if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        lappend nets [[trim_output $inst] getNet]
      } else {
        lappend times [trim_arrival $pin]
      }
    }
  }
  return $times
}

proc clock_register_times {} {
  set times {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $::macro_masters} continue
    lappend times [get_property $pin arrival_max_rise]
  }
  return $times
}

# Every gate on a group tap's tree or on a tap of its own, with its tree
proc trim_words {} {
  set words {}
  foreach tap [[ord::get_db_block] getInsts] {
    if {![string match clk_tap_group_* [$tap getName]] && ![string match clk_branch_tap_* [$tap getName]]} continue
    set nets [tree_nets [[trim_output $tap] getNet]]
    dict for {name entry} $nets {
      foreach pin [trim_loads [lindex $entry 0]] {
        set gate [$pin getInst]
        if {[[$gate getMaster] getName] eq $::clock_gate_cell} {
          dict set words [$gate getName] [list $gate $nets [lindex $entry 1]]
        }
      }
    }
  }
  return $words
}

# One round: each word that holds a register near the earliest or the latest
# moves to the net of its tap's tree, of the same polarity and with room,
# that the present arrivals say brings the middle of its registers nearest
# the middle of the clock's spread without passing either end, or, where it
# is early and no net serves, behind a buffer of its own on its net. A net
# takes one word a round. Returns the moves, each as the gate, the net it
# left, the net it joined and the buffer added or "".
proc trim_round {goal} {
  global trim_count
  set times [clock_register_times]
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  puts [format "clock trim: registers %.3f to %.3f ns, spread %.3f ns" $earliest $latest [expr {$latest - $earliest}]]
  if {$latest - $earliest <= $goal} {
    return {}
  }
  set centre [expr {($earliest + $latest) / 2}]
  set moves {}
  set taken {}
  dict for {name word} [trim_words] {
    lassign $word gate nets parity
    set word_times [gate_registers $gate]
    set low [tcl::mathfunc::min {*}$word_times]
    set high [tcl::mathfunc::max {*}$word_times]
    if {$low > $earliest + $::clock_trim_reach && $high < $latest - $::clock_trim_reach} continue
    set clock_pin [$gate findITerm CLK]
    set current [$clock_pin getNet]
    set arrival [trim_arrival $clock_pin]
    set wire [expr {$arrival - [trim_arrival [trim_output [net_driver $current]]]}]
    set best ""
    set best_miss [expr {abs(($low + $high) / 2 - $centre) - 0.01}]
    dict for {other entry} $nets {
      lassign $entry net net_parity
      if {$net_parity != $parity || $net eq $current || $other in $taken
          || [llength [trim_loads $net]] >= $::clock_leaf_sinks} continue
      set shift [expr {[trim_arrival [trim_output [net_driver $net]]] + $wire - $arrival}]
      if {$low + $shift < $earliest || $high + $shift > $latest} continue
      set miss [expr {abs(($low + $high) / 2 + $shift - $centre)}]
      if {$miss < $best_miss} {
        set best $net
        set best_miss $miss
      }
    }
    set how ""
    set buffer ""
    if {$best eq "" && $high < $centre} {
      while {[[ord::get_db_block] findInst clock_trim_[incr trim_count]] ne "NULL"} {}
      set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::clock_trim_cell] clock_trim_$trim_count]
      set best [odb::dbNet_create [ord::get_db_block] clock_trim_net_$trim_count]
      $best setSigType CLOCK
      [$buffer findITerm A] connect $current
      [$buffer findITerm X] connect $best
      $buffer setLocation {*}[$gate getLocation]
      $buffer setPlacementStatus PLACED
      set how " behind a buffer"
    }
    if {$best eq ""} continue
    lappend taken [$best getName]
    puts [format "clock trim: %s, registers %.3f to %.3f ns, from %s to %s%s" $name $low $high [$current getName] [$best getName] $how]
    $clock_pin disconnect
    $clock_pin connect $best
    lappend moves [list [$gate getName] [$current getName] [$best getName] [expr {$buffer eq "" ? "" : [$buffer getName]}]]
  }
  return $moves
}

# Moves taken back: each gate returns to the net it left, and a buffer
# added for it is removed
proc undo_moves {moves} {
  set block [ord::get_db_block]
  foreach move $moves {
    lassign $move gate_name from to buffer_name
    set clock_pin [[$block findInst $gate_name] findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [$block findNet $from]
    puts "clock trim: $gate_name back on $from"
    if {$buffer_name ne ""} {
      odb::dbInst_destroy [$block findInst $buffer_name]
      odb::dbNet_destroy [$block findNet $to]
    }
  }
}

proc clock_spread {} {
  set times [clock_register_times]
  expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}
}

# A buffer of a tap's tree left with no load by the moves is removed, and
# the net that fed it is drawn again. Returns the names of those nets.
proc prune_clock_buffers {} {
  set fed {}
  set again 1
  while {$again} {
    set again 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
      set output [[trim_output $inst] getNet]
      if {$output eq "NULL" || [$output getSigType] ne "CLOCK" || [llength [trim_loads $output]]} continue
      set input [[$inst findITerm A] getNet]
      puts "clock trim: [$inst getName] drives nothing now and is removed"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      lappend fed [$input getName]
      set again 1
    }
  }
  return $fed
}
