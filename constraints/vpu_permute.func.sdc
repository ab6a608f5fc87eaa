# Lherzolite-VPU permute unit, functional mode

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

# Reset and controls
# The minimum delay of the controls follows the top's own shortest path to the
# pin, less a 40 ps guard.
set_input_delay {*}$clk_mean -max 722 [get_ports {rst_n perm_valid perm_op}]
set_input_delay {*}$clk_mean -min 10 [get_ports {rst_n perm_valid perm_op}]

# Lane operands
set_input_delay {*}$clk_mean -max 722 [get_ports {perm_vs1 perm_vs2}]
set_input_delay {*}$clk_mean -min 0 [get_ports {perm_vs1 perm_vs2}]

# Lane results
set_output_delay {*}$clk_mean -max 722 [get_ports perm_res]
set_output_delay {*}$clk_mean -min 0 [get_ports perm_res]

# Scan
set clk_half [expr {$clk_period / 2.0}]
set_input_delay {*}$clk_mean -max $clk_half [get_ports scan_en]
set_input_delay {*}$clk_mean -min 0 [get_ports scan_en]
set_input_delay {*}$clk_mean -max 722 [get_ports scan_in]
set_input_delay {*}$clk_mean -min 0 [get_ports scan_in]
set_output_delay {*}$clk_mean -max 722 [get_ports scan_out]
set_output_delay {*}$clk_mean -min 0 [get_ports scan_out]
