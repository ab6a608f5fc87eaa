# Lherzolite-VPU top, scan shift mode

# Clocks
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name aclk -period $clk_period [get_ports aclk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Uncertainty into the partitions
# A partition's timing view holds its nominal delays, without the 5% derates
# that its own sign-off applies. At the fast corner that loses about 13 ps of
# hold, and the view's clean clock edge at its pin hides about 8 ps more (run
# H2). At the slow corner the lost derates cost up to 26.2 ps of setup in
# the lane and 23.0 ps in the permute unit, taken as 27 ps (run U1), while
# a slow edge at the pin only delays the capture. The lane's
# scan_en loses 35.1 ps, which the 10 ns shift period covers.
# Paths captured in a partition carry these on top of the clock's own
# uncertainty. A pin's own uncertainty replaces the clock's, so both checks
# are given here.
set partition_clock_pins [get_pins -quiet {u_lane0/clk u_lane1/clk u_lane2/clk u_lane3/clk u_permute/clk} -filter "is_hierarchical == 0"]
if { [llength $partition_clock_pins] > 0 } {
    set_clock_uncertainty -setup [expr {33 + 27}] $partition_clock_pins
    set_clock_uncertainty -hold [expr {8 + 21}] $partition_clock_pins
}

# Scan enable
# Hold the scan flops' enables at 1 for the whole mode, so that every flop
# takes its scan input. scan_en itself stays free: OpenSTA passes no clock
# edge through a clock gate whose test enable is a constant 1, which would
# leave every register behind a gate untimed. The gates pass the clock in
# this mode all the same, since scan_en drives their test enables, which are
# timed as gating checks. A netlist from before scan insertion has no scan
# flops, and nothing is held.
set scan_flops [get_cells -hierarchical -quiet -filter "ref_name =~ SDFH*"]
if { [llength $scan_flops] > 0 } {
    # every scan flop shifts
    set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "direction == input && name == SE"]
}

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Slew at the partitions' pins
# The partitions' timing views carry no transition limit on their inputs, so
# without a limit on the design the repair left the issue controls, 520 um
# nets to all four lanes, at up to 1,037 ps at the lanes' pins (run F8).
# This is the library's own limit.
set_max_transition 320 [current_design]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Mean clock arrivals
source /opt/signoff/sdc.tcl
set clk_mean [at_mean_arrival clk]
set aclk_mean [at_mean_arrival aclk]
set half [expr {$clk_period / 2.0}]

# clk: bundle, TCM beats, reset and scan
set clk_inputs [get_ports -filter "direction == input" {bnd_* tcm_* rst_n scan_*}]
set clk_outputs [get_ports -filter "direction == output" {bnd_* tcm_* scan_*}]
set_input_delay {*}$clk_mean -max $half $clk_inputs
set_input_delay {*}$clk_mean -min 0 $clk_inputs
set_output_delay {*}$clk_mean -max $half $clk_outputs
set_output_delay {*}$clk_mean -min 0 $clk_outputs

# aclk: AXI4-Lite slave and its reset
set aclk_inputs [get_ports -filter "direction == input" {s_axil_* aresetn}]
set aclk_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$aclk_mean -max $half $aclk_inputs
set_input_delay {*}$aclk_mean -min 0 $aclk_inputs
set_output_delay {*}$aclk_mean -max $half $aclk_outputs
set_output_delay {*}$aclk_mean -min 0 $aclk_outputs
