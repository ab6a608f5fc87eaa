RL6: every level built again, the top with the partitions' setup uncertainty
============================================================================

Run RL6 builds every level again in an empty build folder, on this
machine's 15 cores at 6 threads a level. The partitions were built first,
at commit b446b86 (``make synth-vpu_lane``, then ``make abstract-vpu_lane``
and ``make abstract-vpu_permute`` side by side), since their inputs are the
same as at the next commit. ``make signoff`` at commit 23093cf, which gives
the partitions' clock pins 60 ps of setup uncertainty in the top's
constraints (run U1), then found them current and built the rest. It was
given ``SIGNOFF_ARGS="--release --record"``, which the sign-off command
refuses (``CI and releases compare figures with the record; write it in a
run of your own``), so its sign-off steps stopped at once and were run
again by hand as described below.

Partitions
----------

The lane and the permute unit were built from synthesis to their views in
2 h 50 min, side by side. ``scripts/signoff.sh partitions`` with
``SIGNOFF_ARGS="--release -j 4"`` then gave the figures of runs RL3 and RL5
again:

.. code-block:: text

   SIGNOFF PASS vpu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vpu_permute: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS vpu_lane_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   OPEN port_skew: 30.2 ps from the mean clock arrival at u_load_buffer/data_q[113]$_DFF_P_/CLK (port_skew/func/SS/clk) (at most 30)

The lane reads setup +8.24 ps and hold +0.38 ps, the permute unit +5.84 ps
and +4.22 ps. The B0 lane used the same 26 spares, and its spare count and
XOR at M1 and below pass. Scan shift and the four-state checks pass on all
three.

First A0 top
------------

===========================  ==============================================
Stage                        ``vpu_top``
===========================  ==============================================
clock tree                   5.0 min, with the flow's repair
global route                 13.9 min, 515 hold buffers
detailed route               46.1 min: 3,990, 684, 382, 14, 0 violations
final report                 13.9 min
setup ECO                    setup -40.2 to +3.6 ps in the flow's timing,
                             SLVT 2.82% after the swaps were taken back
hold ECO                     ``u_lane0/tcm_st_ready`` lacked 12.9 ps of
                             hold: ``hold_eco_0`` (``HB2xp67``) put at
                             the pin, routed by the slew ECO
input ECO                    4 swaps; ``tcm_st_ready`` left at -20.2 ps,
                             no cell left to swap
===========================  ==============================================

The input ECO made ``hold_eco_0`` SLVT, and then every other cell on the
path would have taken hold below its 10 ps margin::

   ECO input: input671 kept as BUFx12f_ASAP7_75t_R, hold slack as BUFx12f_ASAP7_75t_L would be 7.0 ps
   ECO input: tcm_st_ready to u_lane0/tcm_st_ready, setup slack -20.2 ps, no cell left to swap

Sign-off of this top (``--record``, stopped after its timing checks, so
nothing was recorded) failed one item of 30 in ``slack``:

.. code-block:: text

   Startpoint: tcm_st_ready (input port clocked by clk)
   Endpoint: u_lane0 (rising edge-triggered flip-flop clocked by clk)
        2.0892    0.0355    0.0921    1.2874 v hold_eco_0/Y (HB2xp67_ASAP7_75t_SL)
                              -0.0600    1.2819   clock uncertainty
                                       -0.0154   slack (VIOLATED)

Flat timing of the A0 levels in the functional mode at the slow corner
missed on the same path, into the lane's store FIFO clock gate::

   into u_lane0               -0.001    0.107  tcm_st_ready -> u_lane0/u_store_fifo/u_head_gate.u_icg/ENA
   91.835 1287.176 v hold_eco_0/Y (HB2xp67_ASAP7_75t_SL)
   -0.593   slack (VIOLATED)

So the miss is real, and the hold cell causes it: ``HB2xp67`` is a delay
cell, 92 ps at the slow corner even as SLVT. ``BUFx2`` has the same outline,
and the bars of its ``A`` and ``Y`` pins hold both of the cell's vias
(``A`` at 27 nm, ``Y`` at 243 nm from the cell's left edge), so it can take
the place of the routed cell. The only ``HB2xp67`` in the top is this one.
In a session on this database, with the flow's timing and the partitions'
views:

========================  ===========  ==========
``hold_eco_0``            Setup (ps)   Hold (ps)
========================  ===========  ==========
``HB2xp67``, SLVT         -20.2        30.9
``BUFx2``, RVT            -18.5        30.9
``BUFx2``, LVT            -3.9         24.0
``BUFx2``, SLVT           +3.6         20.7
========================  ===========  ==========

The input ECO now takes a routed SLVT ``HB2xp67`` on to ``BUFx2`` and its
faster flavours (commit 6b18f96). Its ECO chain was run again from
``6_final`` (``make -o final-vpu_top eco-vpu_top``), with the first
database kept aside.

Second A0 top
-------------

The ECO chain gave the same setup, hold and slew steps, and the input ECO
then went on past the SLVT ``HB2xp67``::

   ECO input: tcm_st_ready to u_lane0/tcm_st_ready, setup slack -20.2 ps, hold_eco_0 HB2xp67_ASAP7_75t_SL -> BUFx2_ASAP7_75t_R, hold slack 30.9 ps
   ECO input: tcm_st_ready to u_lane0/tcm_st_ready, setup slack -18.5 ps, hold_eco_0 BUFx2_ASAP7_75t_R -> BUFx2_ASAP7_75t_L, hold slack 24.0 ps
   ECO input: tcm_st_ready to u_lane0/tcm_st_ready, setup slack -3.9 ps, hold_eco_0 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL, hold slack 20.7 ps
   ECO input: tcm_st_ready to u_lane0/tcm_st_ready, setup slack 3.6 ps, no cell left to swap

Sign-off (``signoff run signoff/vpu_top.toml --record -j 8``, 48 min)
passes every check, DRC and LVS included:

.. code-block:: text

   figures: ... synth_cells=5567 die_area_um2=1.483e+05 core_area_um2=1.4479e+05 cell_area_um2=1299.9 wire_length_um=2.5089e+05 power_mw=254.31 period_ns=1.111 setup_slack_ns=0.008266 hold_slack_ns=0.002249 timed_endpoints=8387 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS vpu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's own checks on this top and the partitions pass: the target
check (port-register skew 15.4 ps, SLVT 2.9% of 10,489 cells, spares 3.93%,
drop 1.216% on VDD and 1.119% on VSS, 1.700% and 1.590% with the lane's),
scan shift through all 39 chains, and the four-state checks. Flat timing
of the three levels passes in both modes at both corners:

.. code-block:: text

   FLAT func slow (SS): setup_slack_ns 0.006 hold_slack_ns 0.023 crossing_setup_slack_ns 0.028 crossing_hold_slack_ns 0.099
   FLAT func fast (FF): setup_slack_ns 0.252 hold_slack_ns 0.000 crossing_setup_slack_ns 0.257 crossing_hold_slack_ns 0.015
   FLAT shift slow (SS): setup_slack_ns 4.043 hold_slack_ns 0.023 crossing_setup_slack_ns 4.043 crossing_hold_slack_ns 0.099
   FLAT shift fast (FF): setup_slack_ns 4.378 hold_slack_ns 0.000 crossing_setup_slack_ns 4.378 crossing_hold_slack_ns 0.015
     into u_lane0                0.028    0.107  tcm_st_ready -> u_lane0/u_store_fifo/u_head_gate.u_icg/ENA

=================================  ==================  ================
Figure                             RL4 (release 1.1)   RL6
=================================  ==================  ================
setup uncertainty into partitions  none                60 ps
sign-off setup / hold              +24.0 / +10.3 ps    +8.3 / +2.2 ps
flat timing, func at SS            +6 ps               +6 ps
power                              254.72 mW           254.31 mW
cell area                          1,515.8 um2         1,299.9 um2
port-register skew                 20.4 ps             15.4 ps
=================================  ==================  ================

The sign-off figures were written to ``runs/signoff.csv`` by this run.

The layout picture is ``img/vpu_top_rl6.png`` (``make picture-vpu_top``).

B0 top
------

``make -o eco-vpu_top -o eco-b0-vpu_lane eco-b0-vpu_top`` on the second A0
top used 21 spares (12 ``XNOR2``, 6 ``NAND2``, 3 ``OA21``) and left the
changed pair-conflict paths 14.3 ps from the period (``registers_01`` and
``registers_12``; RL4: 17.0 ps), in 6 min 44 s. The spare count and the
XOR of the two tops' GDS at M1 and below pass (``gds_xor: 23 layers in
1914 s``, ``gds_xor: PASS``), as do scan shift and the four-state check on
the B0 netlists and flat timing of the B0 levels (functional mode at the
slow corner +3 ps, hold at the fast corner +0.000 ns, shift +4.04 ns).

Sign-off of the B0 top (``signoff run signoff/vpu_top_b0.toml --record
-j 6``, 58 min) passes every check:

.. code-block:: text

   figures: ... synth_cells=5582 cell_area_um2=1299.9 wire_length_um=2.5161e+05 power_mw=254.39 period_ns=1.111 setup_slack_ns=0.007924 hold_slack_ns=0.002183 timed_endpoints=8387 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS vpu_top_b0: 30 passed; not applicable: antenna, rebuilt, faults, record

Not run on RL6: ``signoff run --release`` of the two tops, ``make
handoff``, the B0 top's timing views (``make abstract-b0-vpu_top``) and
the ECO checks' bad-input run.
