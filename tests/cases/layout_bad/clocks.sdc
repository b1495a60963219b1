# Clocks of the hand-made clock tree
create_clock -name clk -period 8.0 [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
