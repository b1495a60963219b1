# Clock tree targets of a laid-out liger_rfi, read in OpenROAD
# LAYOUT_DEF=build/flow/route/liger_rfi.def openroad -exit -no_init scripts/check_clocks.tcl
# SPEF may name extracted parasitics and SDC other constraints.
source flow/settings.tcl
set sdc_file $func_sdc
if {[info exists ::env(SDC)]} {
  set sdc_file $::env(SDC)
}

# A miss listed in signoff/pending as check_clocks.NAME (spaces as
# underscores) is printed as OPEN and does not fail the check. PENDING names
# another list; the bad-input tests give an empty one.
set pending_file signoff/pending
if {[info exists ::env(PENDING)]} {
  set pending_file $::env(PENDING)
}
set pending {}
set channel [open $pending_file]
foreach line [split [read $channel] \n] {
  if {[regexp {^check_clocks\.(\S+)\s+(.*)$} $line -> item reason]} {
    dict set pending $item $reason
  }
}
close $channel

set failures 0
set opens 0
proc verdict {name good detail} {
  global failures opens pending
  set item [string map {" " _} $name]
  if {$good} {
    puts "PASS $name: $detail"
  } elseif {[dict exists $pending $item]} {
    puts "OPEN $name: $detail (pending: [dict get $pending $item])"
    incr opens
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

set_thread_count 4
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_liberty $slow_cell_lib
foreach lib $slow_macro_libs {
  read_liberty $lib
}
read_def $::env(LAYOUT_DEF)

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $rc_settings
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set parasitics "parasitics of $::env(SPEF)"

  # Every clock net must be in the SPEF, or its wires would count as nothing.
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set missing {}
  set unannotated 0
  foreach line [split $text \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    incr unannotated
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [sta::get_port_pin [get_ports $name]]
    }
    if {[sta::is_clock $pin]} {
      lappend missing $name
    }
  }
  verdict "clock parasitics" [expr {![llength $missing]}] \
    [expr {[llength $missing] ? "clock drivers not in the SPEF: [join [lrange $missing 0 9] {, }]" \
      : "$unannotated drivers not in the SPEF, none of them on a clock net"}]
} else {
  estimate_parasitics -placement
  set parasitics "parasitics estimated from placement"
}

# The constraints derate every delay by 5% for timing. Skew and lead are
# limits on the tree itself, so they are measured on plain delays.
unset_timing_derate
puts "slow corner, $parasitics, no derate"

set block [ord::get_db_block]
proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  list $low [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}]
}

# SRAM clock pins in use: the BIST clocks are tied off.
proc is_tied {net} {
  if {$net eq "NULL"} {
    return 1
  }
  if {[llength [$net getBTerms]]} {
    return 0
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      foreach input [[$pin getInst] getITerms] {
        if {[$input isInputSignal]} {
          return 0
        }
      }
    }
  }
  return 1
}
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [$inst getITerms] {
    if {[string match *CLK [[$pin getMTerm] getName]] && ![is_tied [$pin getNet]]} {
      lappend macro_clock_pins [$inst getName]/[[$pin getMTerm] getName]
    }
  }
}

# Insertion delay and skew at the register clock pins, SRAMs apart
foreach clock {clk hclk} {
  set register_times {}
  set macro_times {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$master eq $clock_gate_cell} continue
    set time [get_property $pin arrival_max_rise]
    if {$time eq ""} {
      error "no clock arrival at [get_full_name $pin]"
    }
    if {$master in $macro_masters} {
      lappend macro_times $time
    } else {
      lappend register_times $time
    }
  }
  if {![llength $register_times]} {
    verdict "$clock skew" 0 "no register clock pins found"
    continue
  }
  lassign [spread $register_times] low mean high skew
  set register_mean($clock) $mean
  verdict "$clock skew" [expr {$skew <= $clock_skew_limit}] \
    [format "%.3f ns against %.3f, insertion %.3f / %.3f / %.3f ns (min / mean / max) at %d registers" \
      $skew $clock_skew_limit $low $mean $high [llength $register_times]]
  if {$clock eq "clk"} {
    set clk_macro_times $macro_times
  } elseif {[llength $macro_times]} {
    verdict "$clock SRAM clock pins" 0 "[llength $macro_times] SRAM clock pins on $clock"
  }
}

# SRAM clock pins lead the register tree
# The tree builder holds them within the skew bound of the register tree
# moved by the lead, so the mean lead may stray by half that bound.
if {![info exists clk_macro_times] || ![llength $clk_macro_times]} {
  verdict "clk SRAM lead" 0 "no SRAM clock pins on clk"
} elseif {[info exists register_mean(clk)]} {
  verdict "clk SRAM clock pins" [expr {[llength $clk_macro_times] == [llength $macro_clock_pins]}] \
    "[llength $clk_macro_times] of [llength $macro_clock_pins] SRAM clock pins in use timed on clk"
  lassign [spread $clk_macro_times] low mean high macro_skew
  set lead [expr {$register_mean(clk) - $mean}]
  set tolerance [expr {$clock_max_skew / 2}]
  verdict "clk SRAM lead" [expr {abs($lead - $macro_clock_lead) <= $tolerance}] \
    [format "%.3f ns ahead of the register mean against %.3f +- %.3f, insertion %.3f / %.3f / %.3f ns (min / mean / max)" \
      $lead $macro_clock_lead $tolerance $low $mean $high]
  verdict "clk SRAM skew" [expr {$macro_skew <= $clock_max_skew}] \
    [format "%.3f ns against %.3f over %d SRAM clock pins" $macro_skew $clock_max_skew [llength $clk_macro_times]]
}

# Clock leaves of the sinks of a set of units
proc in_units {name units} {
  foreach unit $units {
    if {[string match $unit.* $name]} {
      return 1
    }
  }
  return 0
}
proc leaves_of {pins units} {
  set leaves {}
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {![in_units [[$iterm getInst] getName] $units]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "clock pin [get_full_name $pin] is not connected"
    }
    dict set leaves [$net getName] $net
  }
  dict values $leaves
}
proc sink_count {net} {
  set count 0
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      incr count
    }
  }
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "OUTPUT"} {
      incr count
    }
  }
  return $count
}

# Room for new flops in the region leaves
set region_leaves [leaves_of [all_registers -clock_pins] $region_leaf_units]
set crowded {}
set widest 0
foreach net $region_leaves {
  set sinks [sink_count $net]
  set widest [expr {max($widest, $sinks)}]
  if {$sinks > $region_leaf_sinks} {
    lappend crowded "[$net getName] ($sinks)"
  }
}
set free [expr {$clock_leaf_sinks - $widest}]
verdict "leaf room" [expr {[llength $region_leaves] && ![llength $crowded]}] \
  [expr {[llength $crowded] ? "[llength $crowded] of [llength $region_leaves] leaves over $region_leaf_sinks sinks: [join [lrange $crowded 0 9] {, }]" \
    : "[llength $region_leaves] leaves in [join $region_leaf_units {, }], widest $widest sinks, at least $free free of $clock_leaf_sinks"}]

# The source of a clock net, through buffers and inverters, up to a port
# or a clock gate
proc clock_source {net} {
  global clock_gate_cell
  for {set step 0} {$step < 100} {incr step} {
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return [list port [$term getName]]
      }
    }
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "NULL"} {
      return [list none [$net getName]]
    }
    if {[[$driver getMaster] getName] eq $clock_gate_cell} {
      return [list gate [$driver getName]]
    }
    set inputs [lmap pin [$driver getITerms] {
      if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
      set pin
    }]
    if {[llength $inputs] != 1} {
      return [list cell [$driver getName]]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return [list loop [$net getName]]
}

# An hclk leaf of the register file straight from the port
set hclk_leaves [leaves_of [all_registers -clock hclk -clock_pins] [list $ungated_leaf_unit]]
set ungated {}
set sources {}
foreach net $hclk_leaves {
  lassign [clock_source $net] kind name
  dict incr sources $kind
  if {$kind eq "port" && $name eq "hclk"} {
    lappend ungated [$net getName]
  }
}
verdict "ungated hclk leaf" [expr {[llength $ungated] > 0}] \
  "[llength $ungated] of [llength $hclk_leaves] hclk leaves in $ungated_leaf_unit reach the hclk port without a gate (sources: $sources)"

if {$failures} {
  puts "check_clocks: $failures failed"
  exit 1
}
puts "check_clocks: all passed, $opens open as pending"
