# Port timing of a hand-off timing model against flat timing of the routed liger_rfi, in OpenSTA
# VIEWS_DIR=build/views/base VIEWS_CORNER=slow_1p08V_125C WORK_DIR=build/views/checks/base \
#   sta -no_init -exit scripts/check_views.tcl
# MODEL names another timing model in place of the corner's own.
source flow/settings.tcl
source scripts/check_common.tcl

set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set work_dir $::env(WORK_DIR)
file mkdir $work_dir
set model_file $views_dir/$design.$corner.lib
if {[info exists ::env(MODEL)]} {
  set model_file $::env(MODEL)
}
foreach file [list $model_file $views_dir/$design.v $views_dir/$design.$corner.spef $views_dir/$design.func.$corner.sdc] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}

# A model arc passes within 5% of its flat value or 20 ps, whichever is
# larger. 5% is the on-chip variation that sign-off already allows between
# the early and the late timing of one path, and the floor keeps arcs near
# zero from being held to a fraction of a picosecond.
set tolerance_share 0.05
set tolerance_floor 0.020

# The SRAMs have no fast view at -40 C, so their -55 C view stands in, as
# in the flow.
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
set macro_corner [string map [list $fast_corner $fast_macro_corner] $corner]
foreach master $macro_masters {
  read_liberty $sram_dir/lib/${master}_$macro_corner.lib
}

# The functional constraints as the model was written from them, without
# driving cells. Every port delay is set again below.
set channel [open $views_dir/$design.func.$corner.sdc]
set constraints [regsub -all -line {^set_driving_cell .*$} [read $channel] {}]
close $channel
set model_sdc $work_dir/func.$corner.sdc
set channel [open $model_sdc w]
puts -nonewline $channel $constraints
close $channel

# Port timing against each clock alone, in ns: setup and hold of every
# input, and the late and early clock-to-output time of every output. Each
# input and output counts from the clock edge at its port (delay 0). The
# slack of each is kept with the arc's value, which only sets the
# tolerance.
#
# The resets' delay bound ignores clock latency, which a model arc cannot
# do: its arc is the release's recovery time against the clock port. Both
# sides are timed without the bound, so they compare like for like.
proc port_timing {inputs outputs} {
  unset_path_exceptions -setup -from [get_ports $::reset_inputs]
  set figures {}
  foreach clock {clk hclk} {
    set_input_delay 0 -clock $clock [get_ports $inputs]
    set_output_delay 0 -clock $clock [get_ports $outputs]
    foreach port $inputs {
      foreach {kind side} {setup max hold min} {
        set worst ""
        foreach end [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay $side] {
          set slack [expr {[$end slack] * 1e9}]
          if {$worst eq "" || $slack < [lindex $worst 0]} {
            set arrival [expr {[$end data_arrival_time] * 1e9}]
            set latency [expr {[$end target_clk_delay] * 1e9}]
            set margin [expr {[$end margin] * 1e9}]
            set value [expr {$kind eq "setup" ? $arrival - $latency + $margin : $latency - $arrival + $margin}]
            set worst [list $slack $value]
          }
        }
        if {$worst ne ""} {
          dict set figures [list $port $clock $kind] $worst
        }
      }
    }
    foreach port $outputs {
      foreach {kind side} {late max early min} {
        set worst ""
        foreach end [find_timing_paths -from [get_clocks $clock] -to [get_ports $port] -path_delay $side] {
          set slack [expr {[$end slack] * 1e9}]
          if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [expr {[$end data_arrival_time] * 1e9}]]
          }
        }
        if {$worst ne ""} {
          dict set figures [list $port $clock $kind] $worst
        }
      }
    }
  }
  return $figures
}

# Flat timing of the routed netlist with its extracted parasitics
read_verilog $views_dir/$design.v
link_design $design
read_spef $views_dir/$design.$corner.spef
read_sdc $model_sdc
set inputs [lsort -dictionary [lmap port [all_inputs -no_clocks] { get_full_name $port }]]
set outputs [lsort -dictionary [lmap port [all_outputs] { get_full_name $port }]]
set flat [port_timing $inputs $outputs]
puts "flat timing at $corner: [dict size $flat] arcs"

# The model, in a wrapper with the design's ports. Its cell is renamed in a
# copy, since the netlist's module has the same name.
set channel [open $model_file]
set count [regsub -all {cell \("liger_rfi"\)} [read $channel] {cell ("liger_rfi_model")} text]
close $channel
if {$count != 1} {
  verdict "model cell" 0 "$count cells named $design in $model_file"
  puts "check_views: $failures failed"
  exit 1
}
set channel [open $work_dir/model.$corner.lib w]
puts -nonewline $channel $text
close $channel
read_liberty $work_dir/model.$corner.lib

set scalars {}
set buses {}
foreach port [concat [lmap port [all_inputs] { get_full_name $port }] $outputs] {
  set direction [get_property [get_ports $port] direction]
  if {[regexp {^(\w+)\[(\d+)\]$} $port -> name bit]} {
    dict lappend buses $name $bit
    dict set directions $name $direction
  } else {
    dict set directions $port $direction
    lappend scalars $port
  }
}
set names [concat $scalars [dict keys $buses]]
set lines [list "module liger_rfi_model_top ([join $names {, }]);"]
foreach name $names {
  set range ""
  if {[dict exists $buses $name]} {
    set bits [dict get $buses $name]
    set range " \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\]"
  }
  lappend lines "  [dict get $directions $name]$range $name;"
}
lappend lines "  liger_rfi_model u_model ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);" endmodule
set channel [open $work_dir/model_top.v w]
puts $channel [join $lines \n]
close $channel

read_verilog $work_dir/model_top.v
link_design liger_rfi_model_top
read_sdc $model_sdc
set model [port_timing $inputs $outputs]
puts "model timing at $corner: [dict size $model] arcs"

# Arcs of each kind, matched by port and clock. The model's value is the
# flat one moved by the difference in slack.
set sense {setup -1 hold -1 late -1 early 1}
foreach kind {setup hold late early} {
  set compared 0
  set worst_gap 0.0
  set worst_arc ""
  set misses {}
  foreach key [lsort -dictionary [dict keys [dict merge $flat $model]]] {
    lassign $key port clock arc_kind
    if {$arc_kind ne $kind} continue
    if {![dict exists $model $key]} {
      lappend misses "$port/$clock only in flat timing"
      continue
    }
    if {![dict exists $flat $key]} {
      lappend misses "$port/$clock only in the model"
      continue
    }
    lassign [dict get $flat $key] flat_slack flat_value
    set gap [expr {[dict get $sense $kind] * ([lindex [dict get $model $key] 0] - $flat_slack)}]
    set model_value [expr {$flat_value + $gap}]
    set allowed [expr {max($tolerance_share * abs($flat_value), $tolerance_floor)}]
    incr compared
    if {abs($gap) > abs($worst_gap)} {
      set worst_gap $gap
      set worst_arc [format "%s/%s model %.3f flat %.3f" $port $clock $model_value $flat_value]
    }
    if {abs($gap) > $allowed} {
      lappend misses [format "%s/%s model %.3f flat %.3f ns, %+.3f against %.3f" $port $clock $model_value $flat_value $gap $allowed]
    }
  }
  set clocks [lsort -unique [lmap key [dict keys $flat] { expr {[lindex $key 2] eq $kind ? [lindex $key 1] : [continue]} }]]
  set detail [format "%d arcs of %s, worst difference %+.3f ns (%s)" $compared [join $clocks { and }] $worst_gap $worst_arc]
  if {[llength $misses]} {
    set detail "[llength $misses] of $compared arcs off: [join [lrange $misses 0 9] {; }]"
  }
  verdict "$corner $kind" [expr {$compared && ![llength $misses]}] $detail
}

# Both clocks must have arcs in the model.
foreach clock {clk hclk} {
  set arcs [llength [lmap key [dict keys $model] { expr {[lindex $key 1] eq $clock ? 1 : [continue]} }]]
  verdict "$corner $clock arcs" [expr {$arcs > 0}] "$arcs arcs against $clock in $model_file"
}

if {$failures} {
  puts "check_views: $failures failed"
  exit 1
}
puts "check_views: all passed"
