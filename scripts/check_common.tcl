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

set failures 0
proc verdict {name good detail} {
  global failures
  if {$good} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc microns {value} {
  expr {$value / double($::dbu)}
}
