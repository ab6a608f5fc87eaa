# Lherzolite-VPU top level: the specification's limits
kind = "block"
kit = "asap7"

# the top's own logic, planned at 10,000 cells; ceiling at twice that
cells = 20000

[limits]
# 3% per rail, shared as 2.0% in the top and 1.0% in each partition
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# AXI4-Lite clock, the core clock divided by two
[[timing.clock]]
name = ["aclk"]
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.033]

# scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# AXI4-Lite, against aclk
[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# handshake readies
[[timing.port]]
name = ["bnd_ready", "tcm_ld_ready", "tcm_st_ready"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

# bundle from the front end
[[timing.port]]
name = ["bnd_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# vector TCM load and store buses
[[timing.port]]
name = ["tcm_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# resets, scan and any other port: half the period of its clock
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# every port in scan shift: half the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# drive and load at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# sustained INT8 dot-product throughput of the workload run: at least 95% of
# the peak of the smallest accepted configuration (8 multipliers a lane)
[[goal]]
figure = "bench_macs_per_cycle"
min = 30.4

# the same run's MACs per cycle over the peak of the built configuration
[[goal]]
figure = "bench_mac_utilization_pct"
min = 95.0

# outline at the frozen RTL: the row of four lanes and the permute unit with
# channels of at most 12 um, at about 2:1
[[goal]]
figure = "die_area_um2"
max = 157000
