R1: partitions rebuilt from an empty build folder
=================================================

The build folder was lost between two working sessions, so both partitions
were built again from synthesis with ``make abstract-vpu_lane`` and ``make
abstract-vpu_permute``, side by side at 6 threads each, on commit 8a7ba44
(the lane's slew ECO on 59fefd2, see below).
The question was whether make, from committed files alone, gives the
layouts that were signed off in runs F4s and F7.

The permute unit
----------------

The permute unit repeated run F7 in every figure that was compared: the
detailed route went 17,936, 4,993, 4,349, 157 and 0 violations, the setup
ECO swapped 729 cells, and sign-off (``signoff run
signoff/vpu_permute.toml --record``) wrote the same figures to
runs/signoff.csv, so the file did not change.

.. code-block:: text

   figures: synth_cells=31108 die_area_um2=9391.9 core_area_um2=8510.1 cell_area_um2=4222 wire_length_um=3.1883e+05 power_mw=13.955 period_ns=1.111 setup_slack_ns=0.0022 hold_slack_ns=0.006858 timed_endpoints=8118 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS vpu_permute: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The lane
--------

The lane repeated run F4 up to its setup ECO: 39,103 cells, a detailed
route of 13,779, 2,401, 2,012, 98, 6, 6 and 0 violations in 2 h 00 min
(15.5 GB), and 266 cells swapped to SLVT. The slew ECO then did not repeat
run F4s. Its first attempt stopped an hour in, as in F4:

.. code-block:: text

   [ERROR DRT-1231] Pin u_store_fifo/head_q\[61\]$_DFF_P_/SI does not have access point
   ECO slew: routing attempt 1 stopped on DRT-1231; cleared 1 nets: net8228
   [INFO DRT-0199]   Number of violations = 13609.

Run F4s had been made with that net cleared before the first attempt, from
a list that an earlier run had left beside the database. In a fresh build
the list is missing, and the second attempt starts from the state that the
stopped route left, with 13,609 violations in its first iteration against
F4s's 371. That attempt would have given a layout that was never signed
off, so it was stopped. The net now stands in the lane's settings
(``ECO_SLEW_CLEAR_NETS``, commit 59fefd2), and ``flow/scripts/eco_slew.tcl``
clears the nets named there as well as those of the list. Run again, the
ECO went 371 violations in its first iteration, as F4s did.

``signoff run signoff/vpu_lane.toml --record`` on the rebuilt lane then
gave the figures of F4s again, and runs/signoff.csv did not change:

.. code-block:: text

   figures: ... synth_cells=26999 die_area_um2=15589 core_area_um2=14519 cell_area_um2=5014.5 wire_length_um=2.4277e+05 power_mw=59.587 period_ns=1.111 setup_slack_ns=0.00694 hold_slack_ns=0.011018 timed_endpoints=18748 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS vpu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The B0 lane
-----------

``make -o final-vpu_lane -o eco-vpu_lane eco-b0-vpu_lane`` on the rebuilt
lane chose the same 26 spares as run B2 and gave the same changed-path
slacks (accumulator bits 3, 126.5 ps in A0 and 56.6 ps in B0). The spare
count and the XOR at M1 and below pass, and sign-off finds the same corner
spacing conflicts as before:

.. code-block:: text

   count_spares: PASS
   gds_xor: 23 layers in 165 s
   gds_xor: PASS
   fail rule/M2.S.6: 6 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
   fail rule/M3.S.6: 14 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
   SIGNOFF OPEN vpu_lane_b0 (not signed off): 27 passed; open: routing, drc; not applicable: antenna, rebuilt, levels, faults, record

Stage times
-----------

Minutes at 6 threads, with the two levels side by side:

==================  ========  ===========
Stage               vpu_lane  vpu_permute
==================  ========  ===========
synthesis           3         4
floorplan           3         3
placement           13        14
clock tree          9         16
global route        15        36
detailed route      120       97
fill and report     6         7
==================  ========  ===========
