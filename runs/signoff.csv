name,figure,value
vpu_lane,bench_cycles,889
vpu_lane,bench_kernel_end_ns,908.243
vpu_lane,bench_kernel_start_ns,473.842
vpu_lane,bench_mac_utilization_pct,98.21
vpu_lane,bench_macs_per_cycle,31.43
vpu_lane,cell_area_um2,5053.12
vpu_lane,core_area_um2,11329
vpu_lane,die_area_um2,12277.1
vpu_lane,excepted_endpoints,0
vpu_lane,exceptions,2
vpu_lane,hold_slack_ns,0.006434
vpu_lane,period_ns,1.111
vpu_lane,power_mw,59.5935
vpu_lane,setup_slack_ns,0.0164
vpu_lane,synth_cells,26999
vpu_lane,timed_endpoints,18710
vpu_lane,wire_length_um,237040
