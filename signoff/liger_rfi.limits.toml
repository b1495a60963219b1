# Liger-RFI, one polarization instance: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 110,000 placed cells. The bar is twice that, because
# synthesis settings alone move the count by half.
cells = 220000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# Longest bound on a crossing between clk and hclk or on a reset input
max_delay_ns = 8.0

# Sample clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

# AHB-Lite fabric clock, asynchronous to clk
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Scan shift at 25 MHz on both clock ports
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# Clocks and resets from the chip
[[timing.port]]
name = ["clk", "hclk", "rst_n", "hresetn"]
modes = ["func", "shift"]
driver = "sg13g2_buf_8"

# Down-converter stream, west
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"

# Trigger stream, east
[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 3.2]
load_ff = 20.0

# AHB-Lite slave inputs, north
[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready"]
modes = ["func"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"

# AHB-Lite slave outputs and the interrupt, north
[[timing.port]]
name = ["hrdata*", "hreadyout", "hresp", "irq"]
modes = ["func"]
output_ns = [0.0, 9.0]
load_ff = 20.0

# Test ports, north, in the functional mode
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Every other port in scan shift, against the 40 ns tester clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Throughput and latency, from the testbench's sustained workload
[[goal]]
figure = "bench_frame_cycles"
max = 512

[[goal]]
figure = "bench_latency_cycles"
max = 4096

[[goal]]
figure = "bench_latency_spread_cycles"
max = 0

# Outline, fixed at RTL freeze: the 3:2 die that 58% starting utilization
# gives (2,688 x 1,792 um). Every later revision keeps it.
[[goal]]
figure = "die_area_um2"
max = 4817000

# Power on the testbench's workload at the typical corner, sign-off's
# figure: at most 90% of release 1.2's 233.5 mW
[[goal]]
figure = "power_mw"
max = 210
