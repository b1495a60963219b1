# A revision's change on the routed base: its cells, places and wires
source flow/settings.tcl
source flow/load.tcl
source flow/decap.tcl
source flow/revision.tcl
source flow/extraction.tcl

set revision $::env(REVISION)
set revision_build $::env(REVISION_BUILD)
set change_netlist $::env(REVISION_CHANGE)
set base_database $::env(REVISION_START)
# The kit's fanout limit, which the change's joins keep
set max_fanout 8
set fanout_buffer sg13g2_buf_2

proc stage_dir {stage} {
  return [revision_dir $stage]
}
file mkdir [revision_dir final]

set_thread_count $thread_count
read_libraries
read_db $base_database
source $rc_settings
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers

set ::clock_tree_built 1
define_corners func $func_sdc
define_corners shift $shift_sdc shift_
set_mode func
set summary [open [revision_dir final]/summary.rpt w]

# Joins of the change, from the revision's own script
set registers [register_index]
set port_nets [dict create]
set load_moves {}
set driver_moves {}
set moved_loads {}
set register_names [dict create]
set extra_nets {}
set chain_inserts {}
set timing_points {}
lassign [read_change_netlist $change_netlist] change_cells change_ports
source eco/$revision/layout.tcl

extract_agreed [revision_dir final] base {slow fast shift_slow shift_fast}
slack_figures final $summary base {slow fast shift_slow shift_fast} {clk hclk all}
point_slacks $summary base $timing_points

# Cells, places and the nets to draw again
set before [cell_places]
remove_fill
global_route -start_incremental
set new_cells [insert_change $change_cells $change_ports]
place_change $new_cells
set moved_nets $extra_nets
foreach {port net endpoints} $load_moves {
  lappend moved_nets $net [dict get $port_nets $port]
}
set nets [changed_nets $before $moved_nets]
set line "patch: [llength $new_cells] cells added, [llength $moved_loads] loads moved, [llength $nets] nets to route"
puts $line
puts $summary $line
destroy_wires $nets
global_route -end_incremental -congestion_report_file [revision_dir final]/congestion.rpt
detailed_route -output_drc [revision_dir final]/drc.rpt -verbose 1

# Repair of the nets and paths that the change loaded or slowed, on its
# extracted wires. The margins are the routed repair's, so the base, which
# meets them, is left as it is, and the cells that repair adds, resizes or
# moves are the only ones legalized.
extract_agreed [revision_dir final] patched {slow fast shift_slow shift_fast}
slack_figures final $summary changed {slow fast shift_slow shift_fast} {clk hclk all}
set before [cell_places]
global_route -start_incremental
repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin
repair_timing -setup -setup_margin $eco_setup_margin -copy_registers off
# The base's hold is repaired already. Hold repair runs only where the
# change leaves a path under the margin, since it also pads paths that meet
# hold, anywhere in the design.
set worst_hold 1e30
foreach scene {slow fast shift_slow shift_fast} {
  set worst_hold [expr {min($worst_hold, [lindex [endpoint_slacks [revision_dir final]/hold.end -scenes $scene -path_delay min] 0])}]
}
if {$worst_hold < $eco_hold_margin} {
  repair_timing -hold -hold_margin $eco_hold_margin -copy_registers off
}
place_change [changed_cells $before]
set nets [changed_nets $before {}]
set line "repair: [llength [changed_cells $before]] cells added or changed, [llength $nets] nets to route"
puts $line
puts $summary $line
destroy_wires $nets
global_route -end_incremental -congestion_report_file [revision_dir final]/congestion_repair.rpt
detailed_route -output_drc [revision_dir final]/drc.rpt -verbose 1

# Antennas of the new wires
set antennas [check_antennas -report_file [revision_dir final]/antenna.rpt]
if {$antennas > 0} {
  set before [cell_places]
  global_route -start_incremental
  repair_antennas $antenna_cell
  place_change [changed_cells $before]
  set nets [changed_nets $before {}]
  destroy_wires $nets
  global_route -end_incremental
  detailed_route -output_drc [revision_dir final]/drc.rpt -verbose 1
  set antennas [check_antennas -report_file [revision_dir final]/antenna.rpt]
}

filler_placement $fill_cells
global_connect
check_placement

set violations [router_violations [revision_dir final]/drc.rpt]
set line "router violations $violations, antenna violations $antennas"
puts $line
puts $summary $line
check_wiring

save_stage final
write_chains $::env(REVISION_CHAINS) [revision_dir final]/chains.txt

extract_agreed [revision_dir final] final {slow fast shift_slow shift_fast}
slack_figures final $summary patched {slow fast shift_slow shift_fast} {clk hclk all}
point_slacks $summary patched $timing_points
close $summary
report_checks -path_delay max -group_path_count $report_paths -sort_by_slack -fields {slew capacitance fanout} -digits 3 > [revision_dir final]/worst_paths.rpt
report_checks -path_delay min -group_path_count $report_paths -sort_by_slack -digits 3 > [revision_dir final]/worst_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > [revision_dir final]/electrical.rpt
set channel [open [revision_dir final]/electrical.rpt]
set line "electrical violations [regexp -all -line {VIOLATED} [read $channel]]"
close $channel
puts $line
