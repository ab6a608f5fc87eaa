# Lherzolite-VPU top level
include = ["signoff/vpu_top.limits.toml", "signoff/vpu_top.power.toml", "signoff/vpu_top.common.toml"]
design = "designs/vpu_top.json"

[vars]
results = "build/vpu_top/results/asap7/vpu_top/base"
lane = "build/vpu_lane/results/asap7/vpu_lane/base"
permute = "build/vpu_permute/results/asap7/vpu_permute/base"

[files]
synth = "$results/1_2_yosys.v"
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
