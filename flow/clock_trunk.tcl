# Upper levels of the clk tree, designed from the floorplan
#
# The specification (Scan and clock trees) gives the plan. The clock enters
# at its west pin and a root buffer beside it drives the centre of the
# upper logic band, between the middle and the top macro rows. The centre
# buffer drives one column buffer in each quarter of the core's width, on
# the band's middle line, and each column buffer drives a tap in the
# southern and one in the northern half of its quarter. The lower band,
# between the bottom and the middle macro rows, is fed through the gaps of
# the middle row: a mouth buffer above each gap drives a tap below it,
# straight through the gap. Every sink of clk goes to the tap of the
# region that holds its clock pin, and the tree builder then builds each
# region's tree from its tap. All places are worked out from the macros'
# and the core's edges.

source tools/layout_hooks.tcl

proc trunk_um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc trunk_dbu {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Box of an instance in microns: x0 y0 x1 y1
proc trunk_box {inst} {
  set box [$inst getBBox]
  list [trunk_um [$box xMin]] [trunk_um [$box yMin]] [trunk_um [$box xMax]] [trunk_um [$box yMax]]
}

# Boxes of a macro row's macros, west to east
proc trunk_row_boxes {row} {
  set block [ord::get_db_block]
  set boxes {}
  foreach {name orientation} [dict get $::macro_rows $row macros] {
    if {$name eq "gap"} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "clock trunk: macro $name of row $row is not in the design"
    }
    lappend boxes [list $name $orientation {*}[trunk_box $inst]]
  }
  lsort -real -index 2 $boxes
}

# Where the trunk's cells go, and the regions' bounds
proc trunk_plan {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_x0 [trunk_um [$core xMin]]
  set core_x1 [trunk_um [$core xMax]]

  # Bands: the upper band lies between the middle row's upright macros and
  # the top row's upright macros, the lower band between the bottom row and
  # the middle row.
  set top_y0 1e9
  foreach box [trunk_row_boxes top] {
    if {[lindex $box 1] in {R0 MX}} {
      set top_y0 [expr {min($top_y0, [lindex $box 3])}]
    }
  }
  set middle [trunk_row_boxes middle]
  set middle_y0 1e9
  set middle_y1 0
  foreach box $middle {
    set middle_y0 [expr {min($middle_y0, [lindex $box 3])}]
    set middle_y1 [expr {max($middle_y1, [lindex $box 5])}]
  }
  set bottom_y1 0
  foreach box [trunk_row_boxes bottom] {
    set bottom_y1 [expr {max($bottom_y1, [lindex $box 5])}]
  }
  set upper_line [expr {($middle_y1 + $top_y0) / 2}]
  set lower_line [expr {($bottom_y1 + $middle_y0) / 2}]

  # Gaps of the middle row wide enough for a wire, west to east
  set gaps {}
  for {set i 1} {$i < [llength $middle]} {incr i} {
    set west [lindex $middle $i-1 4]
    set east [lindex $middle $i 2]
    if {$east - $west >= $::trunk_least_gap} {
      lappend gaps [expr {($west + $east) / 2}]
    }
  }
  if {![llength $gaps]} {
    error "clock trunk: the middle row has no gap of $::trunk_least_gap um"
  }

  # Columns: quarters of the core's width
  set columns {}
  set width [expr {($core_x1 - $core_x0) / $::trunk_columns}]
  for {set i 0} {$i < $::trunk_columns} {incr i} {
    lappend columns [expr {$core_x0 + ($i + 0.5) * $width}]
  }

  # Lower regions: one a gap, split halfway between gaps
  set bounds [list $core_x0]
  for {set i 1} {$i < [llength $gaps]} {incr i} {
    lappend bounds [expr {([lindex $gaps $i-1] + [lindex $gaps $i]) / 2}]
  }
  lappend bounds $core_x1

  dict create core_x0 $core_x0 core_x1 $core_x1 column_width $width columns $columns \
    upper_line $upper_line upper_south [expr {($middle_y1 + $upper_line) / 2}] \
    upper_north [expr {($upper_line + $top_y0) / 2}] middle_y0 $middle_y0 middle_y1 $middle_y1 \
    lower_line $lower_line gaps $gaps lower_bounds $bounds
}

# Region of a clock pin: upper_COLUMN_south or _north, or lower_GAP
proc trunk_region {plan x y} {
  if {$y < [dict get $plan middle_y0]} {
    set bounds [dict get $plan lower_bounds]
    for {set i 1} {$i < [llength $bounds]} {incr i} {
      if {$x < [lindex $bounds $i] || $i == [llength $bounds] - 1} {
        return lower_$i
      }
    }
  }
  set column [expr {int(($x - [dict get $plan core_x0]) / [dict get $plan column_width]) + 1}]
  set column [expr {max(1, min($::trunk_columns, $column))}]
  set half [expr {$y < [dict get $plan upper_line] ? "south" : "north"}]
  return upper_${column}_$half
}

proc trunk_pin_place {pin} {
  set box [$pin getBBox]
  list [trunk_um [expr {([$box xMin] + [$box xMax]) / 2}]] [trunk_um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A trunk cell at a place in microns, driving a new net
proc trunk_cell {name master x y} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set width [[$cell getMaster] getWidth]
  set height [[$cell getMaster] getHeight]
  $cell setLocation [expr {[trunk_dbu $x] - $width / 2}] [expr {[trunk_dbu $y] - $height / 2}]
  $cell setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$cell findITerm $::trunk_output_pin] connect $net
  lappend ::trunk_cells $cell
  lappend ::trunk_nets $net
  return $cell
}

proc trunk_drive {cell net} {
  [$cell findITerm $::trunk_input_pin] connect $net
}

proc trunk_output {cell} {
  [$cell findITerm $::trunk_output_pin] getNet
}

# Builds the trunk of a clock and moves its sinks to the taps. Returns the
# tap nets.
proc build_clock_trunk {clock} {
  set block [ord::get_db_block]
  set ::trunk_cells {}
  set ::trunk_nets {}
  set plan [trunk_plan]
  set port [$block findBTerm $clock]
  set root_net [$port getNet]
  lassign [trunk_pin_place [lindex [$port getBPins] 0]] port_x port_y
  foreach key {upper_line upper_south upper_north lower_line} {
    puts [format "clock trunk: %s at y %.1f um" $key [dict get $plan $key]]
  }
  puts "clock trunk: columns at x [join [lmap x [dict get $plan columns] { format %.1f $x }] {, }] um"
  puts "clock trunk: middle-row gaps at x [join [lmap x [dict get $plan gaps] { format %.1f $x }] {, }] um"

  # Sinks by region, before anything is moved
  set sinks {}
  foreach pin [$root_net getITerms] {
    if {![$pin isInputSignal]} continue
    lassign [trunk_pin_place $pin] x y
    dict lappend sinks [trunk_region $plan $x $y] $pin
  }

  # Root beside the port, centre of the upper band, column buffers
  set root [trunk_cell clk_trunk_root $::trunk_cell_master [expr {[dict get $plan core_x0] + $::trunk_port_inset}] $port_y]
  trunk_drive $root $root_net
  set centre_x [expr {([dict get $plan core_x0] + [dict get $plan core_x1]) / 2}]
  set centre [trunk_cell clk_trunk_centre $::trunk_cell_master $centre_x [dict get $plan upper_line]]
  trunk_drive $centre [trunk_output $root]
  set columns {}
  set i 0
  foreach x [dict get $plan columns] {
    incr i
    set column [trunk_cell clk_trunk_column_$i $::trunk_cell_master $x [dict get $plan upper_line]]
    trunk_drive $column [trunk_output $centre]
    lappend columns $column
  }

  # Taps of the upper regions
  set taps {}
  set i 0
  foreach x [dict get $plan columns] column $columns {
    incr i
    foreach half {south north} {
      set tap [trunk_cell clk_tap_upper_${i}_$half $::trunk_tap_master $x [dict get $plan upper_$half]]
      trunk_drive $tap [trunk_output $column]
      dict set taps upper_${i}_$half $tap
    }
  }

  # The lower band through the middle row's gaps, each mouth fed by the
  # nearest column
  set i 0
  foreach x [dict get $plan gaps] {
    incr i
    set nearest ""
    set distance 1e9
    foreach column_x [dict get $plan columns] column $columns {
      if {abs($column_x - $x) < $distance} {
        set distance [expr {abs($column_x - $x)}]
        set nearest $column
      }
    }
    set mouth [trunk_cell clk_trunk_mouth_$i $::trunk_cell_master $x [expr {[dict get $plan middle_y1] + $::trunk_mouth_inset}]]
    trunk_drive $mouth [trunk_output $nearest]
    set tap [trunk_cell clk_tap_lower_$i $::trunk_tap_master $x [expr {[dict get $plan middle_y0] - $::trunk_mouth_inset}]]
    trunk_drive $tap [trunk_output $mouth]
    dict set taps lower_$i $tap
  }

  # Sinks to their taps
  set tap_nets {}
  set ::trunk_sinks {}
  dict for {region tap} $taps {
    set net [trunk_output $tap]
    set moved 0
    if {[dict exists $sinks $region]} {
      foreach pin [dict get $sinks $region] {
        $pin disconnect
        $pin connect $net
        dict lappend ::trunk_sinks [$net getName] [[$pin getInst] getName]/[[$pin getMTerm] getName]
        incr moved
      }
    }
    puts "clock trunk: [$tap getName] drives $moved sinks"
    if {!$moved} {
      error "clock trunk: region $region has no sinks"
    }
    lappend tap_nets $net
  }
  set left [llength [lmap pin [$root_net getITerms] { if {![$pin isInputSignal]} continue; set pin }]]
  if {$left != 1} {
    error "clock trunk: the $clock port still drives [expr {$left - 1}] sinks"
  }
  return $tap_nets
}

# The cell that a clock net comes from, through buffers and inverters: a
# clock gate's name, or "" for a port
proc clock_branch_gate {net} {
  for {set step 0} {$step < 100} {incr step} {
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    if {[[$driver getMaster] getName] eq $::clock_gate_cell} {
      return [$driver getName]
    }
    set input [$driver findITerm $::trunk_input_pin]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Mean delay from each gate's clock pin to the registers behind it, in ns
proc gate_branch_delays {gates} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set gate [clock_branch_gate $net]
    if {$gate ne ""} {
      dict lappend arrivals $gate [get_property $pin arrival_max_rise]
    }
  }
  set delays {}
  foreach inst $gates {
    set gate [$inst getName]
    if {![dict exists $arrivals $gate]} {
      error "clock gate $gate drives no registers"
    }
    set times [dict get $arrivals $gate]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set delays $gate [expr {$mean - [get_property [get_pins $gate/CLK] arrival_max_rise]}]
  }
  return $delays
}

# Each tap's input arrival and its registers' spread, in ns
proc tap_figures {label} {
  set by_tap {}
  set means {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock]} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    for {set step 0} {$step < 100} {incr step} {
      if {[string match clk_tap_* [$net getName]]} break
      set driver NULL
      foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver [$term getInst] } }
      if {$driver eq "NULL"} break
      set input [$driver findITerm $::trunk_input_pin]
      if {$input eq "NULL"} { set input [$driver findITerm CLK] }
      set net [$input getNet]
    }
    dict lappend by_tap [$net getName] [get_property $pin arrival_max_rise]
  }
  dict for {tap times} $by_tap {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "tap %-8s %-28s %5d registers  %.3f / %.3f / %.3f ns, spread %.3f" $label $tap [llength $times] $low $mean $high [expr {$high - $low}]]
    dict set means $tap $mean
  }
  return $means
}

# Balance of the branches below the trunk
#
# A branch is a region below its tap, or the registers behind a clock gate.
# The tree builder balances each branch within itself; the trunk then makes
# them arrive together. A gate's branch is longer than a region's below its
# tap, so each gate gets a tap of its own, fed from the trunk net whose
# arrival leaves room for the gate's branch. Every branch that arrives
# early gets pad buffers ahead of its tap, one a round, until all lie within
# half a pad's delay of the latest.

# Branch of a register clock pin: the tap net or the clock gate above it
proc trunk_branch {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 100} {incr step} {
    if {[string match clk_tap_* [$net getName]]} {
      return tap:[$net getName]
    }
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    # A gate with a tap of its own, or one cut off its region's tap, is a
    # branch. One that stays on a tree belongs to that tree's branch.
    if {[[$driver getMaster] getName] eq $::clock_gate_cell} {
      set input [$driver findITerm CLK]
      if {[dict exists $::branch_taps [$driver getName]] || [$input getNet] eq "NULL"} {
        return gate:[$driver getName]
      }
    } else {
      set input [$driver findITerm $::trunk_input_pin]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Gates of one generate loop, such as the words of a delay line, form one
# group
proc gate_group {name} {
  regsub -all {\\?\[[0-9]+\\?\]} $name {} group
  return $group
}

# Middle of the range, least and greatest register arrival of each branch
# of clk, in ns. Branches are balanced on the middle of their range, not
# their mean, since the skew runs from the earliest register to the latest.
proc branch_figures {} {
  set times {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set branch macro:[[$iterm getInst] getName]
      dict lappend times $branch [expr {[get_property $pin arrival_max_rise] + $::macro_clock_lead}]
      continue
    }
    set branch [trunk_branch $iterm]
    if {$branch eq ""} {
      error "clock trunk: [get_full_name $pin] is on no branch"
    }
    dict lappend times $branch [get_property $pin arrival_max_rise]
  }
  set figures {}
  dict for {branch values} $times {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    dict set figures $branch [list [expr {($low + $high) / 2}] $low $high [llength $values]]
  }
  return $figures
}

proc print_branches {label figures} {
  set all_low 1e9
  set all_high 0
  dict for {branch figure} $figures {
    lassign $figure middle low high count
    set all_low [expr {min($all_low, $low)}]
    set all_high [expr {max($all_high, $high)}]
    puts [format "branch %-9s %-42s %5d registers  %.3f / %.3f / %.3f ns" $label $branch $count $low $middle $high]
  }
  puts [format "branch %-9s all: %.3f to %.3f ns, spread %.3f ns" $label $all_low $all_high [expr {$all_high - $all_low}]]
}

# The tap cell of a branch
proc branch_tap {branch} {
  set block [ord::get_db_block]
  lassign [split $branch :] kind name
  if {$kind eq "tap"} {
    return [net_driver [$block findNet $name]]
  }
  return [$block findInst [dict get $::branch_taps $name]]
}

# A pad buffer ahead of a branch's tap, beside it
proc pad_branch {branch {count 1}} {
  for {set i 0} {$i < $count} {incr i} {
    pad_once $branch
  }
}
proc pad_once {branch} {
  set block [ord::get_db_block]
  set tap [branch_tap $branch]
  set input [$tap findITerm $::trunk_input_pin]
  set feed [$input getNet]
  incr ::pad_count
  lassign [trunk_box $tap] x0 y0 x1 y1
  set pad [trunk_cell clk_trunk_pad_$::pad_count $::trunk_pad_master [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  [$pad findITerm $::trunk_input_pin] connect $feed
  $input disconnect
  $input connect [trunk_output $pad]
}

proc trunk_arrival {net} {
  set times {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      lappend times [get_property [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] arrival_max_rise]
    }
  }
  tcl::mathfunc::max {*}$times
}

proc net_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return NULL
}

# The trunk's nets: wide, spaced wires on Metal4 and Metal5, routed first
# and held to their length, so that signals can't push them round the
# macro rows
proc trunk_routing_rules {} {
  set block [ord::get_db_block]
  if {[$block findNonDefaultRule $::trunk_ndr] eq "NULL"} {
    create_ndr -name $::trunk_ndr -width [list $::trunk_layers *$::trunk_width_factor] \
      -spacing [list $::trunk_layers *$::trunk_spacing_factor]
  }
  set count 0
  foreach inst [$block getInsts] {
    if {![string match clk_trunk_* [$inst getName]]} continue
    set net [[$inst findITerm $::trunk_output_pin] getNet]
    assign_ndr -ndr $::trunk_ndr -net [$net getName]
    # Longest way the net may take: its pins' span with room for the
    # turns into the cells
    set xs {}
    set ys {}
    foreach pin [$net getITerms] {
      lassign [trunk_pin_place $pin] x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    route_first [$net getName] $::trunk_layers [expr {int(ceil($span * $::trunk_length_factor + $::trunk_length_allowance))}]
    incr count
  }
  puts "clock trunk: $count nets on $::trunk_layers with rule $::trunk_ndr"
}

# Taps of the gates and SRAMs that the trunk feeds, by the cell they drive
proc find_branch_taps {} {
  set ::branch_taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clk_branch_tap_* [$inst getName]]} continue
    foreach pin [[trunk_output $inst] getITerms] {
      if {[$pin isInputSignal]} {
        dict set ::branch_taps [[$pin getInst] getName] [$inst getName]
      }
    }
  }
}

# Mean delay of the pads, in ns
proc pad_delay {} {
  set delays {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clk_trunk_pad_* [$inst getName]]} continue
    set name [$inst getName]
    lappend delays [expr {[get_property [get_pins $name/$::trunk_output_pin] arrival_max_rise] - [get_property [get_pins $name/$::trunk_input_pin] arrival_max_rise]}]
  }
  if {![llength $delays]} {
    return $::trunk_pad_delay
  }
  expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}
}

# Latest mean of all branches, SRAMs counted with their lead
proc latest_branch {figures} {
  tcl::mathfunc::max {*}[lmap figure [dict values $figures] { lindex $figure 0 }]
}

# One round of balance against a fixed target: pads on the early branches
# by the delay that a pad adds, a pad taken off a branch that went past
# the target, and a tap a size down or up where less than a pad is
# missing. Returns the number of cells changed.
proc unpad_branch {branch} {
  set tap [branch_tap $branch]
  set input [$tap findITerm $::trunk_input_pin]
  set pad [net_driver [$input getNet]]
  if {$pad eq "NULL" || ![string match clk_trunk_pad_* [$pad getName]]} {
    return 0
  }
  set feed [[$pad findITerm $::trunk_input_pin] getNet]
  set old [$input getNet]
  $input disconnect
  $input connect $feed
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $old
  return 1
}
proc step_size {cell sizes direction} {
  set at [expr {[lsearch -exact $sizes [[$cell getMaster] getName]] + $direction}]
  if {$at < 0 || $at >= [llength $sizes]} {
    return 0
  }
  $cell swapMaster [[ord::get_db] findMaster [lindex $sizes $at]]
  return 1
}
# The pad that drives a branch's tap, or NULL
proc branch_pad {branch} {
  set pad [net_driver [[[branch_tap $branch] findITerm $::trunk_input_pin] getNet]]
  if {$pad ne "NULL" && [string match clk_trunk_pad_* [$pad getName]]} {
    return $pad
  }
  return NULL
}
# A step finer than a pad: the last pad a size slower or faster, or where a
# branch has no pad, the tap of a gate or an SRAM, which drives few pins. A
# region's tap drives its tree, for which a size is more than a pad.
proc tune_branch {branch slower} {
  set pad [branch_pad $branch]
  if {$pad ne "NULL"} {
    return [step_size $pad $::trunk_pad_sizes [expr {$slower ? 1 : -1}]]
  }
  if {[string match tap:* $branch]} {
    return 0
  }
  step_size [branch_tap $branch] $::trunk_tap_sizes [expr {$slower ? 1 : -1}]
}
# A size step can be coarser than twice the tune threshold, so that a branch
# swings between two sizes from round to round, and the last round may leave
# it on the worse one (run r23: clk_tap_group_2's pad swung between buf_2 and
# buf_1 and ended 0.06 ns late). So each branch's tunes go one way: where a
# tune took a branch past the target, it is taken back if the branch stood
# nearer before, and the branch is settled. In a settling round only those
# take-backs are made.
proc balance_round {figures step target {settling 0}} {
  if {![info exists ::tuned]} {
    set ::tuned {}
  }
  set changed 0
  dict for {branch figure} $figures {
    set missing [expr {$target - [lindex $figure 0]}]
    set pads [expr {int(floor($missing / $step + 1 - $::trunk_pad_share))}]
    if {$settling} {
      if {abs($missing) > $::trunk_tune_threshold} {
        incr changed [settle_branch $branch $missing]
      }
    } elseif {$pads > 0} {
      pad_branch $branch $pads
      incr changed $pads
    } elseif {$missing < -$step * $::trunk_pad_share} {
      incr changed [unpad_branch $branch]
    } elseif {abs($missing) > $::trunk_tune_threshold} {
      set slower [expr {$missing > 0}]
      if {[dict exists $::tuned $branch] && [lindex [dict get $::tuned $branch] 0] != $slower} {
        incr changed [settle_branch $branch $missing]
      } elseif {[tune_branch $branch $slower]} {
        dict set ::tuned $branch [list $slower $missing]
        incr changed
      }
    }
  }
  return $changed
}
# A branch whose last tune went the other way: tuned back where it stood
# nearer the target before that tune, then settled. Returns the cells changed.
proc settle_branch {branch missing} {
  if {![dict exists $::tuned $branch]} {
    return 0
  }
  lassign [dict get $::tuned $branch] direction before
  if {$direction eq "settled" || $direction == ($missing > 0)} {
    return 0
  }
  dict set ::tuned $branch [list settled $before]
  if {abs($missing) <= abs($before)} {
    return 0
  }
  puts [format "clock trunk: %s tuned back, %.3f ns from the target against %.3f before" $branch $missing $before]
  tune_branch $branch [expr {$missing > 0}]
}

# An SRAM's tap stands off the macro's pin edge, beyond the read data flops
# that the placement pins beside the pins
proc macro_tap_place {macro x y} {
  lassign [trunk_box $macro] x0 y0 x1 y1
  set edges [list [expr {abs($y - $y0)}] bottom [expr {abs($y - $y1)}] top [expr {abs($x - $x0)}] left [expr {abs($x - $x1)}] right]
  set edge [lindex [lsort -real -stride 2 -index 0 $edges] 1]
  set offset $::trunk_macro_tap_offset
  switch $edge {
    bottom { return [list $x [expr {$y0 - $offset}]] }
    top { return [list $x [expr {$y1 + $offset}]] }
    left { return [list [expr {$x0 - $offset}] $y] }
    right { return [list [expr {$x1 + $offset}] $y] }
  }
}
