# Lherzolite-VPU lane, functional mode

# Clock
set clk_period 1111
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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

# Reset and issue controls
# Minimum delays of inputs that come from the top's registers or a top port
# follow the top's own shortest path to the pin, less a 40 ps guard.
set issue_inputs [get_ports {rst_n iss_* ldw_*}]
set_input_delay {*}$clk_mean -max 722 $issue_inputs
set_input_delay {*}$clk_mean -min 50 $issue_inputs

# TCM load slice
set_input_delay {*}$clk_mean -max 645 [get_ports tcm_ld_valid]
set_input_delay {*}$clk_mean -min 120 [get_ports tcm_ld_valid]
set_input_delay {*}$clk_mean -max 722 [get_ports tcm_ld_ready]
set_input_delay {*}$clk_mean -min 70 [get_ports tcm_ld_ready]
set_input_delay {*}$clk_mean -max 545 [get_ports tcm_ld_data]
set_input_delay {*}$clk_mean -min 0 [get_ports tcm_ld_data]

# TCM store slice
# tcm_st_ready goes unregistered into the store FIFO pop, so the pop path
# has only the 356 ps left of the cycle inside the lane. Its minimum delay
# lies above the top's shortest path, so that the top pads the branches to
# the near lanes and the far lane's path, long in the top, carries no hold
# delay in the lane (plan, section Partition port budgets).
set_input_delay {*}$clk_mean -max 755 [get_ports tcm_st_ready]
set_input_delay {*}$clk_mean -min 120 [get_ports tcm_st_ready]
set_output_delay {*}$clk_mean -max 545 [get_ports tcm_st_data]
set_output_delay {*}$clk_mean -min 0 [get_ports tcm_st_data]

# Permute port
set_output_delay {*}$clk_mean -max 722 [get_ports {perm_vs1 perm_vs2}]
set_output_delay {*}$clk_mean -min 0 [get_ports {perm_vs1 perm_vs2}]
set_input_delay {*}$clk_mean -max 722 [get_ports perm_res]
set_input_delay {*}$clk_mean -min 0 [get_ports perm_res]

# Scan
set clk_half [expr {$clk_period / 2.0}]
set_input_delay {*}$clk_mean -max $clk_half [get_ports scan_en]
set_input_delay {*}$clk_mean -min 0 [get_ports scan_en]
set_input_delay {*}$clk_mean -max 722 [get_ports scan_in]
set_input_delay {*}$clk_mean -min 0 [get_ports scan_in]
set_output_delay {*}$clk_mean -max 722 [get_ports scan_out]
set_output_delay {*}$clk_mean -min 0 [get_ports scan_out]
