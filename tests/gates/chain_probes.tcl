# Chain lengths and flop probes for the scan shift testbench, from the chain order
# Usage: tclsh chain_probes.tcl CHAINS_TXT OUT_SVH

lassign $argv chains_file out_file
if {$argc != 2} {
  puts stderr "usage: chain_probes.tcl CHAINS_TXT OUT_SVH"
  exit 2
}

# Chain order: one "CHAIN POSITION INSTANCE" line a flop
set file [open $chains_file]
set line_number 0
set seen [dict create]
while {[gets $file line] >= 0} {
  incr line_number
  if {[string trim $line] eq ""} continue
  if {[llength [split [string trim $line]]] != 3 || ![regexp {^(\d+) (\d+) (\S+)$} [string trim $line] -> chain position instance]} {
    puts stderr "$chains_file:$line_number: not a chain line: $line"
    exit 1
  }
  if {[info exists flop($chain,$position)]} {
    puts stderr "$chains_file:$line_number: chain $chain position $position given twice"
    exit 1
  }
  if {[dict exists $seen $instance]} {
    puts stderr "$chains_file:$line_number: $instance is already on chain [dict get $seen $instance]"
    exit 1
  }
  dict set seen $instance $chain
  set flop($chain,$position) $instance
  if {![info exists length($chain)] || $position >= $length($chain)} {
    set length($chain) [expr {$position + 1}]
  }
}
close $file

# Every chain from 0 up, with no gap in its positions
set chain_count [array size length]
if {$chain_count == 0} {
  puts stderr "$chains_file: no chains"
  exit 1
}
set longest 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {![info exists length($chain)]} {
    puts stderr "$chains_file: chain $chain is missing"
    exit 1
  }
  for {set position 0} {$position < $length($chain)} {incr position} {
    if {![info exists flop($chain,$position)]} {
      puts stderr "$chains_file: chain $chain has no flop at position $position"
      exit 1
    }
  }
  set longest [expr {max($longest, $length($chain))}]
}

# Probes: chain_state[CHAIN][POSITION] is the flop's Q in the netlist.
set out [open $out_file w]
puts $out "localparam int CHAIN_COUNT = $chain_count;"
puts $out "localparam int CHAIN_LONGEST = $longest;"
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths $length($chain)
}
puts $out "localparam int CHAIN_LENGTH \[CHAIN_COUNT\] = '{[join $lengths {, }]};"
puts $out "wire \[CHAIN_LONGEST-1:0\] chain_state \[CHAIN_COUNT\];"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  for {set position 0} {$position < $length($chain)} {incr position} {
    puts $out "assign chain_state\[$chain\]\[$position\] = dut.\\$flop($chain,$position) .Q;"
  }
}
close $out
puts "chain probes: $chain_count chains, [dict size $seen] flops, longest $longest"
