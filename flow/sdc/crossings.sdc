# Crossings between clk and hclk, and the asynchronous resets

# Registers of one clock inside a synchronizer instance
proc crossing_registers {clock instance} {
  set found {}
  foreach cell [all_registers -clock $clock -cells] {
    if {[string match "$instance.*" [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

set config_send [crossing_registers hclk u_config_sync]
set config_return [crossing_registers clk u_config_sync]
set status_send [crossing_registers clk u_status_sync]
set status_return [crossing_registers hclk u_status_sync]

# The configuration payload and request leave hclk flops that hold still
# while the request is high, and reach clk through a two-stage
# synchronizer, so only the delay is bounded and hold is not checked.
set_max_delay 8.0 -ignore_clock_latency -from $config_send -to [get_clocks clk]
set_false_path -hold -from $config_send -to [get_clocks clk]

# The configuration acknowledge returns to hclk through a synchronizer.
set_max_delay 8.0 -ignore_clock_latency -from $config_return -to [get_clocks hclk]
set_false_path -hold -from $config_return -to [get_clocks hclk]

# The statistics payload and request leave clk flops that hold still while
# the request is high, and reach hclk through a two-stage synchronizer.
set_max_delay 8.0 -ignore_clock_latency -from $status_send -to [get_clocks hclk]
set_false_path -hold -from $status_send -to [get_clocks hclk]

# The statistics acknowledge returns to clk through a synchronizer.
set_max_delay 8.0 -ignore_clock_latency -from $status_return -to [get_clocks clk]
set_false_path -hold -from $status_return -to [get_clocks clk]

# rst_n is asserted and released asynchronously to clk, through a reset
# synchronizer whose first stage may go metastable, so its pin-to-flop delay
# is bounded and removal is not checked. hresetn, which AHB-Lite releases
# from an hclk register, is an AHB-Lite input of the functional mode instead.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
