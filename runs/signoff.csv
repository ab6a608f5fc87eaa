name,figure,value
vpu_lane,bench_cycles,889
vpu_lane,bench_kernel_end_ns,908.243
vpu_lane,bench_kernel_start_ns,473.842
vpu_lane,bench_mac_utilization_pct,98.21
vpu_lane,bench_macs_per_cycle,31.43
vpu_lane,cell_area_um2,4558.19
vpu_lane,core_area_um2,13552.2
vpu_lane,die_area_um2,14586.5
vpu_lane,excepted_endpoints,0
vpu_lane,exceptions,2
vpu_lane,hold_slack_ns,0.00038
vpu_lane,period_ns,1.111
vpu_lane,power_mw,59.164
vpu_lane,setup_slack_ns,0.00824
vpu_lane,synth_cells,26999
vpu_lane,timed_endpoints,18776
vpu_lane,wire_length_um,249911
vpu_lane_b0,bench_cycles,889
vpu_lane_b0,bench_kernel_end_ns,908.243
vpu_lane_b0,bench_kernel_start_ns,473.842
vpu_lane_b0,bench_mac_utilization_pct,98.21
vpu_lane_b0,bench_macs_per_cycle,31.43
vpu_lane_b0,cell_area_um2,4558.19
vpu_lane_b0,core_area_um2,13552.2
vpu_lane_b0,die_area_um2,14586.5
vpu_lane_b0,excepted_endpoints,0
vpu_lane_b0,exceptions,2
vpu_lane_b0,hold_slack_ns,0.000393
vpu_lane_b0,period_ns,1.111
vpu_lane_b0,power_mw,59.1787
vpu_lane_b0,setup_slack_ns,0.003424
vpu_lane_b0,synth_cells,27019
vpu_lane_b0,timed_endpoints,18776
vpu_lane_b0,wire_length_um,252364
vpu_permute,cell_area_um2,4185
vpu_permute,core_area_um2,8287.51
vpu_permute,die_area_um2,9152.04
vpu_permute,excepted_endpoints,0
vpu_permute,exceptions,2
vpu_permute,hold_slack_ns,0.00422
vpu_permute,period_ns,1.111
vpu_permute,power_mw,13.6731
vpu_permute,setup_slack_ns,0.005838
vpu_permute,synth_cells,31108
vpu_permute,timed_endpoints,8111
vpu_permute,wire_length_um,316542
vpu_top,bench_cycles,889
vpu_top,bench_kernel_end_ns,908.243
vpu_top,bench_kernel_start_ns,473.842
vpu_top,bench_mac_utilization_pct,98.21
vpu_top,bench_macs_per_cycle,31.43
vpu_top,cell_area_um2,1299.89
vpu_top,core_area_um2,144794
vpu_top,die_area_um2,148296
vpu_top,excepted_endpoints,0
vpu_top,exceptions,2
vpu_top,hold_slack_ns,0.002249
vpu_top,period_ns,1.111
vpu_top,power_mw,254.313
vpu_top,setup_slack_ns,0.008266
vpu_top,synth_cells,5567
vpu_top,timed_endpoints,8387
vpu_top,wire_length_um,250893
vpu_top_b0,bench_cycles,889
vpu_top_b0,bench_kernel_end_ns,908.243
vpu_top_b0,bench_kernel_start_ns,473.842
vpu_top_b0,bench_mac_utilization_pct,98.21
vpu_top_b0,bench_macs_per_cycle,31.43
vpu_top_b0,cell_area_um2,1299.89
vpu_top_b0,core_area_um2,144794
vpu_top_b0,die_area_um2,148296
vpu_top_b0,excepted_endpoints,0
vpu_top_b0,exceptions,2
vpu_top_b0,hold_slack_ns,0.002183
vpu_top_b0,period_ns,1.111
vpu_top_b0,power_mw,254.39
vpu_top_b0,setup_slack_ns,0.007924
vpu_top_b0,synth_cells,5582
vpu_top_b0,timed_endpoints,8387
vpu_top_b0,wire_length_um,251613
