U1: setup uncertainty at the partitions' clock pins
===================================================

The top's constraints of both modes gave the five partition clock pins
(``u_lane0/clk`` to ``u_lane3/clk`` and ``u_permute/clk``) a hold
uncertainty of 29 ps and no setup value. In OpenSTA an uncertainty set on a
pin replaces the clock's own for every check whose capture clock passes that
pin, and a pin given ``-hold`` alone has a setup uncertainty of zero. Every
setup check into a partition at the top therefore ran without the 33 ps, in
the flow's repair and in sign-off, in releases 1.0 and 1.1. Sign-off's
uncertainty check reads the clocks' values and did not show it.

Two flops of the kit's RVT library at the slow corner, 1 ns clock, 33 ps
setup and 8 ps hold uncertainty on the clock (``sta``, run once):

.. code-block:: tcl

   set_clock_uncertainty -setup 33 [all_clocks]
   set_clock_uncertainty -hold 8 [all_clocks]
   report_checks -to f2/D -path_delay max                   ;# -33.00 clock uncertainty, slack 846.39
   set_clock_uncertainty -hold 29 [get_pins f2/CLK]
   report_checks -to f2/D -path_delay max                   ;# no uncertainty line, slack 879.39
   report_checks -to f2/D -path_delay min                   ;# 29.00 clock uncertainty
   set_clock_uncertainty -setup 40 [get_pins f2/CLK]
   report_checks -to f2/D -path_delay max                   ;# -40.00 clock uncertainty, slack 839.39

The setup value to give
-----------------------

The pins' hold value is the clock's 8 ps plus 21 ps for what the timing
views leave out (run H2): the 5% derates of the partition's own sign-off,
about 13 ps at the fast corner, and the clean clock edge that the view
assumes, about 8 ps. ``write_timing_model`` writes the nominal delays, so a
view's setup arc also lacks the late derate on the data path inside the
partition and the early derate on its clock tree. A slow clock edge at the
pin only delays the capture, so nothing is added for it.

The loss was measured on each partition alone at the slow corner, one
corner loaded and the driving cell dropped as ``write_abstract.tcl`` does.
Every data input was launched at the clock's ideal edge, and its worst
setup slack was read with the constraints' derates and again with the
derates set to 1.0. The script ran through the flow's ``run`` target with
the level's settings (``RUN_SCRIPT``, ``LOSS_STAGE``, two threads). Its
main lines:

.. code-block:: tcl

   set ::env(CORNERS) slow
   rename set_driving_cell sdc_set_driving_cell
   proc set_driving_cell { args } {}
   source $::env(SCRIPTS_DIR)/load.tcl
   set stage $::env(LOSS_STAGE)
   load_design $stage.odb $stage.sdc
   rename set_driving_cell {}
   rename sdc_set_driving_cell set_driving_cell
   read_spef $::env(RESULTS_DIR)/$stage.spef
   set_clock_latency -source 0 [all_clocks]
   foreach port [all_inputs -no_clocks] { set_input_delay 0 -clock clk $port }
   # read the worst slack from each input, set the derates below, read again
   set_timing_derate -early 1.0
   set_timing_derate -late 1.0

================================  ========  ============  ===========================
Database                          Inputs    Median loss   Worst loss
================================  ========  ============  ===========================
lane, global route (estimates)    337       20.91 ps      27.54 ps, ``scan_in[1]``
lane, ``6_final``                 337       19.56 ps      26.09 ps, ``scan_in[1]``
lane, ``6_eco`` (setup ECO)       337       19.70 ps      34.82 ps, ``scan_en``;
                                                          26.09 ps, ``scan_in[1]``
lane, ``6_eco`` (all ECOs)        337       19.70 ps      35.11 ps, ``scan_en``;
                                                          26.20 ps, ``scan_in[1]``
permute unit, global route        713       19.40 ps      23.28 ps, ``perm_vs1[21]``
permute unit, ``6_final``         713       19.01 ps      22.97 ps, ``perm_vs1[21]``
permute unit, ``6_eco``           713       19.01 ps      22.98 ps, ``perm_vs1[21]``
================================  ========  ============  ===========================

``scan_en`` reaches only the clock gates' test enables and the scan flops'
``SE`` pins. It is held at 0 in the functional mode and has 10 ns in shift,
so it binds nothing at the top. After it come ``scan_in[1]`` and the TCM
load data (``tcm_ld_data[63]``, 25.95 ps before the slew ECO and 26.12 ps
after it), which end at the lane's input registers. The constraints' comment
gave 26.1 ps, the figure before the slew ECO, until commit b0f4afb, which
gives 26.2 ps for the lane and 23.0 ps for the permute unit. The pins' setup
uncertainty is therefore 33 + 27 = 60 ps, one value for all five pins.

The figure agrees with run RL4's comparison of the top's timing and flat
timing on ``tcm_ld_data[439]`` into lane 3: +11.1 ps at the top, without
uncertainty, and -47.3 ps flat. With 60 ps the top would read -48.9 ps,
1.6 ps below flat timing.

Changes
-------

- ``constraints/vpu_top.func.sdc`` and ``vpu_top.shift.sdc`` give the
  partition pins ``-setup 60`` beside ``-hold 29``.
- ``scripts/check_uncertainty.tcl`` reads every constraint file and fails
  on an object list that gets a setup or a hold uncertainty without the
  other. On the former top constraints it reported both files
  (``{$partition_clock_pins} has no -setup value``) and failed;
  ``tests/uncertainty/run_bad.sh`` takes the setup line out of a copy and
  expects it to fail. Both run in CI.
- The top's input ECO keeps its 80 ps margin on ``tcm_*`` and
  ``scan_in*``, which was set from the whole 58 ps gap and is now mostly
  spare.

Not checked here
----------------

The hold value was not measured again. The layout that the new
constraints give, and its sign-off, are run RL6.
