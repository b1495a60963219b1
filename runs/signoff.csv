name,figure,value
liger_rfi,bench_frame_cycles,512
liger_rfi,bench_latency_cycles,2559
liger_rfi,bench_latency_spread_cycles,0
liger_rfi,cell_area_um2,1.5187e+06
liger_rfi,core_area_um2,4.27278e+06
liger_rfi,die_area_um2,4.81614e+06
liger_rfi,excepted_endpoints,410
liger_rfi,exceptions,15
liger_rfi,hold_slack_ns,0.088826
liger_rfi,max_delays_ns,8
liger_rfi,period_ns,8
liger_rfi,power_mw,191.11
liger_rfi,setup_slack_ns,0.614414
liger_rfi,synth_cells,81326
liger_rfi,timed_endpoints,43581
liger_rfi,wire_length_um,4.81043e+06
liger_rfi_eco1,bench_frame_cycles,512
liger_rfi_eco1,bench_latency_cycles,2559
liger_rfi_eco1,bench_latency_spread_cycles,0
liger_rfi_eco1,cell_area_um2,1.5187e+06
liger_rfi_eco1,core_area_um2,4.27278e+06
liger_rfi_eco1,die_area_um2,4.81614e+06
liger_rfi_eco1,excepted_endpoints,410
liger_rfi_eco1,exceptions,15
liger_rfi_eco1,hold_slack_ns,0.088826
liger_rfi_eco1,max_delays_ns,8
liger_rfi_eco1,period_ns,8
liger_rfi_eco1,power_mw,191.185
liger_rfi_eco1,setup_slack_ns,0.614414
liger_rfi_eco1,synth_cells,81991
liger_rfi_eco1,timed_endpoints,43583
liger_rfi_eco1,wire_length_um,4.81915e+06
liger_rfi_eco2,bench_frame_cycles,512
liger_rfi_eco2,bench_latency_cycles,2559
liger_rfi_eco2,bench_latency_spread_cycles,0
liger_rfi_eco2,cell_area_um2,1.5187e+06
liger_rfi_eco2,core_area_um2,4.27278e+06
liger_rfi_eco2,die_area_um2,4.81614e+06
liger_rfi_eco2,excepted_endpoints,410
liger_rfi_eco2,exceptions,15
liger_rfi_eco2,hold_slack_ns,0.088826
liger_rfi_eco2,max_delays_ns,8
liger_rfi_eco2,period_ns,8
liger_rfi_eco2,power_mw,191.144
liger_rfi_eco2,setup_slack_ns,0.614414
liger_rfi_eco2,synth_cells,81455
liger_rfi_eco2,timed_endpoints,43587
liger_rfi_eco2,wire_length_um,4.8242e+06
