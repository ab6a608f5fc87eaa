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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow, and the RTL ties scan_out low until then"

# The library's 320 ps slew limit on the whole design, ports included, as
# the constraints set it
[timing]
max_slew_ns = 0.32

# Port budgets as outside delay, 1,111 ps period. Every port but scan_en is
# registered and has 722 ps outside (65%), which leaves 389 ps inside.

# Minimum input delays of the controls that the top drives from its own
# registers: the top's shortest path to the unit's pin at the fast corner
# less a 40 ps guard (plan, section Partition port budgets). The operand and
# scan inputs keep a minimum of 0.
[[timing.port]]
name = ["rst_n", "perm_valid", "perm_op"]
modes = ["func"]
input_ns = [0.01, 0.722]

[[timing.port]]
name = ["rst_n", "perm_valid", "perm_op"]
modes = ["shift"]
input_pct = [0.1, 50.0]

# scan enable, unregistered, with half the period as at the top
[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.722]
output_ns = [0.0, 0.722]

# every port in scan shift, half the shift period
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
