# Scan shift mode of liger_rfi, both clocks from the tester
set sdc_dir [file dirname [info script]]

# Sample clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.24 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# AHB-Lite fabric clock
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The tester holds scan enable and the reset bypass high for the whole
# shift, so only shift paths and the direct resets are timed here.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The tester also holds both resets inactive while it shifts, since a reset
# would clear the chains. With the bypass on, a reset would otherwise reach
# the AHB outputs through the register file's read and response logic.
set_case_analysis 1 [get_ports {rst_n hresetn}]

source [file join $sdc_dir board.sdc]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# Every port at 40% of the tester period
set_input_delay {*}$clk_outside -max 16.0 [get_ports [concat $stream_inputs $clk_scan_inputs]]
set_input_delay {*}$clk_outside -min 0.0 [get_ports [concat $stream_inputs $clk_scan_inputs]]
set_output_delay {*}$clk_outside -max 16.0 [get_ports [concat $stream_outputs $clk_scan_outputs]]
set_output_delay {*}$clk_outside -min 0.0 [get_ports [concat $stream_outputs $clk_scan_outputs]]
set_input_delay {*}$hclk_outside -max 16.0 [get_ports [concat $ahb_inputs $hclk_scan_inputs]]
set_input_delay {*}$hclk_outside -min 0.0 [get_ports [concat $ahb_inputs $hclk_scan_inputs]]
set_output_delay {*}$hclk_outside -max 16.0 [get_ports [concat $ahb_outputs $hclk_scan_outputs]]
set_output_delay {*}$hclk_outside -min 0.0 [get_ports [concat $ahb_outputs $hclk_scan_outputs]]

source [file join $sdc_dir crossings.sdc]
