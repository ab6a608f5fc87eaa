# Lherzolite-VPU top level, B0 stepping
# The RTL is A0's with the ECO patches applied (make rtl-b0), and the bench
# expects B0's results. Only the function checks are configured so far,
# since no B0 layout has been built.
include = ["signoff/vpu_top.limits.toml"]
design = "designs/vpu_top_b0.json"

# aclk is clk divided by two outside the block, with rising edges aligned
related_clocks = [["clk", "aclk"]]

# Inside every lane. The kit's model has other ports than its LEF and Liberty.
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]
