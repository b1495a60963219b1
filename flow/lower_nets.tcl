# Nets that a metal-only revision draws again, kept on the revisions' layers

# The spares' tie nets, and the base nets that the pending revisions rewire
# (settings: revision_rewired_pins and revision_rewired_ports)
proc lower_metal_nets {} {
  set block [ord::get_db_block]
  set nets [dict create]
  set found [dict create]
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string match spare_*_tie* $name]} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          dict set nets [[$pin getNet] getName] [$pin getNet]
        }
      }
      continue
    }
    foreach {pattern pin_name} $::revision_rewired_pins {
      if {![string match $pattern $name]} continue
      # gates that synthesis named after a register have no such pin
      set pin [$inst findITerm $pin_name]
      if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        dict set nets [[$pin getNet] getName] [$pin getNet]
        dict incr found $pattern
      }
    }
  }
  foreach {pattern pin_name} $::revision_rewired_pins {
    if {![dict exists $found $pattern]} {
      error "lower nets: no net on $pattern/$pin_name"
    }
  }
  foreach port $::revision_rewired_ports {
    set term [$block findBTerm $port]
    if {$term eq "NULL"} {
      error "lower nets: no port $port"
    }
    set output [expr {[$term getIoType] eq "OUTPUT"}]
    set found 0
    foreach pin [[$term getNet] getITerms] {
      set inst [$pin getInst]
      if {![regexp {^sg13g2_buf} [[$inst getMaster] getName]]} continue
      set logic [$inst findITerm [expr {$output ? "A" : "X"}]]
      dict set nets [[$logic getNet] getName] [$logic getNet]
      set found 1
    }
    if {!$found} {
      error "lower nets: port $port has no port buffer"
    }
  }
  return [dict values $nets]
}

proc keep_lower_nets {} {
  set nets [lower_metal_nets]
  # The spare flops' scan outputs, which a revision draws again when it
  # takes the flop
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_*_sdfrbpq* [$inst getName]]} continue
    set net [[$inst findITerm Q] getNet]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  foreach net $nets {
    keep_to_layers [$net getName] $::revision_layers
  }
  puts "lower nets: [llength $nets] nets kept on $::revision_layers"
  return [llength $nets]
}

# Runs a repair with those nets dont_touch, so that it puts no buffer on
# them and a revision finds their loads where the base's logic has them. A
# repair inverter pair on a threshold net hid the flag compare from
# revision 1's script and from its spare pool (r21).
proc repair_around_rewired {body} {
  set nets [lower_metal_nets]
  foreach net $nets {
    $net setDoNotTouch 1
  }
  set status [catch {uplevel 1 $body} result options]
  foreach net $nets {
    $net setDoNotTouch 0
  }
  return -options $options $result
}

# Setup repair with room left for revision 1 on the registers that its
# change feeds
proc repair_with_revision_room {body} {
  set pins [get_pins [lmap pattern $::revision_room_registers { string cat $pattern /CLK }]]
  set_clock_uncertainty -setup [expr {$::clk_setup_uncertainty + $::revision_room_ns}] $pins
  set status [catch {uplevel 1 $body} result options]
  set_clock_uncertainty -setup $::clk_setup_uncertainty $pins
  return -options $options $result
}
