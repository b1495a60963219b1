name,figure,value
liger_rfi,bench_frame_cycles,512
liger_rfi,bench_latency_cycles,2559
liger_rfi,bench_latency_spread_cycles,0
liger_rfi,cell_area_um2,1.52293e+06
liger_rfi,core_area_um2,4.27278e+06
liger_rfi,die_area_um2,4.81614e+06
liger_rfi,excepted_endpoints,420
liger_rfi,exceptions,15
liger_rfi,hold_slack_ns,0.098822
liger_rfi,max_delays_ns,8
liger_rfi,period_ns,8
liger_rfi,power_mw,191.496
liger_rfi,setup_slack_ns,0.386557
liger_rfi,synth_cells,81657
liger_rfi,timed_endpoints,43672
liger_rfi,wire_length_um,4.82215e+06
liger_rfi_eco1,bench_frame_cycles,512
liger_rfi_eco1,bench_latency_cycles,2559
liger_rfi_eco1,bench_latency_spread_cycles,0
liger_rfi_eco1,cell_area_um2,1.52293e+06
liger_rfi_eco1,core_area_um2,4.27278e+06
liger_rfi_eco1,die_area_um2,4.81614e+06
liger_rfi_eco1,excepted_endpoints,420
liger_rfi_eco1,exceptions,15
liger_rfi_eco1,hold_slack_ns,0.098822
liger_rfi_eco1,max_delays_ns,8
liger_rfi_eco1,period_ns,8
liger_rfi_eco1,power_mw,191.553
liger_rfi_eco1,setup_slack_ns,0.386582
liger_rfi_eco1,synth_cells,81613
liger_rfi_eco1,timed_endpoints,43674
liger_rfi_eco1,wire_length_um,4.8274e+06
liger_rfi_eco2,bench_frame_cycles,512
liger_rfi_eco2,bench_latency_cycles,2559
liger_rfi_eco2,bench_latency_spread_cycles,0
liger_rfi_eco2,cell_area_um2,1.52293e+06
liger_rfi_eco2,core_area_um2,4.27278e+06
liger_rfi_eco2,die_area_um2,4.81614e+06
liger_rfi_eco2,excepted_endpoints,420
liger_rfi_eco2,exceptions,15
liger_rfi_eco2,hold_slack_ns,0.098822
liger_rfi_eco2,max_delays_ns,8
liger_rfi_eco2,period_ns,8
liger_rfi_eco2,power_mw,191.544
liger_rfi_eco2,setup_slack_ns,0.386536
liger_rfi_eco2,synth_cells,81447
liger_rfi_eco2,timed_endpoints,43678
liger_rfi_eco2,wire_length_um,4.84545e+06
