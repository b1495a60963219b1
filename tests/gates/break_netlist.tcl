# Broken copies of a netlist, for the bad-input runs of the gate-level tests
# Usage: tclsh break_netlist.tcl bypass NETLIST OUT CHAINS_TXT CHAIN POSITION
#        tclsh break_netlist.tcl no-reset NETLIST OUT INSTANCE_PATTERN

proc fail {message} {
  puts stderr "break_netlist: $message"
  exit 1
}

set mode [lindex $argv 0]
lassign [lrange $argv 1 2] netlist_file out_file

# Flop statements by instance name: first and last line
set file [open $netlist_file]
set lines [split [read $file] "\n"]
close $file
set statements [dict create]
set index 0
set open_name ""
foreach line $lines {
  if {$open_name eq "" && [regexp {^\s*sg13g2_sdfrbp\w*\s+\\?(\S+)\s+\(} $line -> name]} {
    set open_name $name
    set first $index
  }
  if {$open_name ne "" && [string match {*);*} $line]} {
    dict set statements $open_name [list $first $index]
    set open_name ""
  }
  incr index
}
if {[dict size $statements] == 0} {
  fail "$netlist_file has no scan flops"
}

# Net on one pin of a flop, and the same statement with that pin moved
proc statement_text {name} {
  global statements lines
  lassign [dict get $statements $name] first last
  join [lrange $lines $first $last] "\n"
}
proc pin_net {name pin} {
  if {![regexp "\\.$pin\\((\[^)\]*)\\)" [statement_text $name] -> net]} {
    fail "$name has no $pin connection"
  }
  return $net
}
proc reconnect {name pin net} {
  global statements lines
  lassign [dict get $statements $name] first last
  set text [statement_text $name]
  set changed [regsub "\\.$pin\\(\[^)\]*\\)" $text ".$pin\($net\)" text]
  if {$changed != 1} {
    fail "$name: $pin not found once"
  }
  set lines [lreplace $lines $first $last {*}[split $text "\n"]]
}

switch -- $mode {
  bypass {
    # The flop at POSITION shifts from the net that feeds the flop before it,
    # which drops that flop out of the chain.
    lassign [lrange $argv 3 end] chains_file chain position
    if {$position < 1} {
      fail "position must be 1 or more"
    }
    set file [open $chains_file]
    while {[gets $file line] >= 0} {
      lassign [split [string trim $line]] line_chain line_position instance
      if {$line_chain == $chain} {
        set at($line_position) $instance
      }
    }
    close $file
    foreach wanted [list [expr {$position - 1}] $position] {
      if {![info exists at($wanted)] || ![dict exists $statements $at($wanted)]} {
        fail "no flop at chain $chain position $wanted in the netlist"
      }
    }
    set net [pin_net $at([expr {$position - 1}]) SCD]
    reconnect $at($position) SCD $net
    puts "break_netlist: chain $chain position $position ($at($position)) now shifts from $net"
  }
  no-reset {
    # The one flop whose name matches the glob gets RESET_B tied high.
    set pattern [lindex $argv 3]
    set matches [lsearch -all -inline -glob [dict keys $statements] $pattern]
    if {[llength $matches] != 1} {
      fail "$pattern matches [llength $matches] flops, not one"
    }
    set name [lindex $matches 0]
    set net [pin_net $name RESET_B]
    reconnect $name RESET_B "1'b1"
    puts "break_netlist: $name has RESET_B tied high (was $net)"
  }
  default {
    fail "unknown mode $mode"
  }
}

set out [open $out_file w]
puts -nonewline $out [join $lines "\n"]
close $out
