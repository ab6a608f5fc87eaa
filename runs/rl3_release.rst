RL3: release 1.1, a new layout with the corrected constraints
=============================================================

Run RL3 lays out A0 at every level again, and makes B0 again from it by its
ECO scripts, for four changes that reach the layout:

- ``vpu_counters`` loads each counter with its own event at the first
  ``clk`` edge of a CLEAR, so that a CLEAR carried out at edge X loses only
  edge X's event (commit b1dc03f). The locked testbench's ``axil`` phase
  "CLEAR loses only the event at its own edge" failed before in both
  steppings and passes at 16 of 16 bench items in both now.
- The shift constraints of every level hold the scan flops' ``SE`` pins at 1
  and leave ``scan_en`` free. With ``scan_en`` held, OpenSTA disabled every
  clock gate's ``CLK`` to ``GCLK`` arc and no register behind a gate had a
  clock in ``shift``.
- The SRAM's slow and fast corners stand on the kit's own spread between
  corners (``scripts/sram_corners.py``): delays by 1.52 late and 0.70 early,
  setup checks by 2.01 and hold checks by 1.50, at every corner. They were
  a 10% derate of the delays alone.
- The lane's ``tcm_st_ready`` minimum input delay is 120 ps, above the top's
  shortest path, so that the top pads the near lanes' branches and the lane
  puts no hold delay on the store pop (plan, section Partition port
  budgets). Run RL2's flat timing missed setup there by 30.9 ps behind a
  119 ps hold-delay cell in the lane.

Two flow changes go with them: the spare grid moves a point that falls on a
macro's halo to the box's edge and adds a group wherever a point of the free
area lies beyond the grid's reach (``flow/scripts/spares.tcl``), and the
lane's rounding-change NOR4 spares are ``NOR4xp75``, since a ``NOR4xp25``
spare drove the B0 net that broke the slew limit in run RL2.

The run is ``make signoff`` with ``SIGNOFF_ARGS=--record`` in a work tree
of its own under ``/var/cache`` with an empty build folder, at 6 threads a
level, started at commit 441ef1a (2026-12-23, 15:55 UTC).

Starts and changes during the run
---------------------------------

- The lane's first clock tree (commit e7d8fd0) had the permute unit's branch
  balance, which delayed the gated branches to the ungated port registers:
  94 buffers on 65 branches, and the mean clock arrival at the slow corner
  rose from 279 ps (run RL2) to 371 ps. The clock gates are clocked ahead of
  their branches, so ``tcm_st_ready`` into the store FIFO's head gate missed
  setup after repair::

     u_store_fifo/u_head_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1162.16 1178.64  -16.47 (VIOLATED)

  Flat timing would lose the same again, since the top's wire to the far
  lane takes more than the budget's outside share. The lane's build was
  stopped in global route, the balance taken out again (commit e09ab2a), and
  the lane built again from its clock tree by ``make abstract-vpu_lane``
  while the permute unit's build went on. The first ``make signoff`` ended
  with exit 2 when its lane build, stopped, returned 143; a second ``make
  signoff`` at the same inputs found both partitions built (``restamp:
  inputs unchanged``) and went on to the top.
- The permute unit's sign-off and the lane's were run by hand beside the
  top's build, ahead of ``scripts/signoff.sh partitions``, to read their
  figures early.

Partitions
----------

======================  ==========================  ==========================
Stage                   ``vpu_lane``                ``vpu_permute``
======================  ==========================  ==========================
outline (die)           105.516 x 138.240 um        66.204 x 138.240 um
spares at placement     65 groups (16 grid points   45 groups, 4.52% of the
                        moved off a macro's halo,   placed cell area
                        2 added), 4.54%
clock tree              7.6 min; setup -4.9 ps on   27.7 min; branch balance
                        SRAM write data, hold -64   as in RL2
                        ps only on spare flops'
                        ``SE`` from ``scan_en``
                        (held in both modes at
                        sign-off)
global route            9.3 min; setup -5.7 ps      44.0 min (repair 40 min)
                        only on ``scan_en`` into
                        clock-gate ``SE``
detailed route          81.7 min: 13,437, 2,533,    74.1 min: 17,723, 5,021,
                        2,212, 84, 5, 5, 0          4,640, 124, 6, 0
setup ECO               46 min: no SLVT needed;     42 min
                        setup +7.3 ps, leakage of
                        the standard cells at the
                        typical corner 34.87 to
                        26.77 uW
slew ECO                18 drivers resized,         as in RL2
                        ``scan_in[2]`` buffered;
                        its route stopped on
                        DRT-1231 once and routed
                        the level again (about 55
                        min)
======================  ==========================  ==========================

The stage times are at 6 threads, with the other partition, the project's
CI run and later the top beside them. The SRAM's stand-in corners move the
lane's binding paths to its write-data pins, whose setup check is now
100.5 ps and hold check 75 ps; after routing the lane's worst setup path is
in the dot product and its worst hold path too.

Sign-off of the partitions (``signoff run``, figures from each report):

======================  ===================  ===================
Figure                  ``vpu_lane``         ``vpu_permute``
======================  ===================  ===================
verdict                 PASS, 29 checks      PASS, 27 checks
setup, func, SS         +8.2 ps              +5.8 ps
hold, func, FF          +0.4 ps              +4.2 ps
setup, shift, SS        +4.41 ns             +4.35 ns
hold, shift, FF         +0.4 ps              +4.2 ps
port-register skew      30.2 / 29.0 / 28.6   27.7 / 19.5 / 14.3
(SS / TT / FF)          ps                   ps
placed cells            32,025               34,665
cell area               4,558 um2            4,185 um2
utilization             47.8%                51.0%
hold buffers (netlist)  809                  886
leakage (TT)            1.061 mW             0.0205 mW
power (workload)        59.16 mW             13.67 mW
IR drop (VDD, VSS)      0.48%, 0.47%         0.32%
======================  ===================  ===================

The permute unit repeats run RL2's figures, since none of its inputs
changed but the shift constraints, which only sign-off reads. In ``shift``
both partitions now time the registers behind clock gates: the worst
setup path is ``scan_en`` into a clock gate's test enable, and hold is the
functional mode's. The lane's timing rests on the SRAM's stand-in corners
and is an estimate.

The lane's target check on its routed database (``scripts/check_targets.py``
with the lane's report) passes every item but the port-register skew::

   PASS spares: 1658 cells and 325 ties, 162.6 um2, 3.57% of 4558 um2 (at least 3%), 65 groups at most 14.5 um from a neighbour (at most 15), 65 spare flops
   PASS spare_reach: farthest cell hold5043 8.8 um from the nearest of 65 groups (at most 10.6)
   OPEN port_skew: 30.2 ps from the mean clock arrival at u_load_buffer/data_q[113]$_DFF_P_/CLK (port_skew/func/SS/clk) (at most 30)

B0 lane
-------

The B0 lane's ECO (``make -o eco-vpu_lane eco-b0-vpu_lane``) on RL3's A0
lane::

   ECO: 26 spare gates used (7 NOR4, 8 AND4, 4 NAND3, 4 OA21, 3 AND2)
   ECO: corner repair kept 43 drawn-out ends; 0 markers on changed nets left
   ECO: slack bits_3        109.3     60.5

Its first sign-off gave ``SIGNOFF PASS`` with 29 checks (setup +3.4 ps,
hold +0.4 ps). A run by hand made before the pending list changed failed
``electrical`` only on the stale row for run RL2's slew miss, since no pin
of the B0 lane is over the 320 ps limit now. The scan shift, the four-state
check of the final netlist and the spare count passed, but the base-layer
XOR (``scripts/gds_xor.py``) failed on M1::

   M1            19/0       553510     553535        1
     differences within (68.436, 69.298) to (68.454, 69.302) um
   gds_xor: FAIL differences on M1

The sliver was the M1 enclosure of A0's ``VIA12`` at (68.445, 69.309) um on
the ``L`` pin of ``spare_02_tie_6``, which stood 4 nm out of the pin. Every
load of its net ``spare_02_tie_net_6`` had become an input of the rounding
change, so in B0 the net held only the tie cell's pin. The ECO strips the
wiring of every changed net and routes again only nets with two pins or
more, so the tie pin's via went with the rest. Run RL2's B0 lane, with
``NOR4xp25`` spares, had left a load on every tie net.

The ECO now takes a spare that holds the last loads of a tie net only when
no other spare of its kind is free (commit 818f04d), and the B0 lane was
made again from the same A0 lane (``make -o eco-vpu_lane eco-b0-vpu_lane``,
then ``make abstract-b0-vpu_lane``)::

   ECO: 26 spare gates used (7 NOR4, 8 AND4, 4 NAND3, 4 OA21, 3 AND2)
   ECO: corner repair kept 40 drawn-out ends; 0 markers on changed nets left
   ECO: slack bits_3        109.3     60.6
   M1            19/0       553510     553536        0
   gds_xor: PASS

On that layout the spare count, the scan shift and the four-state check
pass, and sign-off (``--record``) gives ``SIGNOFF PASS`` with 29 checks (setup
+3.4 ps, hold +0.4 ps, no pin over the slew limit).

Not run
-------

At the end of the session the A0 top was in its ECO stages. Its routed
layout, timed by the setup ECO in the functional mode with ``scan_en`` at 0
as sign-off times it, missed setup at the slow corner::

   ECO: before, setup WNS -77.8 ps, TNS -7600.0 ps (slow), hold WNS 1.0 ps (fast)
   ECO: 461 cells swapped to SLVT
   ECO: after the swaps, setup WNS -70.7 ps, TNS -950.6 ps (slow), hold WNS 1.0 ps (fast)

Of the swapped cells 212 lie in ``u_counters``, where the CLEAR fix puts a
load path beside each counter's adder, and 183 in ``u_load_queue``. Run
RL2's top had +19.9 ps. A timing run on the top's ``6_eco`` database with
the same constraints (``report_checks`` at the slow corner) gives the worst
endpoints::

   u_counters/mac_ops[26]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1389.33 1459.86  -70.54 (VIOLATED)
   u_counters/mac_ops[31]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1397.79 1467.76  -69.97 (VIOLATED)

The path leaves ``u_skid.stage_q[48]`` at 508 ps, passes the issue logic and
the pair-conflict gate to the MAC event at 1,188 ps, and then takes 272 ps
in the counter: the carry of the increment (two ``OR5`` stages), a fanout
clone and the CLEAR load select (``OAI21``, ``AND3``) before ``D``. The late
event enters the adder, so the CLEAR fix's select comes on top of the
carry. Selecting a precomputed increment by the event would take the event
off the carry. The A0 and
B0 tops' sign-off, the tops' target, scan and four-state checks, the top's
XOR, flat timing of both steppings and ``make handoff`` had not run on RL3's
databases. The layout pictures of the partitions are
``img/vpu_lane_rl3.png`` and ``img/vpu_permute_rl3.png``.
