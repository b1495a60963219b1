# Layout picture of a stage's DEF, for the run records
source flow/settings.tcl

set def_file $::env(PICTURE_DEF)
set image_file $::env(PICTURE_PNG)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $def_file

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/TopMetal1" visible false
gui::set_display_controls "Layers/TopMetal2" visible false
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false

# A tree's picture shows its trunk nets over the macros, signals hidden.
if {[info exists ::env(PICTURE_NETS)]} {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  select -type Net -name $::env(PICTURE_NETS) -highlight 1
}

# A revision's picture shows the area of its change. Highlighting its new
# cells needs the GUI's session (openroad -gui), without a window.
if {[info exists ::env(PICTURE_CELLS)]} {
  select -type Inst -name $::env(PICTURE_CELLS) -highlight 0
}
if {[info exists ::env(PICTURE_AREA)]} {
  set resolution 0.25
  if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
  }
  save_image -resolution $resolution -area $::env(PICTURE_AREA) $image_file
} else {
  save_image -resolution 2.0 $image_file
}
