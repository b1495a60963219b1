# Opening and saving the database of a stage

proc stage_dir {stage} {
  return build/flow/$stage
}

proc read_libraries {} {
  read_liberty $::slow_cell_lib
  foreach lib $::slow_macro_libs {
    read_liberty $lib
  }
}

proc open_stage {previous {timed 1}} {
  set_thread_count $::thread_count
  read_libraries
  read_db [stage_dir $previous]/$::design.odb
  if {$timed} {
    read_sdc $::func_sdc
  }
  source $::rc_settings
}

proc save_stage {stage} {
  file mkdir [stage_dir $stage]
  write_db [stage_dir $stage]/$::design.odb
  write_def [stage_dir $stage]/$::design.def
  write_verilog [stage_dir $stage]/$::design.v
}

# Footprint of a macro in microns, as placed in the orientation given
proc footprint {name orientation} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "macro $name is not in the netlist"
  }
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  if {$orientation in {R90 R270 MXR90 MYR90}} {
    return [list $height $width]
  }
  return [list $width $height]
}

# Least core width that holds a macro row under its rule
proc least_row_width {row} {
  set plan [dict get $::macro_rows $row]
  set width 0.0
  set count 0
  foreach {name orientation} [dict get $plan macros] {
    if {$name ne "gap"} {
      set width [expr {$width + [lindex [footprint $name $orientation] 0]}]
      incr count
    }
  }
  if {[dict get $plan rule] eq "spread"} {
    return [expr {$width + ($count - 1) * $::macro_halo}]
  }
  set gap $::bus_gap
  if {[dict exists $plan least_gap]} {
    set gap [dict get $plan least_gap]
  }
  return [expr {$width + ($count - 2) * $::macro_channel + $gap}]
}

# Worst slack, total negative slack and failing endpoints of one
# report_checks query, read from its list of endpoints
proc endpoint_slacks {file args} {
  report_checks {*}$args -group_path_count 1000000 -format end > $file
  set worst 1e30
  set total 0.0
  set failing 0
  set channel [open $file]
  foreach text [split [read $channel] \n] {
    set words [regexp -all -inline {\S+} $text]
    if {[lindex $words end] ni {(MET) (VIOLATED)}} continue
    set slack [lindex $words end-1]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  close $channel
  file delete $file
  return [list $worst $total $failing]
}

# Setup and hold figures of each scene and path group ("all" for every
# group), a line each, to the log and to the stage's summary
proc slack_figures {stage summary label scenes groups} {
  foreach scene $scenes {
    foreach group $groups {
      set line [format "%-12s %-10s %-5s" $label $scene $group]
      set selection [expr {$group eq "all" ? {} : [list -path_group $group]}]
      foreach {side name} {max setup min hold} {
        lassign [endpoint_slacks [stage_dir $stage]/$scene.$group.$side.end -scenes $scene -path_delay $side {*}$selection] \
          worst total failing
        append line [format "  %s WNS %7.3f TNS %9.3f (%d)" $name $worst $total $failing]
      }
      puts $line
      puts $summary $line
    }
  }
}

# Slow and fast scenes of a mode. The fast corner's libraries are read with
# the first call.
proc define_corners {mode sdc {prefix ""}} {
  if {![info exists ::fast_libraries_read]} {
    foreach lib [concat [list $::fast_cell_lib] $::fast_macro_libs] {
      read_liberty $lib
    }
    set ::fast_libraries_read 1
  }
  set_mode $mode
  define_scene ${prefix}slow -mode $mode -liberty [concat [list $::slow_cell_lib] $::slow_macro_libs]
  define_scene ${prefix}fast -mode $mode -liberty [concat [list $::fast_cell_lib] $::fast_macro_libs]
  read_sdc -mode $mode $sdc
}
