# Scan flops in place of every flop, before the power grid
source flow/settings.tcl
source flow/load.tcl
# Constraints are read after the swap, since they name the flops.
open_stage pins 0

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# Each flop gives way to a new instance of its twin, under its own name.
# The kit's twins have two more pins, which rules out a plain master swap.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $name]} continue
  set twin [$db findMaster [dict get $scan_twins $name]]
  set inst_name [$inst getName]
  $inst rename ${inst_name}_plain
  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm [[$pin getMTerm] getName]] connect $net
    }
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}

# Clock gates that synthesis inferred have their test enable tied off;
# they must pass the clock during shift, so they join the scan enable too.
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
  set pin [$inst findITerm $clock_gate_test_pin]
  set tied [$pin getNet]
  if {$tied eq $scan_enable} continue
  $pin disconnect
  $pin connect $scan_enable
  incr gates
  # A tie cell left with no load goes, with its net.
  if {$tied ne "NULL" && [llength [$tied getITerms]] == 1} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tied
    }
  }
}
puts "scan: $swapped flops swapped, $gates clock gates joined to $scan_enable_port"

save_stage scan
