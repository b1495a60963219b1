# Ports, drivers, loads and derates shared by every mode

# Port groups
set stream_inputs {in_valid in_i[*] in_q[*]}
set stream_outputs {out_valid out_i[*] out_q[*]}
set ahb_inputs {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}
set ahb_outputs {hrdata[*] hreadyout hresp irq}
set clk_scan_inputs {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
set clk_scan_outputs {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
set hclk_scan_inputs {scan_in[7]}
set hclk_scan_outputs {scan_out[7]}
set reset_inputs {rst_n hresetn}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk hclk rst_n hresetn}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports [concat $stream_inputs $ahb_inputs scan_en test_mode scan_in[*]]]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
