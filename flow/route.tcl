# Global and detailed routing of liger_rfi, antenna repair and fill
source flow/settings.tcl
source flow/load.tcl
open_stage cts

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers
file mkdir [stage_dir route]

# Both corners of the functional mode, behind the built trees
set ::clock_tree_built 1
define_corners func $func_sdc

set summary [open [stage_dir route]/summary.rpt w]

# The trunk's nets keep their layers and lengths
source flow/clock_trunk.tcl
trunk_routing_rules

# Global route, which stops on any overflow
source flow/lower_nets.tcl
keep_lower_nets
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file [stage_dir route]/congestion.rpt -verbose
estimate_parasitics -global_routing
slack_figures route $summary global_route {slow fast} {clk hclk}

# Antennas, then decap where the drop of VDD is largest, then the detailed
# route, so that the router sees the decap cells' Metal1
repair_antennas $antenna_cell
source flow/decap.tcl
place_decap $decap_target_pf route
check_placement
detailed_route -output_drc [stage_dir route]/drc.rpt -verbose 1

# The rest of the rows takes fill cells. Decap cells placed here, after
# detailed routing, would sit under wires that the router laid without them.
filler_placement $fill_cells
global_connect
check_placement

# Router figures
set violations 0
if {[file exists [stage_dir route]/drc.rpt]} {
  set channel [open [stage_dir route]/drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
set antennas [check_antennas -report_file [stage_dir route]/antenna.rpt]
set line "router violations $violations, antenna violations $antennas"
puts $line
puts $summary $line
report_wire_length -summary
check_wiring

save_stage route

# Extraction drops the router's patches, so it comes after the database is
# written.
source flow/extraction.tcl
extract_agreed [stage_dir route] extracted {slow fast}
slack_figures route $summary extracted {slow fast} {clk hclk}
close $summary
report_checks -path_delay max -group_path_count $report_paths -sort_by_slack -fields {slew capacitance fanout} -digits 3 > [stage_dir route]/worst_paths.rpt
report_checks -path_delay min -group_path_count $report_paths -sort_by_slack -digits 3 > [stage_dir route]/worst_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_dir route]/electrical.rpt
report_design_area
