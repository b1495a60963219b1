name,figure,value
liger_rfi,bench_frame_cycles,512
liger_rfi,bench_latency_cycles,2559
liger_rfi,bench_latency_spread_cycles,0
liger_rfi,cell_area_um2,1.44215e+06
liger_rfi,core_area_um2,4.27278e+06
liger_rfi,die_area_um2,4.81614e+06
liger_rfi,excepted_endpoints,410
liger_rfi,exceptions,15
liger_rfi,hold_slack_ns,0.093579
liger_rfi,max_delays_ns,8
liger_rfi,period_ns,8
liger_rfi,power_mw,231.927
liger_rfi,setup_slack_ns,0.58057
liger_rfi,synth_cells,75810
liger_rfi,timed_endpoints,48167
liger_rfi,wire_length_um,4.51945e+06
liger_rfi_eco1,bench_frame_cycles,512
liger_rfi_eco1,bench_latency_cycles,2559
liger_rfi_eco1,bench_latency_spread_cycles,0
liger_rfi_eco1,cell_area_um2,1.44292e+06
liger_rfi_eco1,core_area_um2,4.27278e+06
liger_rfi_eco1,die_area_um2,4.81614e+06
liger_rfi_eco1,excepted_endpoints,410
liger_rfi_eco1,exceptions,15
liger_rfi_eco1,hold_slack_ns,0.093579
liger_rfi_eco1,max_delays_ns,8
liger_rfi_eco1,period_ns,8
liger_rfi_eco1,power_mw,232.034
liger_rfi_eco1,setup_slack_ns,0.483367
liger_rfi_eco1,synth_cells,76465
liger_rfi_eco1,timed_endpoints,48171
liger_rfi_eco1,wire_length_um,4.52003e+06
liger_rfi_eco2,bench_frame_cycles,512
liger_rfi_eco2,bench_latency_cycles,2559
liger_rfi_eco2,bench_latency_spread_cycles,0
liger_rfi_eco2,cell_area_um2,1.44267e+06
liger_rfi_eco2,core_area_um2,4.27278e+06
liger_rfi_eco2,die_area_um2,4.81614e+06
liger_rfi_eco2,excepted_endpoints,410
liger_rfi_eco2,exceptions,15
liger_rfi_eco2,hold_slack_ns,0.093579
liger_rfi_eco2,max_delays_ns,8
liger_rfi_eco2,period_ns,8
liger_rfi_eco2,power_mw,231.93
liger_rfi_eco2,setup_slack_ns,0.58057
liger_rfi_eco2,synth_cells,75837
liger_rfi_eco2,timed_endpoints,48177
liger_rfi_eco2,wire_length_um,4.51905e+06
