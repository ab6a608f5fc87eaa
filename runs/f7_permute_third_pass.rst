F7: permute unit, third pass
============================

The permute unit from synthesis at commit afd890c (four scan chains), with
the floorplan chosen in run P5 (``PLACE_DENSITY = 0.54``, one site of detail
padding, M5 and M6 straps at twice the lanes' pitch), slew and capacitance
margins of 20% and a fanout cap of 32 in the repair steps, a hold margin of
10 ps with the kit's hold-delay cells, and no end to detailed routing. Run
with ``make eco-vpu_permute`` and ``make abstract-vpu_permute`` at 6 threads,
from a copy of the checkout so that later edits could not reach the run.

.. code-block:: text

   Corner slow: mean clock arrival 246.2 ps, worst setup -38.1 ps, worst hold -53.5 ps
   Took 257 seconds: repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -setup -verbose
   Hold repair may use HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
   [INFO RSZ-0032] Inserted 702 hold buffers.
   Took 315 seconds: repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -hold -verbose
   Corner slow after repair: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 0.0 ps, TNS 0.0 ps

Hold repair took 5 minutes instead of 72 and did not stall. The global
route's repair took 17 minutes; for part of it the worst hold slack stayed at
-5.1 ps on ``spare_05_00``'s ``SE`` pin, as in run F5, before the repair met
hold (+10.0 ps at its end). Global routing used 54% of M2, 62% of M3, 32% of
M4, 39% of M5 and 13% of M6, with no overflow.

Detailed routing converged in five iterations and 66 minutes:

=========  ==========  ==========
Iteration  F5          F7
=========  ==========  ==========
0          27,253      17,936
1          9,102       4,993
2          8,236       4,349
3          597 (end)   157
4                      0
=========  ==========  ==========

The setup ECO swapped 729 cells to SLVT. The slew ECO then found three pins
above 85% of the 320 ps limit (the worst ``u_crossbar/_14894_/A1`` at
310.8 ps), resized the two buffers that drive two of them (BUFx2 to BUFx4;
the third is driven by a hold-delay cell at 286.8 ps, which it leaves) and
routed the level again: 150, 40, 40, 2 and 0 violations in 26 minutes.

Sign-off
--------

The first ``signoff run signoff/vpu_permute.toml`` passed every check of the
layout and failed only on the rows of ``signoff/pending`` that no longer
failed (routing, DRC, LVS, slew, clock slew), which were then removed, and on
the missing record. The run with ``--record`` then gave:

.. code-block:: text

   figures: synth_cells=31108 die_area_um2=9391.9 core_area_um2=8510.1 cell_area_um2=4222 wire_length_um=3.1883e+05 power_mw=13.955 period_ns=1.111 setup_slack_ns=0.0022 hold_slack_ns=0.006858 timed_endpoints=8118 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS vpu_permute: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

==============================  ==================  ==================
Figure                          F5                  F7
==============================  ==================  ==================
router violations               586 (stopped)       0
DRC, LVS                        7 markers, 48       pass
                                shorts
setup slack, SS                 +7.7 ps             +2.2 ps
hold slack, FF                  +14.1 ps            +6.9 ps
slew, clock slew                17 pins, 1 pin      pass
static IR drop                  0.21%               0.89% VDD, 0.68%
                                                    VSS (at most 1.0%)
port-register skew              24.1 ps             32.0 ps (plan: 30)
clock skew, clock slew          41.9 ps, 60.2 ps    50.3 ps, 33.9 ps
power                           15.0 mW             14.0 mW
cell area                       4,404 um2           4,222 um2
utilization of the core         52.3%               49.6%
die area                        9,392 um2           9,392 um2 (goal
                                                    at most 9,700)
hold buffers (run H1's script)  4,599, 335.3 um2    1,460, 136.8 um2
scan chains                     3, up to 599 flops  4, 449 / 449 / 449 /
                                                    448 flops
==============================  ==================  ==================

The hold buffers of F7 serve scan-in hops (422, of which 250 cross clock
roots) and port inputs (1,036: 615 on ``perm_vs1``, 407 on ``perm_vs2``).

The project's own checks on the final netlist: the scan shift simulation
passes through the four chains (21 s), and the four-state reset check
passes.

The project's own target check passes every item (utilization 50.1%, SLVT
3.0%, spares 3.76% in 52 groups at most 12.9 um apart, four chains, drop).

Two figures are weak. The port registers lie up to 32.0 ps from the mean
clock arrival, over the plan's 30 ps (sign-off's clock check passes it); the
tree's skew rose from 41.9 to 50.3 ps with the cells spread over more of the
outline. The drop reached 0.89% of the 1.0% share at the thinner grid, as
the estimate of run P5 allowed (0.84%), which leaves little margin. The
setup slack of +2.2 ps at the slow corner is thin. It comes from the
setup ECO's threshold swaps, which stop at met timing; the flow repairs to
0 ps of setup margin.
