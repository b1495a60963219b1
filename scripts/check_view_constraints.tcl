# Hand-off constraints of one mode against the routed netlist and its parasitics, in OpenSTA
# VIEWS_DIR=build/views/base VIEWS_CORNER=slow_1p08V_125C VIEWS_MODE=shift \
#   sta -no_init -exit scripts/check_view_constraints.tcl
# SDC names another constraints file in place of the mode's own.
source flow/settings.tcl
source scripts/check_common.tcl

set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set sdc_file $views_dir/$design.$mode.$corner.sdc
if {[info exists ::env(SDC)]} {
  set sdc_file $::env(SDC)
}
foreach file [list $views_dir/$design.v $views_dir/$design.$corner.spef $sdc_file] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}

# The SRAMs have no fast view at -40 C, so their -55 C view stands in, as
# in the flow.
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
set macro_corner [string map [list $fast_corner $fast_macro_corner] $corner]
foreach master $macro_masters {
  read_liberty $sram_dir/lib/${master}_$macro_corner.lib
}
read_verilog $views_dir/$design.v
link_design $design
read_spef $views_dir/$design.$corner.spef

# OpenSTA only warns where an object query matches nothing (warning 349
# instance, 351 clock, 361 net, 363 pin, 366 port, 138 clock argument) or
# leaves a command with no objects (471 for -from, 473 for -to), and then
# drops the constraint. Its messages are caught, and any line that reading
# the file prints fails the check.
sta::redirect_string_begin
set read_failed [catch {read_sdc $sdc_file} read_error]
set messages [sta::redirect_string_end]
set messages [lsearch -all -inline -not [split [string trim $messages] \n] {}]
if {$read_failed} {
  verdict "$corner $mode objects" 0 "$sdc_file does not read: $read_error"
} else {
  verdict "$corner $mode objects" [expr {![llength $messages]}] \
    [expr {[llength $messages] ? "[llength $messages] messages from $sdc_file: [join [lrange $messages 0 9] {; }]" \
      : "every object query in $sdc_file matched"}]
}
foreach message $messages {
  puts "  $message"
}

# No endpoint is left unconstrained by intent in either mode. In shift,
# scan_en at 1 puts every flop on its scan input, and the flops' resets,
# held at 1, are constant and so are no endpoints.
set endpoints [sta::endpoint_count]
set unconstrained {}
foreach problem [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  lappend unconstrained {*}[lrange $problem 1 end]
}
set detail "[llength $unconstrained] of $endpoints endpoints unconstrained"
if {[llength $unconstrained]} {
  append detail ": [join [lrange $unconstrained 0 9] {, }]"
}
verdict "$corner $mode endpoints" [expr {$endpoints > 0 && ![llength $unconstrained]}] $detail

# Reset release in the functional mode. Every flop that hresetn clears
# must see the release by the next hclk edge, so each needs recovery and
# removal checks against hclk, and the reset synchronizer's stages stay
# within 8.0 ns of the pin. rst_n is asynchronous and reaches only its
# synchronizer, whose stages keep the 8.0 ns delay bound.
# The timer frees its path ends at the next search, so only their figures are kept.
proc reset_ends {port side} {
  set ends {}
  foreach end [find_timing_paths -from [get_ports $port] -path_delay $side -unconstrained \
      -group_path_count 100000 -endpoint_path_count 1] {
    set constrained [expr {![$end is_unconstrained]}]
    set clock [expr {$constrained ? [$end target_clk] : "NULL"}]
    dict set ends [get_full_name [$end pin]] [list $constrained [$end is_path_delay] \
      [expr {$constrained ? [$end check_role] : ""}] [expr {$clock eq "NULL" ? "" : [get_name $clock]}] \
      [expr {$constrained ? [$end slack] * 1e9 : 0}] [expr {[$end data_arrival_time] * 1e9}]]
  }
  return $ends
}

if {$mode eq "func"} {
  foreach {port synchronizer} {rst_n u_clk_reset hresetn u_hclk_reset} {
    set passed {}
    set problems {}
    set late_ends [reset_ends $port max]
    set early_ends [reset_ends $port min]
    foreach name [lsort [dict keys $late_ends]] {
      lassign [dict get $late_ends $name] constrained bounded role clock slack
      set in_synchronizer [string match "$synchronizer.*" $name]
      if {$port eq "rst_n"} {
        if {$constrained && $bounded && $clock eq ""} {
          # a gate input that test_mode holds closed, no flop
          continue
        } elseif {!$in_synchronizer} {
          lappend problems "$name is outside the synchronizer"
        } elseif {!$constrained || !$bounded || $slack < 0} {
          lappend problems "$name has no met delay bound"
        } else {
          lappend passed [format "%s bound met by %.3f ns" $name $slack]
        }
        continue
      }
      set checks {}
      foreach {ends wanted} [list $late_ends recovery $early_ends removal] {
        set figures [expr {[dict exists $ends $name] ? [dict get $ends $name] : {0 0 {} {} 0 0}}]
        lassign $figures constrained bounded role clock slack
        if {!$constrained || $bounded || $role ne $wanted || $clock ne "hclk"} {
          lappend problems "$name has no $wanted check against hclk"
        } elseif {$slack < 0} {
          lappend problems [format "%s misses %s by %.3f ns" $name $wanted [expr {-$slack}]]
        } else {
          lappend checks [format "%s %.3f ns" $wanted $slack]
        }
      }
      if {[llength $checks] == 2} {
        lappend passed "$name ([join $checks {, }])"
      }
    }

    # The pin-to-flop delay is the arrival with no input delay.
    if {$port eq "hresetn"} {
      set_input_delay 0 -clock hclk [get_ports $port]
      set pin_ends [reset_ends $port max]
      foreach name [dict keys $pin_ends] {
        if {[string match "$synchronizer.*" $name]} {
          set pin_delay [lindex [dict get $pin_ends $name] 5]
          if {$pin_delay > 8.0} {
            lappend problems [format "%s is %.3f ns from the pin" $name $pin_delay]
          } else {
            lappend passed [format "%s %.3f ns from the pin" $name $pin_delay]
          }
        }
      }
    }

    set timed_outside [llength [lsearch -all -not $passed "$synchronizer.*"]]
    set good [expr {![llength $problems] && [llength $passed] > 0}]
    if {$port eq "hresetn" && !$timed_outside} {
      set good 0
      lappend problems "no flop outside the synchronizer is timed"
    }
    set detail "[llength $passed] met: [join $passed {; }]"
    if {[llength $problems]} {
      append detail "; [join [lrange $problems 0 9] {; }]"
    }
    verdict "$corner func $port release" $good $detail
  }
}

if {$failures} {
  puts "check_view_constraints: $failures failed"
  exit 1
}
puts "check_view_constraints: all passed"
