# Procedures of a revision's change on the routed base: the change logic
# from its synthesized netlist, joined to the base's registers and nets

source flow/split_groups.tcl

proc revision_dir {stage} {
  return $::revision_build/$stage
}

# Registers of the base by their RTL names, without the synthesis suffix
proc register_index {} {
  set index [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> base]} {
      dict set index [string map {\\ ""} $base] $inst
    }
  }
  return $index
}

proc register_net {name pin} {
  if {![dict exists $::registers $name]} {
    error "revision: register $name is not in the base"
  }
  set net [[[dict get $::registers $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "revision: $name/$pin is not connected"
  }
  return $net
}

proc register_output {name} {
  return [register_net $name Q]
}

# Net on a pin of a base instance, made if the pin has none
proc instance_pin_net {name pin} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "revision: no instance $name"
  }
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    error "revision: $name has no pin $pin"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${::revision}_[string map {[ _ ] _} $name.$pin]"]
    $term connect $net
  }
  return $net
}

# Name of a base-style register instance for an RTL register
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Instances of the change netlist: a list of {master name {pin net ..}}, and
# its ports by direction, one bit a name
proc read_change_netlist {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set ports [dict create]
  foreach {- direction range names} [regexp -all -inline {\n\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);} $text] {
    foreach name [split [string map {" " ""} $names] ,] {
      if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
        for {set bit $low} {$bit <= $high} {incr bit} {
          dict set ports "$name\[$bit\]" $direction
        }
      } else {
        dict set ports $name $direction
      }
    }
  }
  if {[regexp {\n\s*assign\s} $text]} {
    error "revision: $file has assignments, which the patch does not join"
  }
  set cells {}
  foreach {- master name body} [regexp -all -inline {\n\s*(sg13g2_\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
    set pins {}
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $body] {
      lappend pins $pin [string trim $net " \\"]
    }
    lappend cells [list $master $name $pins]
  }
  if {[llength $cells] == 0} {
    error "revision: $file holds no cells"
  }
  return [list $cells $ports]
}

# Joins: a change input reads a base net; a change output takes over the
# loads of a base net (scan data pins and the change's own cells aside), or
# drives a base net in place of its driver, whose output then feeds the
# change at the given input.
proc join_input {port net} {
  dict set ::port_nets $port $net
}

proc join_later {port} {
  dict set ::port_nets $port ""
}

proc join_loads {port net endpoints} {
  dict set ::port_nets $port [odb::dbNet_create [ord::get_db_block] "${::revision}_$port"]
  lappend ::load_moves $port $net $endpoints
}

# Registers, latches, clock gates and macros that a load pin's logic reaches
proc is_storage {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^sg13g2_(s?df|dl|s?lgcp)} [$master getName]]}
}

proc reached_storage {pin} {
  set reached [dict create]
  set seen [dict create]
  set pending [list $pin]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    set inst [$current getInst]
    if {[is_storage $inst]} {
      dict set reached [$inst getName] 1
      continue
    }
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    if {[dict size $seen] > 5000} {
      error "revision: the logic behind [$inst getName] is too wide to trace"
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal]} continue
      set net [$output getNet]
      if {$net eq "NULL"} continue
      foreach load [$net getITerms] {
        if {![$load isOutputSignal]} {
          lappend pending $load
        }
      }
    }
  }
  return [dict keys $reached]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc join_driver {port net input} {
  set old [odb::dbNet_create [ord::get_db_block] "${::revision}_${input}"]
  dict set ::port_nets $input $old
  dict set ::port_nets $port $net
  lappend ::driver_moves $net $old
}

# Puts the change's cells into the base, each at the mean place of the
# base cells that it shares nets with, or of the change cells placed before.
proc insert_change {cells ports} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  dict for {port direction} $ports {
    if {![dict exists $::port_nets $port]} {
      error "revision: change port $port is not joined"
    }
  }
  # old drivers onto the nets that feed the change
  foreach {net old} $::driver_moves {
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        $pin disconnect
        $pin connect $old
      }
    }
  }

  set new {}
  foreach cell $cells {
    lassign $cell master_name name pins
    if {[regexp {^(.*)(\$_[A-Z0-9_]+_)$} $name -> register suffix]} {
      if {![dict exists $::register_names $register]} {
        error "revision: change register $register has no RTL name"
      }
      set inst_name "[escaped [dict get $::register_names $register]]$suffix"
      set master_name [dict get $::scan_twins $master_name]
    } else {
      set inst_name "${::revision}_$name"
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "revision: no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master $inst_name]
    foreach {pin net_name} $pins {
      if {[dict exists $::port_nets $net_name]} {
        set net [dict get $::port_nets $net_name]
        if {$net eq ""} continue
      } else {
        set full "${::revision}_$net_name"
        set net [$block findNet $full]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block $full]
        }
      }
      set term [$inst findITerm $pin]
      if {$term eq "NULL"} {
        error "revision: $master_name has no pin $pin"
      }
      $term connect $net
    }
    lappend new $inst
  }

  # moved loads, after the change's inputs are connected
  move_loads $new

  # A base net that the change's loads take over the kit's fanout limit
  # gets a buffer for the change's loads, and for as many of its own as the
  # limit needs.
  set buffers {}
  dict for {port net} $::port_nets {
    if {$net eq "" || [dict get $ports $port] ne "input"} continue
    if {[net_load_count $net] <= $::max_fanout} continue
    set buffer [odb::dbInst_create $block [$db findMaster $::fanout_buffer] "${::revision}_fanout_[llength $buffers]"]
    set branch [odb::dbNet_create $block "${::revision}_fanout_net_[llength $buffers]"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    set own {}
    set others {}
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal] || [$pin getInst] eq $buffer} continue
      if {[lsearch -exact $new [$pin getInst]] >= 0} {
        lappend own $pin
      } elseif {[[$pin getMTerm] getName] ne $::scan_data_pin} {
        lappend others $pin
      }
    }
    set excess [expr {[net_load_count $net] - $::max_fanout - [llength $own]}]
    set moving [concat $own [lrange $others 0 [expr {$excess - 1}]]]
    if {[llength $moving] > $::max_fanout} {
      error "revision: [$net getName] needs more than one fanout buffer"
    }
    foreach pin $moving {
      $pin disconnect
      $pin connect $branch
    }
    lappend buffers $buffer
    puts "revision: [$buffer getName] takes [llength $moving] loads of [$net getName]"
  }
  lappend new {*}$buffers

  # places
  set pending $new
  set placed [dict create]
  for {set round 0} {[llength $pending] > 0 && $round < 20} {incr round} {
    set later {}
    foreach inst $pending {
      set xs {}
      set ys {}
      foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} continue
          set status [$neighbour getPlacementStatus]
          if {[lsearch -exact $new $neighbour] >= 0 && ![dict exists $placed [$neighbour getName]]} continue
          if {$status eq "NONE" || $status eq "UNPLACED"} continue
          if {[[$neighbour getMaster] isBlock]} continue
          lassign [$neighbour getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
      if {[llength $xs] == 0} {
        lappend later $inst
        continue
      }
      set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
      set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $inst setLocation $x $y
      $inst setOrient R0
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
    set pending $later
  }
  if {[llength $pending] > 0} {
    error "revision: [llength $pending] change cells have no placed neighbour"
  }

  # clock, scan and other joins of the revision's own script, by place
  if {[info procs ::after_insert] ne ""} {
    after_insert $new
  }
  return $new
}

# Legalizes the change's cells with every base cell held where it is
proc place_change {new} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# Cells as placed: master and place of each
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Cells that are new or changed since the places given
proc changed_cells {before} {
  set block [ord::get_db_block]
  set changed {}
  dict for {name place} [cell_places] {
    if {![dict exists $before $name] || [dict get $before $name] ne $place} {
      lappend changed [$block findInst $name]
    }
  }
  return $changed
}

# Nets with a pin on a cell that is new or changed since the places given,
# or whose pins were moved by the change
proc changed_nets {before extra} {
  set block [ord::get_db_block]
  set touched [dict create]
  dict for {name place} [cell_places] {
    if {[dict exists $before $name] && [dict get $before $name] eq $place} continue
    foreach pin [[$block findInst $name] getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net $extra {
    dict set touched [$net getName] $net
  }
  return [dict values $touched]
}

proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

proc router_violations {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $count
}

# A new register joins the nearest leaf net of the clock with a free slot,
# found on the candidate registers, and its scan chain right after the
# nearest of them whose scan enable net has a free slot too.
proc net_load_count {net} {
  set count 0
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} {
      incr count
    }
  }
  return $count
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# The port or clock gate at the root of a clock net, through the tree's
# buffers and inverters
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      if {[llength $ports] == 1} {
        return [[lindex $ports 0] getName]
      }
      return ""
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || ![regexp {^sg13g2_(buf|inv|clkbuf|clkinv)} [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [$input getNet]
  }
  return ""
}

# A load pin onto another net. A waiting spare flop next in a scan chain is
# dont_touch, which is lifted for the move and set again, since the spare
# still waits.
proc reconnect_pin {pin net} {
  set inst [$pin getInst]
  set term [[$pin getMTerm] getName]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $pin disconnect
  [$inst findITerm $term] connect $net
  $inst setDoNotTouch $held
}

proc join_register {inst patterns root} {
  set candidates {}
  dict for {name register} $::registers {
    if {[matches_any $name $patterns] && $register ne $inst} {
      lappend candidates [list [distance $inst $register] $name $register]
    }
  }
  set candidates [lsort -integer -index 0 $candidates]
  set clock NULL
  set link {}
  foreach candidate $candidates {
    lassign $candidate - name register
    set net [[$register findITerm CLK] getNet]
    if {$clock eq "NULL" && [net_load_count $net] < $::clock_leaf_sinks && [clock_root $net] eq $root} {
      set clock $net
    }
    set enable [[$register findITerm $::clock_gate_test_pin] getNet]
    if {$link eq "" && [net_load_count $enable] < $::scan_enable_fanout} {
      set output [[$register findITerm Q] getNet]
      set next {}
      foreach pin [$output getITerms] {
        if {![$pin isOutputSignal] && [[$pin getMTerm] getName] eq $::scan_data_pin} {
          lappend next $pin
        }
      }
      if {[llength $next] == 1} {
        set link [list $name $enable $output [lindex $next 0]]
      }
    }
    if {$clock ne "NULL" && $link ne ""} break
  }
  if {$clock eq "NULL" || $link eq ""} {
    error "revision: no free clock leaf or scan link for [$inst getName]"
  }
  lassign $link name enable before after
  [$inst findITerm CLK] connect $clock
  [$inst findITerm $::clock_gate_test_pin] connect $enable
  set output [[$inst findITerm Q] getNet]
  reconnect_pin $after $output
  [$inst findITerm $::scan_data_pin] connect $before
  lappend ::chain_inserts [string map {\\ ""} [$inst getName]] $name
  puts "revision: [$inst getName] on [$clock getName] ([net_load_count $clock] sinks) and [$enable getName], chained after $name"
  return [list $clock $enable $before $output]
}

# The base's chain order with the new registers in their places
proc write_chains {base_file file} {
  set channel [open $base_file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  foreach {name after} $::chain_inserts {
    set found 0
    set updated {}
    foreach line $lines {
      lassign $line chain position register
      if {$found} {
        if {$chain eq $chain_of_insert} {
          incr position
        }
        lappend updated [list $chain $position $register]
        continue
      }
      lappend updated [list $chain $position $register]
      if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $register -> base] && $base eq $after} {
        set found 1
        set chain_of_insert $chain
        lappend updated [list $chain [expr {$position + 1}] $name]
      }
    }
    if {!$found} {
      error "revision: $after is not in $base_file"
    }
    set lines $updated
  }
  set channel [open $file w]
  foreach line $lines {
    puts $channel [join $line " "]
  }
  close $channel
}

# Nets of a port behind the buffer that the flow put at it: the logic's
# side of an output's buffer, or the output of an input's buffer
proc port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL"} {
    error "revision: no port $name"
  }
  return [$port getNet]
}

proc port_buffer {net direction} {
  set found {}
  foreach pin [$net getITerms] {
    if {($direction eq "output") == [$pin isOutputSignal]} {
      set inst [$pin getInst]
      if {[regexp {^sg13g2_buf} [[$inst getMaster] getName]]} {
        lappend found $inst
      }
    }
  }
  if {[llength $found] != 1} {
    error "revision: [$net getName] has no single port buffer"
  }
  return [lindex $found 0]
}

proc output_logic_net {name} {
  set buffer [port_buffer [port_net $name] output]
  return [[$buffer findITerm A] getNet]
}

proc input_logic_net {name} {
  set buffer [port_buffer [port_net $name] input]
  return [[$buffer findITerm X] getNet]
}

# Worst setup and hold slack at the endpoints that the change touches, each
# given as register pins or ports
proc point_slacks {summary label points} {
  foreach point $points {
    if {[string match */* $point]} {
      set objects [get_pins $point]
    } else {
      set objects [get_ports $point]
    }
    if {[llength $objects] == 0} {
      error "revision: timing point $point matches nothing"
    }
    set line [format "%-10s %-34s" $label $point]
    foreach {scene side name} {slow max setup fast min hold shift_fast min shift_hold} {
      lassign [endpoint_slacks [revision_dir final]/point.end -scenes $scene -path_delay $side -to $objects] worst
      append line [format "  %s %7.3f" $name $worst]
    }
    puts $line
    puts $summary $line
  }
}

# Spare cells of the base (the specification, Spare cells): a spare is free
# while its data inputs hang on spare tie nets and a gate's output on none.
proc is_spare_tie_net {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [string match spare_*_tie* [[$pin getInst] getName]]
    }
  }
  return 0
}

proc spare_is_free {inst} {
  set name [$inst getName]
  if {![string match spare_* $name] || [string match spare_*_tie* $name]} {
    return 0
  }
  foreach pin [$inst getITerms] {
    set mterm [$pin getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set net [$pin getNet]
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {$net ne "NULL" && [$inst findITerm $::scan_data_pin] eq "NULL"} {
        return 0
      }
      continue
    }
    if {[$mterm getName] in [list CLK $::scan_data_pin $::clock_gate_test_pin RESET_B]} continue
    if {$net eq "NULL" || ![is_spare_tie_net $net]} {
      return 0
    }
  }
  return 1
}

proc free_spares {} {
  set free [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[spare_is_free $inst]} {
      dict lappend free [[$inst getMaster] getName] $inst
    }
  }
  return $free
}

# The nearest free spare of a kind to a place, on a leaf of the given clock
# root for a flop
proc take_spare {kind x y {root ""}} {
  set best NULL
  set distance 1e30
  if {![dict exists $::spares_free $kind]} {
    error "revision: no spare $kind in the base"
  }
  foreach inst [dict get $::spares_free $kind] {
    if {$root ne "" && [clock_root [[$inst findITerm CLK] getNet]] ne $root} continue
    lassign [$inst getLocation] sx sy
    set d [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $inst
    }
  }
  if {$best eq "NULL"} {
    error "revision: no free spare $kind[expr {$root ne {} ? " on $root" : {}}] is left"
  }
  dict set ::spares_free $kind [lsearch -all -inline -not -exact [dict get $::spares_free $kind] $best]
  # a spare, gate or flop, is dont_touch only while it waits
  $best setDoNotTouch 0
  lappend ::spares_used [list [$best getName] $kind [expr {$distance / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
  return $best
}

# A spare's pin leaves its tie, whose net is drawn again
proc untie {pin} {
  set net [$pin getNet]
  if {$net ne "NULL"} {
    dict set ::spare_touched [$net getName] $net
    $pin disconnect
  }
}

# The net of a change netlist's net name; a change flop's output takes the
# spare's own output net, which its scan chain already reads
proc change_net {name} {
  set block [ord::get_db_block]
  if {[dict exists $::port_nets $name]} {
    return [dict get $::port_nets $name]
  }
  if {[dict exists $::net_alias $name]} {
    return [dict get $::net_alias $name]
  }
  set full "${::revision}_$name"
  set net [$block findNet $full]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $full]
  }
  dict set ::net_alias $name $net
  return $net
}

proc alias_net {name net} {
  if {[dict exists $::port_nets $name]} {
    error "revision: a change flop drives the joined net $name"
  }
  if {[dict exists $::net_alias $name]} {
    set old [dict get $::net_alias $name]
    foreach pin [$old getITerms] {
      set inst [$pin getInst]
      set term [[$pin getMTerm] getName]
      $pin disconnect
      [$inst findITerm $term] connect $net
    }
    odb::dbNet_destroy $old
  }
  dict set ::net_alias $name $net
}

# Mean place of the placed cells on a change cell's nets
proc wanted_place {pins placed} {
  set xs {}
  set ys {}
  foreach {pin name} $pins {
    if {[dict exists $::port_nets $name]} {
      set net [dict get $::port_nets $name]
      if {$net eq ""} continue
      set cells [lmap term [$net getITerms] { $term getInst }]
    } elseif {[dict exists $::net_alias $name]} {
      set cells [lmap term [[dict get $::net_alias $name] getITerms] { $term getInst }]
    } else {
      continue
    }
    foreach cell $cells {
      if {[[$cell getMaster] isBlock] || [string match spare_*_tie* [$cell getName]]} continue
      lassign [$cell getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return {}
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# The change's cells on spares: each, in the order in which its nets reach
# placed cells, on the nearest free spare of its kind. A change flop goes on
# a spare flop of its clock's leaves (register_clocks, by RTL name), a tie
# cell's net on the nearest spare tie net of its level with room.
proc map_change {cells ports} {
  set block [ord::get_db_block]
  dict for {port direction} $ports {
    if {![dict exists $::port_nets $port]} {
      error "revision: change port $port is not joined"
    }
  }
  foreach {net old} $::driver_moves {
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        $pin disconnect
        $pin connect $old
      }
    }
  }
  set ::spares_free [free_spares]
  set ::spares_used [expr {[info exists ::tap_spares] ? $::tap_spares : {}}]
  set ::spare_touched [dict create]
  set ::net_alias [dict create]
  set mapped {}
  set ties {}
  set pending {}
  foreach cell $cells {
    lassign $cell master name pins
    if {[regexp {^sg13g2_tie(hi|lo)$} $master -> level]} {
      foreach {pin net} $pins {
        lappend ties $net [expr {$level eq "hi" ? "high" : "low"}]
      }
    } else {
      lappend pending $cell
    }
  }
  for {set round 0} {[llength $pending] && $round < 40} {incr round} {
    set later {}
    foreach cell $pending {
      lassign $cell master name pins
      # A register goes beside the cells that it drives, since its data
      # input has a whole cycle for the wire.
      set near $pins
      if {[regexp {\$_[A-Z0-9_]+_$} $name]} {
        set near [dict filter $pins key Q]
      }
      set place [wanted_place $near $mapped]
      if {$place eq ""} {
        lappend later $cell
        continue
      }
      lassign $place x y
      set root ""
      if {[regexp {^(.*)(\$_[A-Z0-9_]+_)$} $name -> register suffix]} {
        if {![dict exists $::register_names $register]} {
          error "revision: change register $register has no RTL name"
        }
        set rtl_name [dict get $::register_names $register]
        set root [dict get $::register_clocks $rtl_name]
        set spare [take_spare [dict get $::scan_twins $master] $x $y $root]
        lappend ::register_spares $rtl_name [$spare getName]
        dict set ::register_suffixes $rtl_name $suffix
      } else {
        set spare [take_spare $master $x $y]
      }
      foreach {pin name} $pins {
        set term [$spare findITerm $pin]
        if {$term eq "NULL"} {
          error "revision: [[$spare getMaster] getName] has no pin $pin"
        }
        if {$pin eq "CLK"} continue
        if {[$term isOutputSignal]} {
          if {[$term getNet] ne "NULL"} {
            alias_net $name [$term getNet]
          } else {
            $term connect [change_net $name]
          }
          continue
        }
        if {[dict exists $::port_nets $name] && [dict get $::port_nets $name] eq ""} continue
        if {[dict exists $ties $name]} {
          # a constant input: the spare's own tie of that level, if it has one
          set level [dict get $ties $name]
          if {$pin eq "RESET_B" && $level eq "high"} continue
          untie $term
          $term connect [nearest_tie_net $spare $level]
          continue
        }
        untie $term
        $term connect [change_net $name]
      }
      lappend mapped $spare
    }
    set pending $later
  }
  if {[llength $pending]} {
    error "revision: [llength $pending] change cells have no placed neighbour"
  }
  move_loads $mapped
  return $mapped
}

# Loads that a change output takes over: a load moves when all the storage
# that it reaches is the change's endpoints, and stays when none is. A
# repair buffer or inverter pair that reaches both is looked through, and
# its loads are judged in turn; any other load that reaches both can't be
# split here.
proc move_net_loads {net target new endpoints {inverted 0}} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    if {[[$pin getMTerm] getName] eq $::scan_data_pin} continue
    if {[lsearch -exact $new [$pin getInst]] >= 0} continue
    set inside 0
    set outside 0
    foreach name [reached_storage $pin] {
      if {[matches_any $name $endpoints]} {
        incr inside
      } else {
        incr outside
      }
    }
    if {$inside == 0} continue
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {$outside > 0 || $inverted} {
      set output [$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]]
      if {[regexp {^sg13g2_(buf|inv)_} $master] && $output ne "NULL" && [$output getNet] ne "NULL"} {
        move_net_loads [$output getNet] $target $new $endpoints [expr {$inverted ^ [string match sg13g2_inv_* $master]}]
        continue
      }
      error "revision: [$inst getName] on [$net getName] reaches both the change's endpoints and other registers"
    }
    # The net that loses the pin is routed again, also behind a buffer.
    lappend ::extra_nets $net
    $pin disconnect
    $pin connect $target
    lappend ::moved_loads [[$pin getInst] getName]/[[$pin getMTerm] getName]
  }
}
proc move_loads {new} {
  foreach {port net endpoints} $::load_moves {
    move_net_loads $net [dict get $::port_nets $port] $new $endpoints
  }
}

# A spare tie net of a level with room for one more pin, nearest to a cell
proc nearest_tie_net {inst level} {
  set pattern [expr {$level eq "high" ? "spare_*_tiehigh_*" : "spare_*_tielow_*"}]
  lassign [$inst getLocation] x y
  set best NULL
  set distance 1e30
  foreach tie [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$tie getName]]} continue
    set net [[lindex [lmap p [$tie getITerms] { if {![$p isOutputSignal]} continue; set p }] 0] getNet]
    if {[net_load_count $net] >= $::spare_tie_fanout} continue
    lassign [$tie getLocation] tx ty
    set d [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $net
    }
  }
  if {$best eq "NULL"} {
    error "revision: no spare tie $level with room"
  }
  dict set ::spare_touched [$best getName] $best
  return $best
}

# A net over the fanout limit gets spare buffers: its loads are split
# across the wider side into groups within the limit, and each group
# beyond the first hangs on the free spare buffer nearest to its centre.
proc spare_fanout {net kind} {
  set loads {}
  set fixed [llength [$net getBTerms]]
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    if {[[$pin getMTerm] getName] eq $::scan_data_pin} {
      incr fixed
      continue
    }
    lassign [[$pin getInst] getLocation] x y
    lappend loads [list $pin $x $y]
  }
  if {[llength $loads] + $fixed <= $::max_fanout} {
    return {}
  }
  # the scan loads stay, with the first group and the buffers
  set limit [expr {$::max_fanout - 1 - $fixed}]
  set groups [split_groups $loads $limit]
  set buffers {}
  foreach group [lrange $groups 1 end] {
    set x [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / [llength $group]}]
    set buffer [take_spare $kind $x $y]
    set input [lindex [lmap p [$buffer getITerms] { if {![$p isInputSignal]} continue; set p }] 0]
    set output [lindex [lmap p [$buffer getITerms] { if {![$p isOutputSignal]} continue; set p }] 0]
    untie $input
    $input connect $net
    set branch [odb::dbNet_create [ord::get_db_block] "[$net getName]_spare_[llength $buffers]"]
    $output connect $branch
    foreach item $group {
      set pin [lindex $item 0]
      set inst [$pin getInst]
      set term [[$pin getMTerm] getName]
      $pin disconnect
      [$inst findITerm $term] connect $branch
    }
    lappend buffers $buffer
    dict set ::spare_touched [$branch getName] $branch
    puts "revision: spare [$buffer getName] takes [llength $group] loads of [$net getName]"
  }
  dict set ::spare_touched [$net getName] $net
  return $buffers
}

# A spare delay cell ahead of a load pin, for hold
proc spare_delay {pin kind} {
  set net [$pin getNet]
  lassign [[$pin getInst] getLocation] x y
  set delay [take_spare $kind $x $y]
  set input [lindex [lmap p [$delay getITerms] { if {![$p isInputSignal]} continue; set p }] 0]
  set output [lindex [lmap p [$delay getITerms] { if {![$p isOutputSignal]} continue; set p }] 0]
  untie $input
  $input connect $net
  set branch [odb::dbNet_create [ord::get_db_block] "[$net getName]_delay_[llength $::spares_used]"]
  $output connect $branch
  set inst [$pin getInst]
  set term [[$pin getMTerm] getName]
  $pin disconnect
  [$inst findITerm $term] connect $branch
  dict set ::spare_touched [$net getName] $net
  dict set ::spare_touched [$branch getName] $branch
  puts "revision: spare [$delay getName] delays [$inst getName]/$term"
  return $delay
}

# The timing view's name of a database pin
proc sta_pin {pin} {
  set name [string map {\\ ""} [[$pin getInst] getName]]
  get_pins -quiet "[string map {[ \\[ ] \\]} $name]/[[$pin getMTerm] getName]"
}

# A spare buffer beside a net's driver takes the given loads, so that the
# driver sees a short wire and the buffer drives the long one.
proc spare_buffer {net kind loads {place {}}} {
  set driver [lindex [lmap p [$net getITerms] { if {![$p isOutputSignal]} continue; set p }] 0]
  lassign [[$driver getInst] getLocation] x y
  if {[llength $place]} {
    lassign $place x y
  }
  set buffer [take_spare $kind $x $y]
  set input [lindex [lmap p [$buffer getITerms] { if {![$p isInputSignal]} continue; set p }] 0]
  set output [lindex [lmap p [$buffer getITerms] { if {![$p isOutputSignal]} continue; set p }] 0]
  untie $input
  $input connect $net
  set branch [odb::dbNet_create [ord::get_db_block] "[$net getName]_buffered_[llength $::spares_used]"]
  $output connect $branch
  foreach pin $loads {
    reconnect_pin $pin $branch
  }
  dict set ::spare_touched [$net getName] $net
  dict set ::spare_touched [$branch getName] $branch
  puts "revision: spare [$buffer getName] drives [llength $loads] loads of [$net getName]"
  return $buffer
}

# Nets that spares drive whose driver's slew at the slow corner is over the
# limit. A base net is left as it is: drawn again, it could change the
# upper masks.
proc slow_change_nets {nets limit} {
  set slow {}
  foreach net $nets {
    if {[is_spare_tie_net $net] || [$net getSigType] ne "SIGNAL"} continue
    set driver [lindex [lmap p [$net getITerms] { if {![$p isOutputSignal]} continue; set p }] 0]
    if {$driver eq "" || ![string match spare_* [[$driver getInst] getName]]} continue
    set pin [sta_pin $driver]
    if {![llength $pin]} {
      error "revision: no timing pin for [[$driver getInst] getName]/[[$driver getMTerm] getName]"
    }
    set slew [get_property $pin slew_max]
    set loads [lmap p [$net getITerms] { if {[$p isOutputSignal]} continue; set p }]
    if {![llength $loads]} continue
    set capacitance [get_property [get_nets -of_objects $pin] capacitance]
    if {$slew > $limit} {
      lappend slow [list $net $slew $capacitance $loads {}]
      continue
    }
    # a long wire that a strong driver drives: a repeater halfway to the
    # loads' mean place
    set far 0.0
    foreach load $loads {
      set far [expr {max($far, [get_property [sta_pin $load] slew_max])}]
    }
    if {$far > 2 * $limit} {
      lassign [[$driver getInst] getLocation] dx dy
      set lx [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex [[$load getInst] getLocation] 0 }]] / [llength $loads]}]
      set ly [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex [[$load getInst] getLocation] 1 }]] / [llength $loads]}]
      lappend slow [list $net $far $capacitance $loads [list [expr {($dx + $lx) / 2}] [expr {($dy + $ly) / 2}]]]
    }
  }
  return $slow
}

proc net_driver {net} {
  lmap p [$net getITerms] { if {![$p isOutputSignal]} continue; set p }
}

# How far the nearest free spare of a kind lies from a pin, in um
proc nearest_free_distance {kind pin {place {}}} {
  lassign [[$pin getInst] getLocation] x y
  if {[llength $place]} {
    lassign $place x y
  }
  set best 1e30
  if {[dict exists $::spares_free $kind]} {
    foreach inst [dict get $::spares_free $kind] {
      lassign [$inst getLocation] sx sy
      set best [expr {min($best, abs($sx - $x) + abs($sy - $y))}]
    }
  }
  expr {$best / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Spare pins that the held wires shut in, from the scratch route's log
proc shut_in_pins {log} {
  if {![file readable $log]} {
    return {}
  }
  set channel [open $log]
  set text [read $channel]
  close $channel
  set pins {}
  foreach {- name pin} [regexp -all -inline {No access point for (\S+)/(\S+) \(} $text] {
    lappend pins $name $pin
  }
  return $pins
}

# A taken spare whose output the held wires shut in gives its connections to
# the nearest free spare of its kind and is tied again, dont_touch, as the
# base has it.
proc swap_spare {name} {
  set block [ord::get_db_block]
  set old [$block findInst $name]
  if {$old eq "NULL"} {
    error "revision: no spare $name"
  }
  set kind [[$old getMaster] getName]
  if {[$old findITerm $::scan_data_pin] ne "NULL"} {
    error "revision: spare flop $name is shut in"
  }
  lassign [$old getLocation] x y
  set new [take_spare $kind $x $y]
  foreach pin [$old getITerms] {
    set mterm [$pin getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    dict set ::spare_touched [$net getName] $net
    $pin disconnect
    set target [$new findITerm [$mterm getName]]
    untie $target
    $target connect $net
    if {[$mterm getIoType] eq "INPUT"} {
      $pin connect [nearest_tie_net $old low]
    }
  }
  $old setDoNotTouch 1
  set ::spares_used [lsearch -all -inline -not -index 0 $::spares_used $name]
  puts "revision: [$new getName] takes the place of $name, whose output is shut in"
  return $new
}

# Nets that the router's report names beside the changed ones, where their
# wires lie on the revisions' layers alone, so that drawing them again
# changes no upper mask
proc lower_neighbours {report} {
  set found {}
  if {![file readable $report]} {
    return $found
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  set top [[[ord::get_db_tech] findLayer [lindex [split $::revision_layers -] end]] getRoutingLevel]
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      set net [[ord::get_db_block] findNet [string map {\\ ""} $name]]
    }
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set name [$net getName]
    if {[dict exists $::spare_touched $name] || $name in $found} continue
    set low 1
    foreach shape [wire_shapes $net] {
      if {[lindex $shape 0] eq "via"} {
        set layer [[lindex $shape 1] getTopLayer]
      } else {
        set layer [lindex $shape 1]
      }
      if {[$layer getRoutingLevel] > $top} {
        set low 0
        break
      }
    }
    if {$low} {
      lappend found $name
    }
  }
  return $found
}

# route_held, again after each round while spare outputs are shut in or the
# router's violations name neighbours on the lower metals. A net left with
# a single pin, such as a tie whose every load a change took, loses its
# wire and is not routed.
proc route_change {nets dir layers} {
  set ::spare_touched [dict create]
  foreach net $nets {
    dict set ::spare_touched [$net getName] $net
  }
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    set routed {}
    dict for {name net} $::spare_touched {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        continue
      }
      lappend routed $net
    }
    if {![catch {route_held $routed $dir $layers} message]} {
      return
    }
    set pins [shut_in_pins $dir/held_scratch.log]
    set neighbours [lower_neighbours $dir/drc.rpt]
    if {(![llength $pins] && ![llength $neighbours]) || $attempt == 4} {
      error $message
    }
    # A base cell's pin that the held wires shut in can't be swapped; the
    # neighbours drawn again may free it.
    set base_pins {}
    foreach {name pin} $pins {
      set name [string map {\\ ""} $name]
      if {[string match spare_* $name]} {
        swap_spare $name
      } else {
        lappend base_pins $name/$pin
      }
    }
    if {[llength $base_pins]} {
      puts "revision: base pins shut in: $base_pins"
    }
    foreach name $neighbours {
      dict set ::spare_touched $name [[ord::get_db_block] findNet $name]
    }
    puts "revision: [expr {[llength $pins] / 2}] spares shut in, [llength $neighbours] neighbours on the lower metals drawn again: $neighbours"
  }
}

# The output of the spare buffer that the base hangs on an unused memory
# output (spare_taps), as the net that the change reads
proc tap_output {macro pin_name} {
  set net [instance_pin_net $macro $pin_name]
  set buffer NULL
  foreach pin [$net getITerms] {
    if {[string match spare_* [[$pin getInst] getName]]} {
      set buffer [$pin getInst]
    }
  }
  if {$buffer eq "NULL"} {
    error "revision: $macro/$pin_name has no spare buffer"
  }
  $buffer setDoNotTouch 0
  set output [lindex [lmap term [$buffer getITerms] { if {![$term isOutputSignal]} continue; set term }] 0]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create [ord::get_db_block] "${::revision}_tap_[[$buffer getMaster] getName]_[$buffer getName]"]
  }
  lappend ::tap_spares [list [$buffer getName] [[$buffer getMaster] getName] 0.0]
  lappend ::tap_nets [$net getName]
  return [$output getNet]
}

