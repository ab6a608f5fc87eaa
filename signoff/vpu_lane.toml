# Lherzolite-VPU lane partition
include = ["signoff/vpu_lane.limits.toml", "signoff/vpu_lane.common.toml"]
design = "designs/vpu_lane.json"

[vars]
results = "build/vpu_lane/results/asap7/vpu_lane/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_eco.odb"
gds = "$results/6_eco.gds"
