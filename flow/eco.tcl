# Timing and electrical repair on the routed liger_rfi, rerouting only what moved
source flow/settings.tcl
source flow/load.tcl
source flow/decap.tcl
open_stage route

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers
file mkdir [stage_dir eco]

# Both corners of the functional mode, and the shift mode for hold
set ::clock_tree_built 1
define_corners func $func_sdc
define_corners shift $shift_sdc shift_
set_mode func

set summary [open [stage_dir eco]/summary.rpt w]

# Cells as routed: master and place of each
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Wires of every net on a new, resized or moved cell are drawn again.
proc reroute_changed {before label} {
  global block
  set after [cell_places]
  set changed {}
  dict for {name place} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $place} {
      lappend changed $name
    }
  }
  set touched [dict create]
  foreach name $changed {
    foreach pin [[$block findInst $name] getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco $label: [llength $changed] cells new or changed, [dict size $touched] nets rerouted"
  global_route -end_incremental -congestion_report_file [stage_dir eco]/congestion_$label.rpt
  detailed_route -output_drc [stage_dir eco]/drc.rpt -verbose 1
}

source flow/extraction.tcl
source flow/clock_trunk.tcl
source flow/lower_nets.tcl
keep_lower_nets
set scenes {slow fast shift_slow shift_fast}

# The clk branches, balanced on the routed wires: each round adds pads or
# steps a tap down where a branch arrives early, then reroutes what moved.
find_branch_taps
set ::pad_count [llength [lmap inst [$block getInsts] { if {![string match clk_trunk_pad_* [$inst getName]]} continue; set inst }]]
for {set round 1} {$round <= $trunk_balance_rounds} {incr round} {
  extract_agreed [stage_dir eco] balance $scenes
  set figures [branch_figures]
  print_branches "routed $round" $figures
  set step [pad_delay]
  if {$round == 1} {
    set target [latest_branch $figures]
  }
  puts [format "clock trunk: a pad adds %.3f ns, target %.3f ns" $step $target]
  set before [cell_places]
  if {![balance_round $figures $step $target]} break
  remove_fill
  trunk_routing_rules
  global_route -start_incremental
  detailed_placement
  check_placement
  reroute_changed $before balance_$round
}
# The last round's tunes are judged once more, and one that took its branch
# further past the target than it stood before is taken back.
extract_agreed [stage_dir eco] settle $scenes
set before [cell_places]
if {[balance_round [branch_figures] $step $target 1]} {
  remove_fill
  trunk_routing_rules
  global_route -start_incremental
  detailed_placement
  check_placement
  reroute_changed $before balance_settle
}
extract_agreed [stage_dir eco] routed $scenes
set figures [branch_figures]
print_branches balanced $figures

# The words of the gated groups, trimmed on the routed wires: the tree
# builder balances a group's gates on branch delays measured before the
# gates took their places, which in r26 left 0.18 ns of skew
source flow/clock_trim.tcl
set trim_count 0

# The nets of the moves drawn again, with any new or removed cell's
proc reroute_nets {names label} {
  global block scenes
  set before [cell_places]
  remove_fill
  trunk_routing_rules
  global_route -start_incremental
  detailed_placement
  check_placement
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  reroute_changed $before $label
  extract_agreed [stage_dir eco] $label $scenes
}
proc move_nets {moves} {
  set names {}
  foreach move $moves {
    lappend names {*}[lrange $move 1 2]
  }
  return $names
}

# A round that does not narrow the spread is taken back, and the trim ends.
# Buffers that the moves left with no load go last.
set spread [clock_spread]
for {set round 1} {$round <= $clock_trim_rounds} {incr round} {
  set moves [trim_round $clock_trim_goal]
  if {![llength $moves]} break
  reroute_nets [move_nets $moves] trim_$round
  set after [clock_spread]
  puts [format "clock trim: round %d, spread %.3f to %.3f ns" $round $spread $after]
  if {$after > $spread - 0.002} {
    set names [move_nets $moves]
    undo_moves $moves
    reroute_nets $names trim_back
    break
  }
  set spread $after
}
set fed [prune_clock_buffers]
if {[llength $fed]} {
  reroute_nets $fed trim_pruned
}
slack_figures eco $summary routed $scenes {clk hclk all}

# Repair with the routed parasitics, then legalize. Cells already placed
# may make room for new ones: held in place, they left the new hold
# buffers of r06 far from their nets in the crowded history windows.
set before [cell_places]
remove_fill
global_route -start_incremental
repair_around_rewired {
  repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin
  repair_with_revision_room {
    repair_timing -setup -setup_margin $eco_setup_margin -copy_registers off
  }
  repair_timing -hold -hold_margin $eco_hold_margin -copy_registers off
  repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin
}
detailed_placement
check_placement
reroute_changed $before timing

# Nets that the first round moved can come out longer than repair
# estimated, so slew and capacitance are repaired once more on the new
# wires. Hold is repaired again too: the first round judges a new hold
# buffer's wires by estimate, and routed beside its driver the buffer gave
# less delay than that (r23: 0.019 ns left of the 0.05 ns margin).
extract_agreed [stage_dir eco] repaired $scenes
slack_figures eco $summary first_round {fast shift_fast} {clk hclk all}
set before [cell_places]
global_route -start_incremental
repair_around_rewired {
  repair_timing -hold -hold_margin $eco_hold_margin -copy_registers off
  repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin
}
detailed_placement
check_placement
reroute_changed $before electrical

filler_placement $fill_cells
global_connect
check_placement

# Router figures
set violations 0
if {[file exists [stage_dir eco]/drc.rpt]} {
  set channel [open [stage_dir eco]/drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
set antennas [check_antennas -report_file [stage_dir eco]/antenna.rpt]
set line "router violations $violations, antenna violations $antennas"
puts $line
puts $summary $line
check_wiring

save_stage eco

extract_agreed [stage_dir eco] final $scenes
slack_figures eco $summary repaired {slow fast shift_slow shift_fast} {clk hclk all}
close $summary
report_checks -path_delay max -group_path_count $report_paths -sort_by_slack -fields {slew capacitance fanout} -digits 3 > [stage_dir eco]/worst_paths.rpt
report_checks -path_delay min -group_path_count $report_paths -sort_by_slack -digits 3 > [stage_dir eco]/worst_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_dir eco]/electrical.rpt
report_design_area
