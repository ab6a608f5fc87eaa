# Lherzolite-VPU lane partition: modes, macros and port budgets of both steppings

# Sign-off holds scan_en at 0 here. The flow reads the functional file alone.
[[mode]]
name = "func"
sdc = ["constraints/func_mode.sdc", "constraints/vpu_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpu_lane.shift.sdc"]

# The kit's model has other ports than its LEF and Liberty.
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow, and the RTL ties scan_out low until then"

# The library's 320 ps slew limit on the whole design, ports included, as
# the constraints set it
[timing]
max_slew_ns = 0.32

# Port budgets as outside delay, 1,111 ps period. A registered port has 722 ps
# outside (65%), which leaves 389 ps inside.

# TCM load slice, after the top's wire from its south pins
[[timing.port]]
name = ["tcm_ld_data"]
modes = ["func"]
input_ns = [0.0, 0.545]

[[timing.port]]
name = ["tcm_ld_valid"]
modes = ["func"]
input_ns = [0.12, 0.645]

# TCM store slice, with tcm_st_ready unregistered into the store FIFO pop
[[timing.port]]
name = ["tcm_st_data"]
modes = ["func"]
output_ns = [0.0, 0.545]

[[timing.port]]
name = ["tcm_st_ready"]
modes = ["func"]
input_ns = [0.12, 0.755]

# scan enable, unregistered, with half the period as at the top
[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_pct = [0.0, 50.0]

# Minimum input delays of the ports that the top drives from its own
# registers or ports: the top's shortest path to the lane's pin at the fast
# corner less a 40 ps guard (plan, section Partition port budgets). The
# operand, TCM data and scan inputs keep a minimum of 0.
[[timing.port]]
name = ["rst_n", "iss_*", "ldw_*"]
modes = ["func"]
input_ns = [0.05, 0.722]

[[timing.port]]
name = ["tcm_ld_ready"]
modes = ["func"]
input_ns = [0.07, 0.722]

[[timing.port]]
name = ["rst_n", "iss_*", "ldw_*"]
modes = ["shift"]
input_pct = [0.5, 50.0]

[[timing.port]]
name = ["tcm_ld_valid"]
modes = ["shift"]
input_pct = [1.2, 50.0]

[[timing.port]]
name = ["tcm_ld_ready"]
modes = ["shift"]
input_pct = [0.7, 50.0]

[[timing.port]]
name = ["tcm_st_ready"]
modes = ["shift"]
input_pct = [1.2, 50.0]

# every other port is registered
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

# Bit 7 of the immediate is reserved in every operation. The lane's port
# carries the whole byte, as the top forwards it unchanged.
[[allow]]
what = "unread_input"
names = ["iss_imm[7]"]
reason = "bit 7 of the immediate is reserved in every operation; the port carries the byte as the top forwards it"
