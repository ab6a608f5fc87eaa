# Lherzolite-VPU lane partition, B0 stepping
# B0 is A0's routed lane with the rounding change wired from spare gates
# (make eco-b0-vpu_lane), checked against A0's database and B0's RTL.
include = ["signoff/vpu_lane.limits.toml", "signoff/vpu_lane.common.toml"]
design = "designs/vpu_lane_b0.json"

[vars]
a0 = "build/vpu_lane/results/asap7/vpu_lane/base"
results = "build/vpu_lane/results/asap7/vpu_lane/b0"

[files]
synth = "build/b0/vpu_lane/results/asap7/vpu_lane/base/1_2_yosys.v"
odb = "$results/6_eco.odb"
gds = "$results/6_eco.gds"

[frozen]
start = "$a0/6_eco.odb"
keep = ["placement", "base_layers", "clock_tree", "pins", "outline"]
reason = "B0 is a metal-only stepping: every cell keeps its master and place. Its rewired spare pins take new VIA12s, which the frozen layer list would count as M1 changes, so M1 itself is compared by scripts/gds_xor.py"
