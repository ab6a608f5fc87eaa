RL4: release 1.1, the top laid out again on RL3's partitions
=============================================================

Run RL4 keeps run RL3's partitions and B0 lane as they are, lays out the A0
top again for one RTL change, makes the B0 top from it by its ECO script,
and signs off every level of both steppings again.

- ``vpu_counters`` makes each counter's increment from the counter alone,
  and the counted event only selects it (commit 28bb68a). In RL3 the event
  was the increment's carry-in, so the late MAC event ran through the carry
  and then the CLEAR select. A Yosys miter of the old and new module, from
  all registers at zero, was proven equal by induction, and the locked bench
  passes 16 of 16 items in both steppings.

RL3's reading of its top needs a correction. The flow times the paths
through the six pair-conflict nets 160 ps short of the period, as the
reserve for the B0 change (``flow/vpu_top/flow.sdc``). RL3's worst path,
-70.5 ps into ``u_counters/mac_ops[26]``, passes ``u_pair_conflict``, so it
missed the reserve, and against the period it had about +89 ps.

The run is ``make signoff`` with ``SIGNOFF_ARGS=--record`` in RL3's work
tree under ``/var/cache``, at 6 threads a level, started at commit 28bb68a
(2026-12-23, 23:27 UTC). Its partition rules found nothing to build, so the
lane, the permute unit, the B0 lane and their views are RL3's; the B0 lane's
ECO ran again and gave the same changed-path slacks (at least 60.6 ps).

Starts and changes during the run
---------------------------------

- ``make signoff`` was stopped once the A0 top was built (01:58 UTC), and
  its remaining steps were run by hand with the same commands, so that the
  A0 top's sign-off could run beside the B0 top's ECO.
- The A0 top's first sign-off failed ``slack`` alone::

     fail setup/func/SS: -0.003991 ns (at least 0), tcm_ld_data[404] to u_lane3/tcm_ld_data[20]; 5 of 3596 endpoints miss, by 0.01126 ns in all

  Each of the five paths from ``tcm_ld_data`` into lane 3 runs through
  eleven hold buffers and one ``HB4xp67``, which the top's hold repair put
  there against the lane's minimum input delay. The flow had read +0.1 ps
  on the same path. The input ECO stage (``eco_input.tcl``), which the
  permute unit already takes on its scan inputs, was given the top's TCM
  load data with a 10 ps margin (commit b0630a7); it swapped six
  ``HB4xp67`` from RVT to LVT and left each path with about +29 ps.
- Flat timing of the A0 levels on that layout then missed setup in the
  functional mode at the slow corner::

     into u_lane2               -0.020    0.172  tcm_st_ready -> u_lane2/u_store_fifo/u_head_gate.u_icg/ENA
     into u_lane3               -0.047    0.187  tcm_ld_data[439] -> u_lane3/u_load_buffer/data_q[55]$_DFF_P_/D

  The top had +11.1 ps on ``tcm_ld_data[439]``, so flat timing read 58 ps
  less. In the top's timing with the lanes' views, a lane input's check
  carries no clock uncertainty (33 ps), and the lane's own hold cells on
  that input (two ``HB4xp67``, 215 ps) stand behind the top's chain of
  390 ps. A second input ECO took every ``tcm_*`` input with an 80 ps
  margin (commit 2d7897d, 90 swaps). Flat timing then showed the next
  miss, ``scan_in[28]`` into lane 3 at -44 ps, and ``tcm_st_ready`` was
  left at -20 ps because its swaps would have taken hold below the flow's
  25 ps margin (22.2 to 23.5 ps). The input ECO now takes several port
  patterns and a hold margin of its own, and the top takes ``tcm_*`` and
  ``scan_in*`` at 80 ps with 10 ps of hold (commit d8b26fa): the flow's
  25 ps covers what hold loses between the global route and extraction,
  which a routed layout has behind it. That run made 143 swaps, and
  ``tcm_st_ready`` stopped at +62.2 ps with no cell left to swap. Flat
  timing of the A0 levels in the functional mode at the slow corner then
  passed at +6 ps (+9 ps on the worst crossing, ``tcm_st_ready`` into lane
  3's store FIFO gate).
- Each time, the top's ECO stages ran again by hand from its routed
  ``6_final`` in the Makefile's order (setup, hold, slew, grid, input), and
  the GDS, the top's views, the B0 top and every sign-off step after them
  were made again. A ``make abstract-vpu_top`` in between found the top's
  configuration newer than its synthesis and started the top again; it was
  stopped in the clock tree, before any routed result was written, and the
  results were dated again in stage order (``scripts/restamp.sh``).

A0 top
------

===========================  ==============================================
Stage                        ``vpu_top``
===========================  ==============================================
synthesis                    5,567 cells of its own
clock tree                   7.5 min, with the flow's repair
global route                 38.7 min with hold repair (lane 3's TCM and
                             scan inputs); no overflow (M2 5.0% used)
detailed route               56.2 min, 0 violations
final report                 17.7 min
setup ECO                    7.3 min; SLVT 2.71% of 13,481 cells after
                             the swaps were taken back where slack allowed
hold, slew and grid ECOs     no change
===========================  ==============================================

The flow's timing after the setup ECO, with ``scan_en`` at 0 as sign-off
holds it and with the B0 reserve::

   u_counters/write_stalls[26]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L) 1396.77 1404.19   -7.42 (VIOLATED)

That path passes the pair-conflict gate, so against the period it has
+152.6 ps. The counter still spends 240 ps after the event, in ``OR4``,
``OR5`` and ``OR3`` stages, since synthesis maps the counters' module on
its own and takes the event to arrive at time zero.

The top has 4,729 hold buffers among its 13,481 placed cells (10,818 in
release 1.0). Most sit on lane 3's TCM load data and scan inputs, which the
global route's hold repair padded against the lanes' minimum input delays.

The layout picture is ``img/vpu_top_rl4.png``.

Sign-off
--------

The A0 top's sign-off (``signoff run signoff/vpu_top.toml --record``) on
the layout after the last input ECO gives ``SIGNOFF PASS`` with 29 checks::

   setup/func/SS 0.023981 ns (at least 0), u_load_queue/_3959_/QN to u_load_queue/head_q[3]$_SDFFE_PN0P_/D
   hold/func/FF 0.01034 ns (at least 0), scan_in[7] to u_lane0/scan_in[4]
   setup/shift/SS 4.0825 ns (at least 0), scan_en to u_permute/scan_en
   drop/VDD 1.2156 % (at most 2), 8.51 mV at u_lane0 (54.918, 77.064)

==========================  ======================  ======================
Figure                      ``vpu_top`` 1.0 (RL1)   ``vpu_top`` RL4
==========================  ======================  ======================
verdict                     PASS                    PASS, 29 checks
setup, func, SS             +24.8 ps                +24.0 ps
hold, func, FF              +5.2 ps                 +10.3 ps
setup, shift, SS                                    +4.08 ns
port-register skew (SS)     17.7 ps                 20.4 ps (clk), 2.6 ps
                                                    (aclk)
worst slew (SS)                                     306.7 ps (at most 320)
static IR drop (VDD, VSS)   1.04%, 1.11%            1.22%, 1.12%
total power (workload, TT)                          254.7 mW, with the
                                                    partitions' own runs
==========================  ======================  ======================

Its mutation check ran the counters testbench (commit c667eec) beside the
locked bench. The DRC deck ran on 308 of the die's 1,540 windows, as
sign-off draws them.

Flat timing of the three levels together (``scripts/flat_timing.tcl``),
run by the steps above beside the B0 top's sign-off:

========  =======  ======  ==============  =============
Stepping  Mode     Corner  Setup (ns)      Hold (ns)
========  =======  ======  ==============  =============
A0        func     slow    +0.006          +0.023
A0        func     fast    +0.244          +0.000
A0        shift    slow    +4.053          +0.023
A0        shift    fast    +4.403          +0.000
B0        func     slow    +0.003          +0.023
B0        func     fast    +0.244          +0.000
B0        shift    slow    +4.053          +0.023
B0        shift    fast    +4.403          +0.000
========  =======  ======  ==============  =============

Its bad-input run (``tests/flat_timing/run_bad.sh``) failed on every
broken input, as it should.

The top's target check (``scripts/check_targets.py``) passes every item,
among them::

   PASS spares: 448 cells and 84 ties, 51.0 um2, 3.37% of 1516 um2 (at least 3%), 28 groups at most 12.7 um from a neighbour (at most 15), 28 spare flops
   PASS port_skew: 20.4 ps from the mean clock arrival at u_load_queue/buffered_q[0]$_SDFF_PN0_/CLK (port_skew/func/SS/clk) (at most 30)
   PASS slvt: 442 of 13481 cells are SLVT, 3.3% (at most 28%)

The fast corner's hold prints 0.000 at three decimals and passes.

B0 top
------

The B0 top's ECO (``make -o eco-vpu_top -o eco-b0-vpu_lane eco-b0-vpu_top``,
then ``make abstract-b0-vpu_top``) on RL4's A0 top::

   ECO: 22 spare gates used (12 XNOR2, 6 NAND2, 4 OA21)
   ECO: corner repair kept 18 drawn-out ends; 0 markers on changed nets left
   ECO: slack against the period registers_01      54.5     17.0
   ECO: slack against the period registers_12      54.5     17.0

The changed paths keep at least 17.0 ps against the period (51.0 ps in run
B4). The input ECO does not touch them, so the B0 top made after the last
input ECO gave the same figures. In the B0 top's sign-off (``signoff run
signoff/vpu_top_b0.toml --record``) ``slack`` passes 30 of 30 items, with
setup +17.0 ps at the slow corner and hold +10.3 ps at the fast, and it
gives ``SIGNOFF PASS`` with 30 checks (``frozen``, ``equiv``, ``gatesim``,
``mutants``, DRC and LVS among them). The base-layer XOR of the A0 and B0
tops (``scripts/gds_xor.py``, 23 layers in 75 minutes) passes.

The top's scan shift through all 39 chains and its four-state reset check,
on the RTL and on the final netlists of both steppings, pass, as do the
top's spare count (A0 against B0) and the bad-input runs of the target,
scan and four-state checks.

Not run
-------

At the end of the session the ECO checks' bad-input run was still running.
``make handoff`` and ``signoff run --release`` of every level did not run
on RL4's databases.
