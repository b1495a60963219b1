# hclk paths: the register file's address phase and the read data, which
# leaves through the north pins with a 9 ns output budget of the 20 ns period
create_clock -name hclk -period 20.0 [get_ports clk]
set_input_delay 1.0 -clock hclk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 10.0 -clock hclk [all_outputs]
set_load 0.01 [all_outputs]
