# Clock trees of clk and hclk, then setup and hold repair at both corners
source flow/settings.tcl
source flow/load.tcl
open_stage stitch

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers
file mkdir [stage_dir cts]

# Macro clock pins lead the register tree
# The tree builder takes a latency set on a sink as skew to build, and
# removes the latency once the tree stands.
set macro_clock_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
    lappend macro_clock_pins $pin
  }
}
puts "[llength $macro_clock_pins] macro clock pins lead by $macro_clock_lead ns"
set_clock_latency [expr {-$macro_clock_lead}] $macro_clock_pins

# Each clock gate stands at the centre of its registers, which shortens
# the tree below it. The placer puts a gate near its enable's driver,
# which for a word of a delay line lies at one end of the word's flops.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
  set x 0
  set y 0
  set loads 0
  foreach pin [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$pin isOutputSignal]} continue
    set box [[$pin getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    incr loads
  }
  set master [$inst getMaster]
  $inst setLocation [expr {$x / $loads - [$master getWidth] / 2}] [expr {$y / $loads - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement

# The clk trunk, then the tree builder below its taps, behind each clock
# gate and on hclk
source flow/clock_trunk.tcl
set_wire_rc -clock -layer $trunk_estimate_layer
set_cts_config -buf_list $clock_tree_cells
set tap_nets [build_clock_trunk clk]
set gates [lmap inst [$block getInsts] { if {[[$inst getMaster] getName] ne $clock_gate_cell} continue; set inst }]
set gated_nets [lmap inst $gates { [[$inst findITerm GCLK] getNet] getName }]

# Gated branches first, with each gate still on its region's tap, which
# gives each gate's branch delay from its clock pin to its registers.
build_clock_trees $gated_nets $clock_leaf_sinks $clock_tree_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set gate_leads [gate_branch_delays $gates]
dict for {gate lead} $gate_leads {
  puts [format "clock gate %s: branch %.3f ns" $gate $lead]
}

# A clk gate whose branch is longer than a region's tree can lead leaves
# its region, to be fed from the trunk. The others, the hclk gate and the
# SRAM clock pins stay on their trees and lead, which the tree builder
# builds as skew.
set ::branch_taps {}
set clk_gates {}
foreach inst $gates {
  set pin [$inst findITerm CLK]
  set net [[$pin getNet] getName]
  set lead [dict get $gate_leads [$inst getName]]
  if {[string match clk_tap_* $net] && $lead > $trunk_region_gate_lead} {
    lappend clk_gates $inst
    $pin disconnect
    dict set ::trunk_sinks $net [lsearch -all -inline -not -exact [dict get $::trunk_sinks $net] [$inst getName]/CLK]
  } else {
    set_clock_latency [expr {-$lead}] [get_pins [$inst getName]/CLK]
  }
}

set macro_pins {}
foreach pin $macro_clock_pins {
  set iterm [sta::sta_to_db_pin $pin]
  set net [[$iterm getNet] getName]
  set inst [[$iterm getInst] getName]
  dict lappend macro_pins $inst $iterm
  $iterm disconnect
  dict set ::trunk_sinks $net [lsearch -all -inline -not -exact [dict get $::trunk_sinks $net] $inst/[[$iterm getMTerm] getName]]
}

# Each region below its tap, and hclk from its port. The kit's fanout
# limit is set on the design, since the tree builder otherwise holds only
# its leaves to it.
set_max_fanout $clock_leaf_sinks [current_design]
set tap_names [lmap net $tap_nets { $net getName }]
build_clock_trees [concat $tap_names hclk] $clock_leaf_sinks $clock_tree_skew 1
foreach inst $gates {
  if {$inst ni $clk_gates} {
    unset_clock_latency [get_pins [$inst getName]/CLK]
  }
}
set_propagated_clock [all_clocks]
foreach net $tap_nets {
  puts "tree: [$net getName] drives [llength [lmap pin [$net getITerms] { if {[$pin isOutputSignal]} continue; set pin }]] pins"
}
estimate_parasitics -placement
set figures [branch_figures]
print_branches regions $figures
set latest [tcl::mathfunc::max {*}[lmap {branch figure} $figures { if {![string match tap:* $branch]} continue; lindex $figure 0 }]]

# A tap for each of those gates, beside it, on the latest trunk net that
# leaves room for its branch: the root's, the centre's or the nearest
# column's
proc nearest_column_net {x y} {
  set nearest ""
  set distance 1e9
  foreach column [lmap i [[ord::get_db_block] getInsts] { if {![string match clk_trunk_column_* [$i getName]]} continue; set i }] {
    lassign [trunk_box $column] cx0 cy0 cx1 cy1
    set d [expr {abs(($cx0 + $cx1) / 2 - $x) + abs(($cy0 + $cy1) / 2 - $y)}]
    if {$d < $distance} {
      set distance $d
      set nearest [trunk_output $column]
    }
  }
  return $nearest
}
set count 0
set groups {}
foreach inst $clk_gates {
  dict lappend groups [gate_group [$inst getName]] $inst
}

# A gate alone gets a tap beside it. The gates of a group, such as the
# words of a delay line, share one tap at their centre, and the tree
# builder builds the tap's tree to their clock pins with each gate's
# branch as lead.
set group_nets {}
set group_count 0
dict for {group members} $groups {
  set x 0.0
  set y 0.0
  set lead 0.0
  foreach inst $members {
    lassign [trunk_box $inst] x0 y0 x1 y1
    set x [expr {$x + ($x0 + $x1) / 2 / [llength $members]}]
    set y [expr {$y + ($y0 + $y1) / 2 / [llength $members]}]
    set lead [expr {max($lead, [dict get $gate_leads [$inst getName]])}]
  }
  set depth [expr {[llength $members] > 1 ? 2 : 1}]
  set wanted [expr {$latest - $lead - $depth * $trunk_tap_delay}]
  set feed [$block findNet clk_trunk_centre_clk]
  set column [nearest_column_net $x $y]
  if {[trunk_arrival $column] <= $wanted} {
    set feed $column
  }
  if {[llength $members] == 1} {
    set gate [$members getName]
    set tap [trunk_cell clk_branch_tap_[incr count] $trunk_tap_master $x [expr {$y + 5}]]
    [$tap findITerm $trunk_input_pin] connect $feed
    [$members findITerm CLK] connect [trunk_output $tap]
    dict set ::branch_taps $gate [$tap getName]
    puts [format "clock gate %s: branch %.3f ns, tap %s on %s" $gate $lead [$tap getName] [$feed getName]]
    continue
  }
  set tap [trunk_cell clk_tap_group_[incr group_count] $trunk_tap_master $x $y]
  [$tap findITerm $trunk_input_pin] connect $feed
  foreach inst $members {
    [$inst findITerm CLK] connect [trunk_output $tap]
    set_clock_latency [expr {-[dict get $gate_leads [$inst getName]]}] [get_pins [$inst getName]/CLK]
  }
  lappend group_nets [[trunk_output $tap] getName]
  puts [format "clock gate group %s: %d gates, branches up to %.3f ns, tap %s on %s" $group [llength $members] $lead [$tap getName] [$feed getName]]
}
if {[llength $group_nets]} {
  build_clock_trees $group_nets $clock_leaf_sinks $clock_tree_skew 1
  foreach inst $clk_gates {
    if {![dict exists $::branch_taps [$inst getName]]} {
      unset_clock_latency [get_pins [$inst getName]/CLK]
    }
  }
  set_propagated_clock [all_clocks]
}

# An SRAM of the lower band is fed through the middle row's gap nearest to
# it, by a feed buffer beside that gap's mouth on the mouth's own column, so
# that the lower regions' mouths carry no SRAM load. The others are fed by
# the nearest column.
set plan [trunk_plan]
proc gap_feed_net {x} {
  set block [ord::get_db_block]
  set nearest ""
  set distance 1e9
  foreach mouth [lmap i [$block getInsts] { if {![string match clk_trunk_mouth_* [$i getName]]} continue; set i }] {
    lassign [trunk_box $mouth] mx0 my0 mx1 my1
    set d [expr {abs(($mx0 + $mx1) / 2 - $x)}]
    if {$d < $distance} {
      set distance $d
      set nearest $mouth
    }
  }
  set name [string map {clk_trunk_mouth_ clk_trunk_feed_} [$nearest getName]]
  set feed [$block findInst $name]
  if {$feed eq "NULL"} {
    lassign [trunk_box $nearest] mx0 my0 mx1 my1
    set feed [trunk_cell $name $::trunk_cell_master [expr {($mx0 + $mx1) / 2}] [expr {($my0 + $my1) / 2 + $::trunk_feed_offset}]]
    trunk_drive $feed [[$nearest findITerm $::trunk_input_pin] getNet]
  }
  trunk_output $feed
}
dict for {macro pins} $macro_pins {
  lassign [trunk_pin_place [lindex $pins 0]] x y
  lassign [macro_tap_place [$block findInst $macro] $x $y] x y
  set feed [expr {$y < [dict get $plan middle_y0] ? [gap_feed_net $x] : [nearest_column_net $x $y]}]
  set tap [trunk_cell clk_branch_tap_[incr count] $trunk_tap_master $x $y]
  [$tap findITerm $trunk_input_pin] connect $feed
  foreach pin $pins {
    $pin connect [trunk_output $tap]
  }
  dict set ::branch_taps $macro [$tap getName]
  puts "SRAM $macro: tap [$tap getName] on [$feed getName], [llength $pins] clock pins"
}
estimate_parasitics -placement
set figures [branch_figures]
print_branches fed $figures

# Pads on the early branches: as many as the delay a pad adds covers, then
# again on what is left
set ::pad_count 0
for {set round 1} {$round <= $trunk_pad_rounds} {incr round} {
  set latest [tcl::mathfunc::max {*}[lmap {branch figure} $figures { if {[string match macro:* $branch]} continue; lindex $figure 0 }]]
  set padded 0
  dict for {branch figure} $figures {
    set pads [expr {int(floor(($latest - [lindex $figure 0]) / $trunk_pad_delay + 0.5))}]
    if {$pads > 0} {
      pad_branch $branch $pads
      incr padded
    }
  }
  if {!$padded} break
  estimate_parasitics -placement
  set figures [branch_figures]
  print_branches "pads $round" $figures
}
puts "clock trunk: $::pad_count pads"

# Clock net helpers
proc net_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return NULL
}
proc net_loads {net} {
  lmap pin [$net getITerms] { if {[$pin isOutputSignal]} continue; set pin }
}
proc is_clock_gate {inst} {
  expr {[[$inst getMaster] getName] eq $::clock_gate_cell}
}
proc behind_gate {net} {
  set driver [net_driver $net]
  while {$driver ne "NULL"} {
    if {[is_clock_gate $driver]} {
      return 1
    }
    set driver [net_driver [[$driver findITerm A] getNet]]
  }
  return 0
}
proc in_units {inst units} {
  foreach unit $units {
    if {[string match $unit.* [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# Splits a clock net by a copy of its driver, which takes the half of the
# loads on the far side of the wider span; a parent net that goes over the
# fanout limit is split in turn.
proc split_clock_net {net} {
  global block clock_leaf_sinks split_count
  set driver [net_driver $net]
  if {$driver eq "NULL" || [is_clock_gate $driver]} {
    error "clock net [$net getName] has no buffer to copy"
  }
  set places {}
  foreach pin [net_loads $net] {
    set box [[$pin getInst] getBBox]
    lappend places [list $pin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set xs [lmap place $places { lindex $place 1 }]
  set ys [lmap place $places { lindex $place 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set moved [lrange [lsort -integer -index $axis $places] [expr {[llength $places] / 2}] end]

  incr split_count
  set copy [odb::dbInst_create $block [$driver getMaster] clock_split_$split_count]
  set half [odb::dbNet_create $block clock_split_net_$split_count]
  $half setSigType CLOCK
  foreach pin [$driver getITerms] {
    if {[$pin getNet] eq "NULL" || [[$pin getNet] getSigType] in {POWER GROUND}} continue
    if {[$pin isOutputSignal]} {
      [$copy findITerm [[$pin getMTerm] getName]] connect $half
    } else {
      set parent [$pin getNet]
      [$copy findITerm [[$pin getMTerm] getName]] connect $parent
    }
  }
  set x 0
  set y 0
  foreach place $moved {
    set pin [lindex $place 0]
    set inst [$pin getInst]
    set terminal [[$pin getMTerm] getName]
    $pin disconnect
    [$inst findITerm $terminal] connect $half
    set x [expr {$x + [lindex $place 1]}]
    set y [expr {$y + [lindex $place 2]}]
  }
  $copy setLocation [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]
  $copy setPlacementStatus PLACED
  if {[llength [net_loads $parent]] > $clock_leaf_sinks} {
    split_clock_net $parent
  }
}

# Leaves of the flagger and the register file keep room for new flops
set split_count 0
proc split_region_leaves {} {
  global block region_leaf_units region_leaf_sinks
  set splits 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin eq "NULL" || [$inst findITerm $::scan_data_pin] eq "NULL" || ![in_units $inst $region_leaf_units]} continue
      set net [$clock_pin getNet]
      if {[llength [net_loads $net]] > $region_leaf_sinks} {
        split_clock_net $net
        incr splits
        set again 1
      }
    }
  }
  return $splits
}
puts "split [split_region_leaves] leaves in [join $region_leaf_units {, }]"
detailed_placement
check_placement

# Propagated clocks, at both corners
set ::clock_tree_built 1
define_corners func $func_sdc
estimate_parasitics -placement

# Tree figures at the slow corner: register and macro latencies
proc tree_figures {label} {
  global macro_clock_pins summary
  foreach clock {clk hclk} {
    set times {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell ref_name] in $::macro_masters} continue
      lappend times [get_property $pin arrival_max_rise]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set line [format "%-10s %-5s registers %5d  latency %.3f to %.3f ns, mean %.3f ns" $label $clock \
      [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
    if {$clock eq "clk"} {
      set macro_times [lmap pin $macro_clock_pins { get_property $pin arrival_max_rise }]
      append line [format ", macros %.3f to %.3f ns (lead %.3f ns)" [tcl::mathfunc::min {*}$macro_times] \
        [tcl::mathfunc::max {*}$macro_times] [expr {$mean - [tcl::mathop::+ {*}$macro_times] / [llength $macro_times]}]]
    }
    puts $line
    puts $summary $line
  }
}

set summary [open [stage_dir cts]/summary.rpt w]
tree_figures built
slack_figures cts $summary built {slow fast} {clk hclk all}

# Setup first, on the functional mode alone, whose corners bind it
source flow/lower_nets.tcl
repair_around_rewired {
  repair_with_revision_room {
    repair_timing -setup -copy_registers off
  }
}
detailed_placement

# Hold in both modes and at both corners. Shift paths from Q to the next
# flop's scan data input are timed only in the shift mode.
define_corners shift $shift_sdc shift_
set_mode func
estimate_parasitics -placement
repair_around_rewired {
  repair_timing -hold -hold_margin $hold_margin -copy_registers off
}
detailed_placement
check_placement

# Repair may have moved sinks between leaves, and a tap's net can come out
# of the tree builder over the fanout limit
set splits [split_region_leaves]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [net_loads $net]] <= $clock_leaf_sinks} continue
  puts "clock net [$net getName] drives [llength [net_loads $net]] pins: split"
  split_clock_net $net
  incr splits
}
if {$splits} {
  puts "split $splits leaves again after repair"
  detailed_placement
  check_placement
}

# Spare flops are dont_touch from here on, as the spare gates are, so that
# the later repair neither resizes nor removes them. The scan stitch and the
# tree builder needed them free until now.
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst findITerm $scan_data_pin] ne "NULL"} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "spare flops: $spare_flops dont_touch"
estimate_parasitics -placement

tree_figures repaired
slack_figures cts $summary repaired {slow fast shift_slow shift_fast} {clk hclk all}
close $summary

# Clock nets within the fanout limit, room in the region leaves and an
# ungated hclk leaf in the register file
set widest 0
set widest_net ""
set region_leaves 0
set ungated_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads [net_loads $net]
  if {[llength $loads] > $widest} {
    set widest [llength $loads]
    set widest_net [$net getName]
  }
  set sinks [lmap pin $loads { if {[[$pin getInst] findITerm $scan_data_pin] eq "NULL"} continue; $pin getInst }]
  if {![llength $sinks]} continue
  set regional [lmap inst $sinks { if {![in_units $inst $region_leaf_units]} continue; set inst }]
  if {[llength $regional]} {
    incr region_leaves
    if {[llength $loads] > $region_leaf_sinks} {
      error "leaf [$net getName] drives [llength $loads] pins in [join $region_leaf_units {, }]"
    }
  }
  if {![behind_gate $net] && [llength [lmap inst $sinks { if {![in_units $inst $ungated_leaf_unit]} continue; set inst }]]} {
    incr ungated_leaves
  }
}
puts "clock nets: largest fanout $widest; $region_leaves leaves in [join $region_leaf_units {, }]; $ungated_leaves ungated leaves in $ungated_leaf_unit"
if {$widest > $clock_leaf_sinks} {
  error "clock net $widest_net drives $widest pins"
}
if {!$ungated_leaves} {
  error "no ungated leaf reaches $ungated_leaf_unit"
}

trunk_routing_rules

report_cts -out_file [stage_dir cts]/cts.rpt
report_clock_skew > [stage_dir cts]/skew.rpt
report_checks -path_delay max -group_path_count $report_paths -sort_by_slack -fields {slew capacitance fanout} -digits 3 > [stage_dir cts]/worst_paths.rpt
report_checks -path_delay min -group_path_count $report_paths -sort_by_slack -digits 3 > [stage_dir cts]/worst_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_dir cts]/electrical.rpt
report_design_area

save_stage cts
