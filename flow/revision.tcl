# Procedures of a revision's change on the routed base: the change logic
# from its synthesized netlist, joined to the base's registers and nets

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
  # A load moves when all that it reaches are the change's endpoints, and
  # stays when none is; a load that reaches both can't be split here.
  foreach {port net endpoints} $::load_moves {
    set target [dict get $::port_nets $port]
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
      if {$outside > 0} {
        error "revision: [[$pin getInst] getName] on [$net getName] reaches both the change's endpoints and other registers"
      }
      $pin disconnect
      $pin connect $target
      lappend ::moved_loads [[$pin getInst] getName]/[[$pin getMTerm] getName]
    }
  }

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
  $after disconnect
  $after connect $output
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
