# Opening a routed liger_rfi at one corner for the hand-off views

# The corners run side by side under make -j, so each session takes 4 threads.
set_thread_count 4

set views_dir $::env(VIEWS_OUT)
file mkdir $views_dir

proc view_file {suffix} {
  return [file join $::views_dir $::design.$suffix]
}

# The SRAMs have no fast view at -40 C, so their -55 C view stands in, as
# in the flow.
proc read_corner_libraries {corner} {
  set cell_lib $::platform_dir/lib/sg13g2_stdcell_$corner.lib
  if {![file readable $cell_lib]} {
    error "no cell library for the corner $corner: $cell_lib"
  }
  read_liberty $cell_lib
  set macro_corner [string map [list $::fast_corner $::fast_macro_corner] $corner]
  foreach master $::macro_masters {
    read_liberty $::sram_dir/lib/${master}_$macro_corner.lib
  }
}

# VIEWS_ODB names the router's database, VIEWS_DEF a DEF in its place.
proc read_routed_layout {} {
  if {[info exists ::env(VIEWS_ODB)]} {
    read_db $::env(VIEWS_ODB)
    return
  }
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  read_def $::env(VIEWS_DEF)
}

proc open_corner {corner} {
  read_corner_libraries $corner
  read_routed_layout
  read_spef [view_file $corner.spef]
}
