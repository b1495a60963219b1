# Functional mode of liger_rfi
set sdc_dir [file dirname [info script]]

# Sample clock
create_clock -name clk -period 8.0 [get_ports clk]
set_clock_uncertainty -setup 0.24 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# AHB-Lite fabric clock
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan enable and the reset bypass stay off in functional operation, so
# shift and capture paths are timed in the shift mode only.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join $sdc_dir board.sdc]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# Down-converter stream, west
set_input_delay {*}$clk_outside -max 3.6 [get_ports {in_valid in_i[*] in_q[*]}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {in_valid in_i[*] in_q[*]}]

# Trigger stream, east
set_output_delay {*}$clk_outside -max 3.2 [get_ports {out_valid out_i[*] out_q[*]}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {out_valid out_i[*] out_q[*]}]

# AHB-Lite slave and interrupt, north
set_input_delay {*}$hclk_outside -max 10.0 [get_ports $ahb_inputs]
set_input_delay {*}$hclk_outside -min 0.0 [get_ports $ahb_inputs]
set_output_delay {*}$hclk_outside -max 9.0 [get_ports $ahb_outputs]
set_output_delay {*}$hclk_outside -min 0.0 [get_ports $ahb_outputs]

# AHB-Lite releases hresetn from an hclk register, and the register file's
# bus_awake flop must see the release by the next edge without going
# metastable, so the release has the budget of the other AHB-Lite inputs at
# every flop that it clears. A delay bound from the pin would count this
# input delay too, so the reset synchronizer is held to the same budget.
set_input_delay {*}$hclk_outside -max 10.0 [get_ports hresetn]
set_input_delay {*}$hclk_outside -min 0.0 [get_ports hresetn]

# Scan ports, 40% of the period of the chain's clock
set_input_delay {*}$clk_outside -max 3.2 [get_ports $clk_scan_inputs]
set_input_delay {*}$clk_outside -min 0.0 [get_ports $clk_scan_inputs]
set_output_delay {*}$clk_outside -max 3.2 [get_ports $clk_scan_outputs]
set_output_delay {*}$clk_outside -min 0.0 [get_ports $clk_scan_outputs]
set_input_delay {*}$hclk_outside -max 8.0 [get_ports $hclk_scan_inputs]
set_input_delay {*}$hclk_outside -min 0.0 [get_ports $hclk_scan_inputs]
set_output_delay {*}$hclk_outside -max 8.0 [get_ports $hclk_scan_outputs]
set_output_delay {*}$hclk_outside -min 0.0 [get_ports $hclk_scan_outputs]

source [file join $sdc_dir crossings.sdc]
