# The threshold is a clk register whose loads start the flag compare, which
# had 1.3 ns of setup slack on the base: the change may take 0.8 ns of it.
create_clock -name clk -period 8.0 [get_ports clk]
set_max_delay 0.8 -from [get_ports {threshold[*]}] -to [all_outputs]
set_load 0.01 [all_outputs]

# Read data of the ID register, on hclk, out through the north pins
create_clock -name hclk -period 20.0
set_max_delay 2.0 -from [get_ports {phase_* reset_n base_read_*}] -to [get_ports {read_bit*}]
