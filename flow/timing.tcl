# Electrical repair and timing of the placed design, slow corner
source flow/settings.tcl
source flow/load.tcl
open_stage place

set_routing_layers -signal $signal_layers
file mkdir [stage_dir timing]
set summary [open [stage_dir timing]/summary.rpt w]

# Worst and total negative setup slack of each clock's path group
proc report_clocks {label} {
  global summary
  foreach group {clk hclk} {
    lassign [endpoint_slacks [stage_dir timing]/$group.end -path_delay max -path_group $group] worst total failing
    set line [format "%-14s %-5s WNS %8.3f ns  TNS %10.3f ns  failing endpoints %d" $label $group $worst $total $failing]
    puts $line
    puts $summary $line
  }
}

estimate_parasitics -placement
report_clocks placed

# Every port that switches gets its own buffer beside the pin.
buffer_ports -inputs -outputs
source flow/lower_nets.tcl
repair_around_rewired {
  repair_design
}
estimate_parasitics -placement
report_clocks buffered

# Setup only: hold waits for the clock tree. Registers are not copied, so
# that they still pair with the RTL's.
repair_around_rewired {
  repair_timing -setup -copy_registers off
}
detailed_placement
check_placement
estimate_parasitics -placement
report_clocks repaired

report_checks -path_delay max -group_path_count $report_paths -sort_by_slack -fields {slew capacitance fanout} -digits 3 > [stage_dir timing]/worst_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_dir timing]/electrical.rpt
report_design_area
close $summary

save_stage timing
