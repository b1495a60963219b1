# Macros, modes, scan, crossings and netlist allowances, shared by the base
# and both revisions
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# The kit's extra DRC rules run on one core and take over an hour on this die;
# they are left out, as a release leaves them out above 10,000 cells.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

# Scan chains and the scan-out ports are stitched after placement; the
# RTL ties scan_out low. The clock gates' test enable is scan_en.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# The release of hresetn is an AHB-Lite input of the functional mode, with the
# budget of the other AHB-Lite inputs (specification, Clocks, resets and modes)
[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 10.0]

# Clock-domain crossings, as the specification's Crossings table gives them
[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.request", "u_config_sync.acknowledge", "u_config_sync.alive", "u_status_sync.request", "u_status_sync.acknowledge"]
reason = "four-phase handshake levels and the clk side's alive flag, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.payload_*"]
reason = "configuration snapshot, held in hclk flops while the request is high and taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_status_sync.payload_*"]
reason = "frame statistics, probe result and events, held in clk flops while the request is high and taken on the synchronized request"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_regs.bus_awake"]
modes = ["func"]
reason = "clears the flag that keeps hreadyout high before the first hclk edge of a reset; AHB-Lite releases hresetn from an hclk register, so the release is an AHB-Lite input of 10 ns, with recovery and removal timed against hclk at this flop and at the synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "asynchronous assertion, release through a two-stage reset synchronizer in each domain"

# Netlist structure
[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "every register is at most 16 bits wide, and htrans[0] only tells SEQ from NONSEQ, which the slave treats alike"

# The specification's clk skew target (Scan and clock trees): the registers'
# spread at the slow corner on sign-off's own extraction. The flow's layout
# check holds the same on the flow's extraction, which read 0.138 ns where
# sign-off read 0.153 ns (run r23, attempt a), so sign-off judges it too.
[[goal]]
figure = "clock_skew_ns"
max = 0.15
