# Lherzolite-VPU top level, B0 stepping
# B0 is A0's routed top with the bank-conflict change wired from spare gates
# (make eco-b0-vpu_top), on the B0 lanes and A0's permute unit, checked
# against A0's database and B0's RTL.
include = ["signoff/vpu_top.limits.toml", "signoff/vpu_top.power.toml", "signoff/vpu_top.common.toml"]
design = "designs/vpu_top_b0.json"

[vars]
a0 = "build/vpu_top/results/asap7/vpu_top/base"
results = "build/vpu_top/results/asap7/vpu_top/b0"
lane = "build/vpu_lane/results/asap7/vpu_lane/b0"
permute = "build/vpu_permute/results/asap7/vpu_permute/base"

[files]
synth = "build/b0/vpu_top/results/asap7/vpu_top/base/1_2_yosys.v"
odb = "$results/6_eco.odb"
gds = "$results/6_eco.gds"

# hardened partitions, simulated as their RTL
[[macro]]
name = "vpu_lane"
lef = "$lane/vpu_lane.lef"
gds = "$lane/6_eco.gds"
lib = { slow = "$lane/vpu_lane_slow.lib", typical = "$lane/vpu_lane_typ.lib", fast = "$lane/vpu_lane_fast.lib" }

[[macro]]
name = "vpu_permute"
lef = "$permute/vpu_permute.lef"
gds = "$permute/6_eco.gds"
lib = { slow = "$permute/vpu_permute_slow.lib", typical = "$permute/vpu_permute_typ.lib", fast = "$permute/vpu_permute_fast.lib" }

[frozen]
start = "$a0/6_eco.odb"
keep = ["placement", "base_layers", "clock_tree", "pins", "outline"]
reason = "B0 is a metal-only stepping: every cell keeps its master and place. Its rewired spare pins take new VIA12s, which the frozen layer list would count as M1 changes, so M1 itself is compared by scripts/gds_xor.py"
