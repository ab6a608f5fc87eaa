# Lherzolite-VPU top, functional mode

# Clocks
# aclk is clk divided by two in the core's clock divider, with rising edges
# aligned, so both start at 0 and paths between them are timed as synchronous.
set clk_period 1111
set aclk_period 2222
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name aclk -period $aclk_period [get_ports aclk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Uncertainty into the partitions
# A partition's timing view holds its nominal delays, without the 5% derates
# that its own sign-off applies. At the fast corner that loses about 13 ps of
# hold, and the view's clean clock edge at its pin hides about 8 ps more (run
# H2). At the slow corner the lost derates cost up to 26.2 ps of setup in
# the lane and 23.0 ps in the permute unit, taken as 27 ps (run U1), while
# a slow edge at the pin only delays the capture. The lane's
# scan_en loses 35.1 ps, but it is held at 0 in this mode.
# Paths captured in a partition carry these on top of the clock's own
# uncertainty. A pin's own uncertainty replaces the clock's, so both checks
# are given here.
set partition_clock_pins [get_pins -quiet {u_lane0/clk u_lane1/clk u_lane2/clk u_lane3/clk u_permute/clk} -filter "is_hierarchical == 0"]
if { [llength $partition_clock_pins] > 0 } {
    set_clock_uncertainty -setup [expr {33 + 27}] $partition_clock_pins
    set_clock_uncertainty -hold [expr {8 + 21}] $partition_clock_pins
}

# Crossings between clk and aclk
# The two clocks reach their pins through separate branches of the core's
# clock network, which may skew them by up to 30 ps either way. Paths between
# them carry that skew on top of the uncertainty, in both directions.
set pin_skew 30
foreach {launch capture} {clk aclk aclk clk} {
    set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -setup [expr {33 + $pin_skew}]
    set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -hold [expr {8 + $pin_skew}]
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

# clk: bundle from the front end
set bundle_inputs [get_ports -filter "direction == input" bnd_*]
set_input_delay {*}$clk_mean -max 500 $bundle_inputs
set_input_delay {*}$clk_mean -min 0 $bundle_inputs

# clk: handshake readies
set_output_delay {*}$clk_mean -max 555 [get_ports {bnd_ready tcm_ld_ready}]
set_output_delay {*}$clk_mean -min 0 [get_ports {bnd_ready tcm_ld_ready}]
set_input_delay {*}$clk_mean -max 555 [get_ports tcm_st_ready]
set_input_delay {*}$clk_mean -min 0 [get_ports tcm_st_ready]

# clk: TCM load and store beats
set_input_delay {*}$clk_mean -max 445 [get_ports {tcm_ld_valid tcm_ld_data}]
set_input_delay {*}$clk_mean -min 0 [get_ports {tcm_ld_valid tcm_ld_data}]
set_output_delay {*}$clk_mean -max 445 [get_ports {tcm_st_valid tcm_st_data}]
set_output_delay {*}$clk_mean -min 0 [get_ports {tcm_st_valid tcm_st_data}]

# clk: reset and scan
set clk_half [expr {$clk_period / 2.0}]
set_input_delay {*}$clk_mean -max $clk_half [get_ports {rst_n scan_en scan_in}]
set_input_delay {*}$clk_mean -min 0 [get_ports {rst_n scan_en scan_in}]
set_output_delay {*}$clk_mean -max $clk_half [get_ports scan_out]
set_output_delay {*}$clk_mean -min 0 [get_ports scan_out]

# aclk: AXI4-Lite slave
set axi_inputs [get_ports -filter "direction == input" s_axil_*]
set axi_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$aclk_mean -max 1000 $axi_inputs
set_input_delay {*}$aclk_mean -min 0 $axi_inputs
set_output_delay {*}$aclk_mean -max 1000 $axi_outputs
set_output_delay {*}$aclk_mean -min 0 $axi_outputs

# aclk: reset
set aclk_half [expr {$aclk_period / 2.0}]
set_input_delay {*}$aclk_mean -max $aclk_half [get_ports aresetn]
set_input_delay {*}$aclk_mean -min 0 [get_ports aresetn]
