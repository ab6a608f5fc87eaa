# Lherzolite-VPU permute/reduce partition: the specification's limits
kind = "block"
kit = "asap7"

# planned 19,000 cells; ceiling at twice that
cells = 38000

[limits]
# 3% per rail, shared as 1.0% in each partition and 2.0% in the top
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# core clock, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# outline at the frozen RTL: 50% utilization of the routed cell area
# (4,404 um2 in the second pass) at the lanes' height of 142.56 um
[[goal]]
figure = "die_area_um2"
max = 9700
