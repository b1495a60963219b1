# A revision as a metal-only change on the routed base: its logic on the
# base's spare cells, its wires on the lower metals alone (the
# specification, Revisions). No cell is added, removed, resized or moved.
source flow/settings.tcl
source flow/load.tcl
source flow/revision.tcl
source flow/extraction.tcl
source tools/layout_hooks.tcl
source flow/route_held.tcl

set revision $::env(REVISION)
set revision_build $::env(REVISION_BUILD)
set change_netlist $::env(REVISION_CHANGE)
set base_database $::env(REVISION_START)
# The kit's fanout limit, which the change's nets keep
set max_fanout 8

proc stage_dir {stage} {
  return [revision_dir $stage]
}
file mkdir [revision_dir final]

set_thread_count $thread_count
read_libraries
read_db $base_database
source $rc_settings
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers

set ::clock_tree_built 1
define_corners func $func_sdc
define_corners shift $shift_sdc shift_
set_mode func
set summary [open [revision_dir final]/summary.rpt w]
proc note {line} {
  puts $line
  puts $::summary $line
}

# Joins of the change, from the revision's own script
set registers [register_index]
set port_nets [dict create]
set load_moves {}
set driver_moves {}
set moved_loads {}
set register_names [dict create]
set register_clocks [dict create]
set register_spares {}
set register_suffixes [dict create]
set tap_spares {}
set tap_nets {}
set extra_nets {}
set chain_inserts {}
set timing_points {}
lassign [read_change_netlist $change_netlist] change_cells change_ports
source eco/$revision/layout.tcl

extract_agreed [revision_dir final] base {slow fast shift_slow shift_fast}
slack_figures final $summary base {slow fast shift_slow shift_fast} {clk hclk all}
point_slacks $summary base $timing_points

# Every cell as the base has it, fill and decap included
proc all_cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}
set base_places [all_cell_places]

global_route -start_incremental
set mapped [map_change $change_cells $change_ports]
foreach {rtl spare} $register_spares {
  note "revision: $rtl on $spare"
}

# The spare flop of each new register, for the equivalence check's copy of
# the netlist: spare name, then the register's name as synthesis gives it
set channel [open [revision_dir final]/registers.txt w]
foreach {rtl spare} $register_spares {
  puts $channel "$spare $rtl[dict get $register_suffixes $rtl]"
}
close $channel

# Nets whose pins changed: those of the spares taken, the ties they left,
# and the base nets whose loads or drivers moved
proc touched_nets {} {
  set touched $::spare_touched
  foreach inst [lmap item $::spares_used { [ord::get_db_block] findInst [lindex $item 0] }] {
    foreach pin [$inst getITerms] {
      # a spare flop keeps its leaf, its scan enable and its scan input
      if {[[$pin getMTerm] getName] in [list CLK $::clock_gate_test_pin $::scan_data_pin]} continue
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ni $::tap_nets} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach {port net endpoints} $::load_moves {
    dict set touched [$net getName] $net
    set target [dict get $::port_nets $port]
    dict set touched [$target getName] $target
  }
  foreach {net old} $::driver_moves {
    dict set touched [$net getName] $net
    dict set touched [$old getName] $old
  }
  foreach net $::extra_nets {
    dict set touched [$net getName] $net
  }
  return $touched
}

# Nets over the fanout limit take spare buffers.
dict for {name net} [touched_nets] {
  if {[is_spare_tie_net $net] || [$net getSigType] eq "CLOCK"} continue
  spare_fanout $net $spare_fanout_buffer
}
if {[info procs ::after_mapping] ne ""} {
  after_mapping
}

set nets [dict values [touched_nets]]
note "patch: [llength $spares_used] spare cells taken, [llength $moved_loads] loads moved, [llength $nets] nets to route"
route_change $nets [revision_dir final] $revision_layers

# Long wires of the change take spare buffers, at most two rounds. A
# driver slower than 0.4 ns at the slow corner drives about 200 um of
# wire or more, and gets a buffer beside it; a strong driver whose far loads
# see over 0.8 ns gets one halfway. A load over 0.04 pF takes the stronger
# buffer.
set spare_slew_limit 0.4
set spare_strong_load 0.04
set spare_strong_buffer sg13g2_buf_8
# A buffer farther than this from the driver adds more wire than it saves.
set spare_buffer_reach 150.0
extract_agreed [revision_dir final] patched {slow fast shift_slow shift_fast}
for {set round 1} {$round <= 2} {incr round} {
  set chosen {}
  foreach item [slow_change_nets [dict values [touched_nets]] $spare_slew_limit] {
    lassign $item net slew capacitance loads place
    set kind [expr {$capacitance > $spare_strong_load ? $spare_strong_buffer : $spare_fanout_buffer}]
    set reach [nearest_free_distance $kind [lindex [net_driver $net] 0] $place]
    set line [format "buffer round %d: %s, slew %.3f ns, %.3f pF%s" $round [$net getName] $slew $capacitance \
      [expr {[llength $place] ? ", halfway to the loads" : ""}]]
    if {$reach > $spare_buffer_reach} {
      note [format "%s, no spare %s within %.0f um" $line [string map {sg13g2_ ""} $kind] $spare_buffer_reach]
    } else {
      note [format "%s, a %s %.0f um away" $line [string map {sg13g2_ ""} $kind] $reach]
      lappend chosen [list $net $kind $loads $place]
    }
  }
  if {![llength $chosen]} break
  global_route -start_incremental
  set ::spare_touched [dict create]
  foreach item $chosen {
    spare_buffer {*}$item
  }
  route_change [dict values $::spare_touched] [revision_dir final] $revision_layers
  extract_agreed [revision_dir final] patched {slow fast shift_slow shift_fast}
}

# Hold at the endpoints that the change reaches: a spare delay cell ahead
# of each endpoint under the margin, at most two rounds
for {set round 1} {$round <= 2} {incr round} {
  set short {}
  foreach point $timing_points {
    set objects [expr {[string match */* $point] ? [get_pins -quiet $point] : [get_ports -quiet $point]}]
    foreach object $objects {
      foreach scene {fast shift_fast} {
        lassign [endpoint_slacks [revision_dir final]/hold.end -scenes $scene -path_delay min -to $object] worst
        if {$worst < $eco_hold_margin && [string match */* $point]} {
          lappend short [get_full_name $object]
          break
        }
      }
    }
  }
  if {![llength $short]} break
  global_route -start_incremental
  set ::spare_touched [dict create]
  foreach name [lsort -unique $short] {
    spare_delay [sta::sta_to_db_pin [get_pins $name]] $spare_delay_cell
  }
  set nets [dict values $::spare_touched]
  note "hold round $round: [llength [lsort -unique $short]] endpoints under $eco_hold_margin ns, [llength $nets] nets to route"
  route_change $nets [revision_dir final] $revision_layers
  extract_agreed [revision_dir final] patched {slow fast shift_slow shift_fast}
}

# The change moved, added, removed or resized no cell.
set after [all_cell_places]
set differ {}
dict for {name place} $base_places {
  if {![dict exists $after $name] || [dict get $after $name] ne $place} {
    lappend differ $name
  }
}
dict for {name place} $after {
  if {![dict exists $base_places $name]} {
    lappend differ $name
  }
}
if {[llength $differ]} {
  error "revision: [llength $differ] cells differ from the base: [lrange $differ 0 9]"
}

set used [dict create]
foreach item $spares_used {
  dict incr used [lindex $item 1]
}
note "spares used: [join [lmap {kind count} $used { string cat [string map {sg13g2_ ""} $kind] " " $count }] {, }]"
note [format "spare distance: mean %.1f um, largest %.1f um from the wanted place" \
  [expr {[tcl::mathop::+ {*}[lmap item $spares_used { lindex $item 2 }]] / [llength $spares_used]}] \
  [tcl::mathfunc::max {*}[lmap item $spares_used { lindex $item 2 }]]]
set channel [open [revision_dir final]/spares_used.txt w]
foreach item $spares_used {
  puts $channel [join $item " "]
}
close $channel

set violations [router_violations [revision_dir final]/drc.rpt]
set antennas [check_antennas -report_file [revision_dir final]/antenna.rpt]
note "router violations $violations, antenna violations $antennas"
check_wiring

save_stage final
file copy -force $::env(REVISION_CHAINS) [revision_dir final]/chains.txt

extract_agreed [revision_dir final] final {slow fast shift_slow shift_fast}
slack_figures final $summary patched {slow fast shift_slow shift_fast} {clk hclk all}
point_slacks $summary patched $timing_points
close $summary
report_checks -path_delay max -group_path_count $report_paths -sort_by_slack -fields {slew capacitance fanout} -digits 3 > [revision_dir final]/worst_paths.rpt
report_checks -path_delay min -group_path_count $report_paths -sort_by_slack -digits 3 > [revision_dir final]/worst_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > [revision_dir final]/electrical.rpt
set channel [open [revision_dir final]/electrical.rpt]
set line "electrical violations [regexp -all -line {VIOLATED} [read $channel]]"
close $channel
puts $line
