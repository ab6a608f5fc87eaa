# Lherzolite-VPU lane, scan shift mode

# Clock
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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

# Register file SRAMs
# The SRAM has a typical view only. Its slow and fast corners stand on the
# kit's own spread between corners, taken from DFFHQNx1's SS, TT and FF views
# by scripts/sram_corners.py (generated lines, checked against it by
# tests/sram_corners): delays late by the slow corner's ratio and early by
# the fast one's, setup and hold checks by their largest ratio. Each bounds
# both corners, so timing that rests on them is an estimate.
set_timing_derate -early -cell_delay 0.70 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.52 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_check 2.01 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early -cell_check 1.50 [get_lib_cells */fakeregfile_64x64]

# Slew at the ports
# Cells carry the library's 320 ps limit on their inputs, but a port has no
# Liberty limit, so without a limit on the design an output port is judged
# by no check (the lane's scan outputs reached 402 ps, run F4s). This is the
# library's own limit, as at the top.
set_max_transition 320 [current_design]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Mean clock arrival
source /opt/signoff/sdc.tcl
set clk_mean [at_mean_arrival clk]

# Every port
set half [expr {$clk_period / 2.0}]
set_input_delay {*}$clk_mean -max $half [all_inputs -no_clocks]
set_input_delay {*}$clk_mean -min 0 [all_inputs -no_clocks]
set_output_delay {*}$clk_mean -max $half [all_outputs]
set_output_delay {*}$clk_mean -min 0 [all_outputs]

# Minimum delays of inputs that come from the top's registers or a top port,
# as in the functional mode
set_input_delay {*}$clk_mean -min 50 [get_ports {rst_n iss_* ldw_*}]
set_input_delay {*}$clk_mean -min 120 [get_ports tcm_ld_valid]
set_input_delay {*}$clk_mean -min 70 [get_ports tcm_ld_ready]
set_input_delay {*}$clk_mean -min 120 [get_ports tcm_st_ready]
