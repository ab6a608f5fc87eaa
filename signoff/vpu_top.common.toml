# Lherzolite-VPU top level: clocks, modes and allowances of both steppings

# aclk is clk divided by two outside the block, with rising edges aligned
related_clocks = [["clk", "aclk"]]

# Sign-off holds scan_en at 0 here. The flow reads the functional file alone.
[[mode]]
name = "func"
sdc = ["constraints/func_mode.sdc", "constraints/vpu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpu_top.shift.sdc"]

# Inside every lane. The kit's model has other ports than its LEF and Liberty.
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flops and chains are added by the layout flow, and the RTL ties scan_out[2:0] low until then"

# The registers are words, and the protection type is not used
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awprot[0]", "s_axil_awprot[1]", "s_axil_awprot[2]", "s_axil_arprot[0]", "s_axil_arprot[1]", "s_axil_arprot[2]"]
reason = "address bits 1 and 0 are ignored, since every register is a 32-bit word, and AxPROT is ignored (interface, AXI4-Lite registers)"

# The library's 320 ps slew limit on the whole design, ports included, as
# the constraints set it
[timing]
max_slew_ns = 0.32

# Holds a counted event past bit 14 of the counters, which the top-level
# testbench does not reach
[[extra_bench]]
top = "counters_tb"
files = ["tests/counters/counters_tb.sv"]
plusargs = []
