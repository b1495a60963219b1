# A copy of a routed base's database with one fault of each kind that the
# spare check must find: a pool spare gone, a tied input on a signal, a
# spare flop and a spare gate without dont_touch, a spare flop off its leaf,
# one out of its chain, and an island gone
# LAYOUT_DB=IN.odb BAD_DB=OUT.odb, in the layout tool (make test-check-layout)
source flow/settings.tcl
source scripts/check_common.tcl
read_database $::env(LAYOUT_DB)

proc first {pattern} {
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "break_spares: nothing matches $pattern"
}

# A spare's pins change only with its dont_touch lifted, which is set again
# so that each fault stays the only one of its kind.
proc rewire {inst pin net} {
  $inst setDoNotTouch 0
  [$inst findITerm $pin] disconnect
  if {$net ne "NULL"} {
    [$inst findITerm $pin] connect $net
  }
  $inst setDoNotTouch 1
}

# counts
set gone [first spare_flag_compare_*_nand2_1]
$gone setDoNotTouch 0
odb::dbInst_destroy $gone
# ties: an input of an island gate on a flop's output net
rewire [first spare_i03_*_nor2_1] A [[[first {u_regs.*$_DFF*}] findITerm Q] getNet]
# dont_touch: a waiting flop and a waiting gate of another island
[first spare_i06_*_sdfrbpq_1] setDoNotTouch 0
[first spare_i06_*_nand2_1] setDoNotTouch 0
# leaves: a spare flop straight on the clk port
rewire [first spare_i04_*_sdfrbpq_1] CLK [[$block findBTerm clk] getNet]
# chains: a spare flop's scan input off its chain
rewire [first spare_i05_*_sdfrbpq_1] $scan_data_pin NULL
# reach: the islands next to the middle of the core go
foreach inst [$block getInsts] {
  if {[regexp {^spare_i(4[0-9])_} [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
write_db $::env(BAD_DB)
