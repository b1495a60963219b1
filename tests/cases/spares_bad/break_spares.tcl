# A copy of a routed base with one fault of each kind that the spare check
# must find: a pool spare gone, a tied input on a signal, a spare flop off
# its leaf, one out of its chain, and an island gone
# LAYOUT_DEF=IN.def BAD_DEF=OUT.def openroad -exit -no_init tests/cases/spares_bad/break_spares.tcl
source flow/settings.tcl
source scripts/check_common.tcl
read_layout $::env(LAYOUT_DEF)

proc first {pattern} {
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "break_spares: nothing matches $pattern"
}

# counts
odb::dbInst_destroy [first spare_flag_compare_*_nand2_1]
# ties: an input of an island gate on a flop's output net
set gate [first spare_i03_*_nor2_1]
set signal [[[first u_regs.*] findITerm Q] getNet]
[$gate findITerm A] disconnect
[$gate findITerm A] connect $signal
# leaves: a spare flop straight on the clk port
set flop [first spare_i04_*_sdfrbpq_1]
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect [[$block findBTerm clk] getNet]
# chains: a spare flop's scan input off its chain
set flop [first spare_i05_*_sdfrbpq_1]
[$flop findITerm $scan_data_pin] disconnect
# reach: the islands next to the middle of the core go
foreach inst [$block getInsts] {
  if {[regexp {^spare_i(4[0-9])_} [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
write_def $::env(BAD_DEF)
