# Shared by the layout checks: reading a layout, PASS and FAIL lines, microns

proc read_layout {def_file} {
  foreach lef [concat [list $::tech_lef $::cell_lef] $::macro_lefs] {
    read_lef $lef
  }
  read_def $def_file
  set ::block [ord::get_db_block]
  set ::tech [[ord::get_db] getTech]
  set ::dbu [$::block getDbUnitsPerMicron]
}

# The layout tool's database, which alone carries dont_touch
proc read_database {db_file} {
  read_db $db_file
  set ::block [ord::get_db_block]
  set ::tech [[ord::get_db] getTech]
  set ::dbu [$::block getDbUnitsPerMicron]
}

# A miss that signoff/pending lists under the check's name and the item
# (check_floorplan.utilization) is printed as open and does not fail.
set failures 0
set opens 0
set pending {}
if {[info exists check_name]} {
  set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]
  set channel [open $pending_file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+)\.(\S+)\s+(.*)$} $line -> owner item reason] && $owner eq $check_name} {
      dict set pending $item $reason
    }
  }
  close $channel
}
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

proc microns {value} {
  expr {$value / double($::dbu)}
}
