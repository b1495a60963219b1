# Hand-off abstract of liger_rfi against its routed layout, read in OpenROAD
# LAYOUT_DEF=build/flow/final/liger_rfi.def ABSTRACT=build/views/base/liger_rfi.lef \
#   openroad -exit -no_init scripts/check_abstract.tcl
source flow/settings.tcl
source scripts/check_common.tcl

set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set supply_layer TopMetal1
set chip_layer TopMetal2

read_layout $::env(LAYOUT_DEF)
if {![file readable $::env(ABSTRACT)]} {
  error "cannot read $::env(ABSTRACT)"
}
read_lef $::env(ABSTRACT)
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "no macro $design in $::env(ABSTRACT)"
}

proc box_text {layer box} {
  format "%s %.3f %.3f %.3f %.3f" $layer [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

proc pin_boxes {mterm} {
  set boxes {}
  foreach pin [$mterm getMPins] {
    foreach box [$pin getGeometry] {
      lappend boxes [box_text [[$box getTechLayer] getName] $box]
    }
  }
  return [lsort $boxes]
}

# Outline
set die [$block getDieArea]
verdict "abstract outline" [expr {[$master getType] eq "BLOCK" && [$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] \
  [format "class %s, %.3f x %.3f um against the die's %.3f x %.3f um" [$master getType] \
    [microns [$master getWidth]] [microns [$master getHeight]] [microns [$die dx]] [microns [$die dy]]]

# Signal pins where the layout places them, each on a die edge
set missing {}
set moved {}
set inside {}
set signal_count 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  incr signal_count
  set name [$term getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend missing $name
    continue
  }
  set placed {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      lappend placed [box_text [[$box getTechLayer] getName] $box]
    }
  }
  set drawn [pin_boxes $mterm]
  if {$drawn ne [lsort $placed]} {
    lappend moved "$name ($drawn against [lsort $placed])"
  }
  foreach pin [$mterm getMPins] {
    foreach box [$pin getGeometry] {
      if {[$box xMin] > 0 && [$box yMin] > 0 && [$box xMax] < [$master getWidth] && [$box yMax] < [$master getHeight]} {
        lappend inside "$name at [box_text [[$box getTechLayer] getName] $box]"
      }
    }
  }
}
set extra {}
foreach mterm [$master getMTerms] {
  if {[$block findBTerm [$mterm getName]] eq "NULL"} {
    lappend extra [$mterm getName]
  }
}
verdict "abstract pins" [expr {![llength $missing] && ![llength $extra]}] \
  [expr {[llength $missing] || [llength $extra] ? "missing: [join [lrange $missing 0 9] {, }]; not in the layout: [join [lrange $extra 0 9] {, }]" \
    : "[llength [$master getMTerms]] pins, as in the layout"}]
verdict "pins as placed" [expr {$signal_count && ![llength $moved]}] \
  [expr {[llength $moved] ? "[llength $moved] pins differ from the layout: [join [lrange $moved 0 4] {; }]" \
    : "$signal_count signal pins with the layout's shapes"}]
verdict "pins on edges" [expr {$signal_count && ![llength $inside]}] \
  [expr {[llength $inside] ? "[llength $inside] shapes off the die edges: [join [lrange $inside 0 9] {; }]" \
    : "every signal pin shape touches a die edge"}]

# Supply pins: the layout's own straps
foreach {net type} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $net]
  if {$mterm eq "NULL"} {
    verdict "supply $net" 0 "no pin $net in the abstract"
    continue
  }
  set straps {}
  set layout_net [$block findNet $net]
  if {$layout_net ne "NULL"} {
    foreach wire [$layout_net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $supply_layer} {
          lappend straps [box_text $supply_layer $box]
        }
      }
    }
  }
  set drawn [pin_boxes $mterm]
  set off [lsearch -all -inline -not -glob $drawn "$supply_layer *"]
  verdict "supply $net" [expr {[$mterm getSigType] eq $type && [llength $drawn] && ![llength $off] && $drawn eq [lsort $straps]}] \
    [format "%s, %d shapes on %s against %d straps in the layout%s" [$mterm getSigType] \
      [expr {[llength $drawn] - [llength $off]}] $supply_layer [llength $straps] \
      [expr {[llength $off] ? ", off $supply_layer: [join [lrange $off 0 4] {; }]" : ""}]]
}

# Obstructions on every signal layer, nothing on the chip's layer
set blocked {}
foreach box [$master getObstructions] {
  dict incr blocked [[$box getTechLayer] getName]
}
set open_layers [lmap layer $signal_layers { expr {[dict exists $blocked $layer] ? [continue] : $layer} }]
verdict "obstructions" [expr {![llength $open_layers]}] \
  [expr {[llength $open_layers] ? "no obstruction on [join $open_layers {, }]" : "obstruction shapes by layer: $blocked"}]
set chip_shapes [expr {[dict exists $blocked $chip_layer] ? [dict get $blocked $chip_layer] : 0}]
foreach mterm [$master getMTerms] {
  incr chip_shapes [llength [lsearch -all -glob [pin_boxes $mterm] "$chip_layer *"]]
}
verdict "chip layer" [expr {!$chip_shapes}] "$chip_shapes shapes on $chip_layer"

if {$failures} {
  puts "check_abstract: $failures failed"
  exit 1
}
puts "check_abstract: all passed"
