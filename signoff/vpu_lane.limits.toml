# Lherzolite-VPU lane partition: the specification's limits
kind = "block"
kit = "asap7"

# planned 22,000 cells; ceiling at twice that
cells = 44000

[limits]
# 3% per rail, shared as 1.0% in each partition and 2.0% in the top
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeregfile_64x64 = 1.5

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

# outline at the frozen RTL: 48% utilization of the routed cells and the
# eight SRAMs, portrait at 1:1.3 (109.35 x 142.56 um)
[[goal]]
figure = "die_area_um2"
max = 15600
