# Routing of a few changed nets while every other net keeps its wiring

set held_flow_dir [file dirname [file normalize [info script]]]
set held_def_script [file join [file dirname $held_flow_dir] scripts held_def.py]
set held_hooks [file join [file dirname $held_flow_dir] tools layout_hooks.tcl]

# route_held NETS DIR LAYERS: routes NETS (database nets or names) on LAYERS
# (FIRST-LAST, pins reached from below) and leaves every other net's wiring
# as it is. The router moves routed neighbours to make way, so it runs in a
# scratch process on a copy in which every other net is special, and only
# the changed nets' wires come back into this session.
proc route_held {nets dir layers} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dir [file normalize $dir]
  file mkdir $dir
  set started [clock milliseconds]

  # Changed nets, without wires
  set names {}
  foreach item $nets {
    if {[regexp {^_[0-9a-f]+_p_odb__dbNet$} $item]} {
      set net $item
    } else {
      set net [$block findNet $item]
      if {$net eq "NULL"} {
        error "route_held: no net $item"
      }
    }
    if {[$net isSpecial]} {
      error "route_held: [$net getName] is a special net"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend names [$net getName]
  }
  set names [lsort -unique $names]
  if {![llength $names]} {
    error "route_held: no nets to route"
  }
  set channel [open $dir/held_nets.txt w]
  puts $channel [join $names \n]
  close $channel

  # Scratch route from the patched DEF
  lassign [split $layers -] bottom top
  if {$top eq ""} {
    set top $bottom
  }
  foreach name [list $bottom $top] {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
      error "route_held: $name is not a routing layer"
    }
  }
  foreach name {drc.rpt held_routed.def held_routes.txt held_spliced.def held_result.def} {
    file delete $dir/$name
  }
  write_def $dir/held_patched.def
  set lefs [concat [list $::tech_lef $::cell_lef] $::macro_lefs]
  set channel [open $dir/held_scratch.tcl w]
  puts $channel [list source $::held_hooks]
  puts $channel [list source [file join $::held_flow_dir route_held.tcl]]
  puts $channel [list held_scratch_route $dir $lefs $bottom $top [ord::thread_count]]
  close $channel
  if {[catch {exec [info nameofexecutable] -exit $dir/held_scratch.tcl > $dir/held_scratch.log 2>@1}]} {
    set channel [open $dir/held_scratch.log]
    set errors [regexp -all -inline -line {^(?:\[ERROR|Error:).*$} [read $channel]]
    close $channel
    error "route_held: the scratch route failed, see $dir/held_scratch.log: [join $errors { }]"
  }
  set violations [router_violation_count $dir/drc.rpt]
  if {$violations > 0} {
    error "route_held: the router left $violations violations, see $dir/drc.rpt"
  }

  # Layers and vias that the changed nets may use: every routing layer up
  # to the top of LAYERS, since pins lie on the lowest
  set top_level [[$tech findLayer $top] getRoutingLevel]
  set wire_layers {}
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level > 0 && $level <= $top_level} {
      lappend wire_layers [$layer getName]
    }
  }
  set vias {}
  foreach via [$tech getVias] {
    if {[[$via getTopLayer] getRoutingLevel] <= $top_level} {
      lappend vias [$via getName]
    }
  }

  # Splice the changed nets' wiring into the patched DEF
  puts [exec python3 $::held_def_script splice --nets $dir/held_nets.txt --patched $dir/held_patched.def \
    --routed $dir/held_routed.def --layers $wire_layers --vias $vias \
    --routes $dir/held_routes.txt --out $dir/held_spliced.def]

  # The same wiring into this session, and the result checked against the
  # spliced DEF
  set count [read_held_routes $dir/held_routes.txt]
  write_def $dir/held_result.def
  puts [exec python3 $::held_def_script compare --nets $dir/held_nets.txt \
    --expected $dir/held_spliced.def --result $dir/held_result.def]
  foreach name {held_patched.def held_routed.def held_result.def} {
    file delete $dir/$name
  }
  puts [format "route_held: %d nets on %s, %d router violations, %.1f s" $count $layers $violations \
    [expr {([clock milliseconds] - $started) / 1000.0}]]
  return $count
}

proc router_violation_count {file} {
  if {![file exists $file]} {
    error "route_held: the router wrote no report $file"
  }
  set channel [open $file]
  set count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $count
}

# Wires from the records of held_def.py (net, path, point, via, rect), as
# the DEF reader builds them
proc read_held_routes {file} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set encoder [odb::dbWireEncoder]
  set net NULL
  set count 0
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    set words [split $line " "]
    switch -- [lindex $words 0] {
      net {
        if {$net ne "NULL"} {
          $encoder end
        }
        set name [join [lrange $words 1 end] " "]
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          error "route_held: no net $name in the session"
        }
        if {[$net getWire] ne "NULL"} {
          error "route_held: $name has wires already"
        }
        set rule [$net getNonDefaultRule]
        $encoder begin [odb::dbWire_create $net]
        incr count
      }
      path {
        set layer [$tech findLayer [lindex $words 1]]
        if {$rule ne "NULL" && [lindex $words 2] ne "taper"} {
          $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
        } else {
          $encoder newPath $layer ROUTED
        }
      }
      point {
        $encoder addPoint {*}[lrange $words 1 end]
      }
      via {
        set via [$tech findVia [lindex $words 1]]
        if {$via eq "NULL"} {
          error "route_held: no via [lindex $words 1]"
        }
        $encoder addTechVia $via
      }
      rect {
        $encoder addRect {*}[lrange $words 1 end]
      }
      default {
        error "route_held: bad record $line"
      }
    }
  }
  close $channel
  if {$net ne "NULL"} {
    $encoder end
  }
  return $count
}

# Scratch process: the patched DEF with every net but the changed ones
# made special, its wires turned into special wires, which the routers
# take as fixed shapes
proc held_scratch_route {dir lefs bottom top threads} {
  set_thread_count $threads
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $dir/held_patched.def
  set block [ord::get_db_block]

  set channel [open $dir/held_nets.txt]
  set changed [dict create]
  foreach name [split [string trim [read $channel]] \n] {
    dict set changed $name 1
  }
  close $channel

  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set shapes [wire_shapes $net]
    if {[llength $shapes]} {
      set special [odb::dbSWire_create $net ROUTED]
      foreach shape $shapes {
        odb::dbSBox_create $special {*}[lrange $shape 1 end] NONE
      }
      odb::dbWire_destroy [$net getWire]
    }
    $net setSpecial
    lappend held $net
  }
  puts "route_held: [llength $held] nets held, [dict size $changed] to route"
  set before [held_shapes $held]

  # Route
  set_routing_layers -signal $bottom-$top
  global_route -congestion_report_file $dir/held_congestion.rpt
  detailed_route -output_drc $dir/drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

  set moved 0
  foreach net $held old $before new [held_shapes $held] {
    if {$old ne $new} {
      puts "route_held: the router moved wires of held net [$net getName]"
      incr moved
    }
  }
  if {$moved} {
    error "route_held: the router moved wires of $moved held nets"
  }

  # The held nets go back to plain nets, without their wires, because the
  # DEF writer refuses special wires that are odd in width and length, as
  # some pin stubs are. The DEF then carries the changed nets' wiring alone.
  foreach net $held {
    $net destroySWires
    $net clearSpecial
  }
  write_def $dir/held_routed.def
}

# Shapes of each net's special wires, a list a net
proc held_shapes {nets} {
  set result {}
  foreach net $nets {
    set boxes {}
    foreach special [$net getSWires] {
      foreach box [$special getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lappend boxes [list [$via getName] {*}[$box getViaXY]]
        } else {
          lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    lappend result $boxes
  }
  return $result
}
