# Parasitics of the routed liger_rfi at one corner, for hand-off
source flow/settings.tcl
source flow/views_load.tcl
set corner $::env(VIEWS_CORNER)
read_routed_layout

# The database keeps the 2 ohm vias of the flow's wire estimates. The
# kit's LEF gives 20 ohm a cut, which sign-off extracts with, so its
# values are put back.
set channel [open $tech_lef]
set layer ""
foreach line [split [read $channel] \n] {
  regsub {#.*} $line {} line
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
    set cut 0
    set ohms ""
  } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {[regexp {^\s*RESISTANCE\s+([\d.]+)\s*;} $line -> value]} {
    set ohms $value
  } elseif {$layer ne "" && [regexp "^\\s*END\\s+$layer\\s*$" $line]} {
    if {$cut && $ohms ne ""} {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
      puts "views: $layer $ohms ohm a cut"
    }
    set layer ""
  }
}
close $channel

# The kit's extraction rules are nominal. Sign-off scales their
# capacitance by 1.12 at the slow corner and by 0.88 at the fast one, the
# spread of the kit's other rule sets, and the hand-off files carry the
# same scale in their capacitance unit.
set capacitance_scale [dict get {slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88} $corner]
extract_parasitics -ext_model_file $extraction_rules
set spef [view_file $corner.spef]
write_spef $spef.raw

set raw [open $spef.raw]
set scaled [open $spef.part w]
while {[gets $raw line] >= 0} {
  if {$line eq "*C_UNIT 1 PF"} {
    puts $scaled "*C_UNIT $capacitance_scale PF"
    break
  }
  puts $scaled $line
}
if {[eof $raw]} {
  error "no *C_UNIT 1 PF line in $spef.raw"
}
puts $scaled "// Capacitance scaled by $capacitance_scale for $corner"
fcopy $raw $scaled
close $raw
close $scaled
file delete $spef.raw
file rename -force $spef.part $spef
puts "views: $spef, capacitance scale $capacitance_scale"
