# Lherzolite-VPU permute/reduce partition
include = "signoff/vpu_permute.limits.toml"
design = "designs/vpu_permute.json"

[vars]
results = "build/vpu_permute/results/asap7/vpu_permute/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_eco.odb"
gds = "$results/6_eco.gds"

# Sign-off holds scan_en at 0 here. The flow reads the functional file alone.
[[mode]]
name = "func"
sdc = ["constraints/func_mode.sdc", "constraints/vpu_permute.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpu_permute.shift.sdc"]
