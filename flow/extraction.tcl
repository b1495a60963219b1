# Extraction of the routed liger_rfi for timing, as sign-off extracts it
# where the kit allows (the specification, Scan and clock trees: the
# extraction)
#
# The kit's rules are nominal. The cuts take the resistance of the
# technology LEF, which the flow's wire estimates set to a tenth of it, and
# the capacitance is scaled by corner: 1.12 at the slow corner and 0.88 at
# the fast one, the spread of the kit's other rule sets, as sign-off scales
# it. The scale stands in the SPEF's capacitance unit, so each corner reads
# its own copy of one extraction.

set capacitance_scales {slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88 slow 1.12 fast 0.88}

# Cut resistances of the technology LEF, in ohms, put back on the database
proc kit_cut_resistances {} {
  set channel [open $::tech_lef]
  set layer ""
  set set_layers 0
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
        incr set_layers
      }
      set layer ""
    }
  }
  close $channel
  if {!$set_layers} {
    error "no cut resistance in $::tech_lef"
  }
  return $set_layers
}

# A copy of a SPEF file with its capacitance unit scaled
proc scaled_spef {raw scale out} {
  set from [open $raw]
  set to [open $out.part w]
  set found 0
  while {[gets $from line] >= 0} {
    if {$line eq "*C_UNIT 1 PF"} {
      puts $to "*C_UNIT $scale PF"
      puts $to "// Capacitance scaled by $scale"
      set found 1
      break
    }
    puts $to $line
  }
  if {!$found} {
    close $from
    close $to
    error "no *C_UNIT 1 PF line in $raw"
  }
  fcopy $from $to
  close $from
  close $to
  file rename -force $out.part $out
}

# Extracts the routed wires and gives each scene (or the one corner of a
# session without scenes, named by CORNER) its scaled copy. Writes
# WORK/NAME.raw.spef and WORK/NAME.SCENE.spef.
proc extract_agreed {work name scenes {keep 0}} {
  file mkdir $work
  kit_cut_resistances
  extract_parasitics -ext_model_file $::extraction_rules
  set raw $work/$name.raw.spef
  write_spef $raw
  foreach scene $scenes {
    set role [lindex [split $scene _] end]
    if {[dict exists $::capacitance_scales $scene]} {
      set scale [dict get $::capacitance_scales $scene]
    } elseif {[dict exists $::capacitance_scales $role]} {
      set scale [dict get $::capacitance_scales $role]
    } else {
      error "no capacitance scale for $scene"
    }
    set spef $work/$name.$scene.spef
    scaled_spef $raw $scale $spef
    if {[llength $scenes] > 1} {
      read_spef -corner $scene $spef
    } else {
      read_spef $spef
    }
    if {!$keep} {
      file delete $spef
    }
  }
  file delete $raw
}
