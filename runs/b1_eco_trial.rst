Trial of the B0 ECO scripts on the A0 layouts
=============================================

The B0 scripts (``flow/scripts/eco_b0_lane.tcl`` and ``eco_b0_top.tcl``,
with their shared procedures in ``flow/scripts/eco_metal.tcl``) were run on
copies of the routed A0 databases, so that nothing under the levels' own
build folders changed. The lane's copy is its ``6_eco.odb`` of run F4, the
setup ECO without the slew stage, and the top's is that of run F6. Each ran
through the ORFS ``run`` target in the flow variant ``b0``, as ``make
eco-b0-LEVEL`` runs it, but with ``NUM_CORES=3``. The machine also ran two
other routes at 6 threads, so the times below are longer than on an idle
machine.

Both changes were wired from spare gates only, and every instance kept its
master and place.

Spare gates
-----------

=====  ======  ==================================================
Level  Gates   Kinds
=====  ======  ==================================================
lane   26      7 NOR4, 8 AND4, 4 NAND3, 3 AND2, 4 OA21
top    21      12 XNOR2, 6 NAND2, 3 OA21
=====  ======  ==================================================

The lane needed another mix than the plan's (16 NOR4, 4 AND4, 4 NAND3 and 4
AND2). The accumulator bits come from scan flops with only QN, and the flow
removed 26 of the 64 inverters behind them, so only 8, 12, 10 and 6 of the
16 bits of elements 0 to 3 exist in the polarity that is high when the bit
is set. The script takes the others from QN and tests them with AND4
instead of NOR4, and it ends each element with one OA21 from the general
spares in place of a NAND3 and an AND2:

.. code-block:: text

   ECO: element 0, sum on u_dot/accumulators\[0\].word_total\[16\], 1 round load, 8 of 16 bits with a net that is high when set
   ECO: element 3, sum on u_dot/accumulators\[3\].word_total\[16\], 1 round load, 6 of 16 bits with a net that is high when set
   ECO: 26 spare gates used (7 NOR4, 8 AND4, 4 NAND3, 4 OA21, 3 AND2)

Elements 0 to 2 take 6 gates each. The eight AND4 at the lane centre were
used up by then, so element 3 takes three AND2 for its last tests and 8
gates. A lane whose A0 database keeps fewer inverters could run out of
AND4 and AND2 before the 30-gate limit.

In the lane, synthesis had passed sum bit 16 through ``lane_round`` with
four buffers, which the floorplan stage removed. The kept module therefore
has no cells and no nets of its own in A0, and the scripts find its ports
through the synthesized netlist (``1_2_yosys.v``) beside the A0 database:
the sum net by name, the round loads as the cells that read
``u_narrow.round_bit``, and each accumulator bit by its driver.

Function
--------

The netlist written right after the rewiring, before routing, was evaluated
gate by gate from the flops and the sum nets (lane) and from the register
bits and the A0 bank-conflict gates' inputs (top), with a short Python
script outside the repository:

=====  ==================================  =========  =========================
Level  Vectors                             B0         A0 netlist
=====  ==================================  =========  =========================
lane   every value of accumulator bits     0 fails    fails the 4 exact halves
       15 to 0 and sum bit 16, 4 elements             with sum bit 16 set
top    every pair of 6-bit registers and   0 fails    fails equal registers
       both active bits, 3 pairs
=====  ==================================  =========  =========================

This is no equivalence proof against the B0 RTL, which sign-off has to give.

Timing of A0
------------

Setup slack at the slow corner from the A0 parasitics, in the scripts' own
sessions, on the paths through the pins that B0 changes
(``eco_b0_lane_a0.rpt``, ``eco_b0_top_a0.rpt``):

=============================  ===============================
Paths through                  A0 setup slack (ps)
=============================  ===============================
lane round loads, elements     256.3, 354.0, 241.9, 210.3
0 to 3
lane accumulator bits,         231.5, 182.5, 132.0, 126.3
elements 0 to 3
top ``conflict_01``, ``02``,   25.0, 30.8, 30.8
``12``
top ``conflict_03``, ``13``,   21.9, 34.4, 22.5
``23``
top register bits 5 to 2 of    53.7, 47.0, 47.0
pairs 01, 02, 12
=============================  ===============================

The top's figures break the plan's rule of at least 80 ps on the pair
conflict paths: the three source pairs have 25.0 to 30.8 ps in A0, and
``conflict_03`` carries the top's worst path (21.9 ps, the figure of run
F6). B0 puts an OA21 after each of the three bank-conflict gates and a path
of XNOR2xp5 and NAND2xp5 spares from the register bits, so B0 is likely to
miss setup there unless A0 gains margin on those paths first.

Routing
-------

The lane's changes touched 111 nets: 26 new gate outputs, the four sum
nets, the accumulator nets that gained inputs, and the spares' tie nets.
Global routing took under a second. Detailed routing works over the whole
lane each iteration, so an iteration costs about as much as in the full
route:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 562.
   [INFO DRT-0267] cpu time = 01:29:53, elapsed time = 00:30:25, memory = 13815.40 (MB), peak = 14681.85 (MB)
   [INFO DRT-0199]   Number of violations = 208.
   [INFO DRT-0267] cpu time = 01:23:34, elapsed time = 00:28:20, memory = 13824.05 (MB), peak = 14745.37 (MB)
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin u_store_fifo/head_q\[61\]$_DFF_P_/SI does not have access point

This is the pin on which F4's slew stage stopped, and its net (``net8228``)
was not touched. The first version of the script then stripped that net
and called ``detailed_route`` again in the same session. That route started
from a database without any wires, since the stopped route had not written
its result back:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 14468.
   [INFO DRT-0267] cpu time = 02:00:32, elapsed time = 00:40:45, memory = 13493.03 (MB), peak = 14745.37 (MB)

It was stopped there. The script now writes such pins to
``eco_blocked_pins.txt`` in the results folder and stops, and ``make
eco-b0-LEVEL`` runs it again, up to three times, with those nets stripped
from the start. The second lane attempt ran so, from a new session, and was
still in detailed routing (562 violations after iteration 0, the same as the
first attempt) when this record was written; its result is not part of it.

The top's changes touched 52 nets. Its first detailed-route iteration took
40 minutes and left 220 violations (18.1 GB at its peak). The run was ended
from outside, 74 minutes in, during the second iteration (121 violations at
70%), and was not repeated.

Not checked
-----------

- B0 setup and hold after routing at the top, and hold in the lane.
- Sign-off of either B0 level (equivalence to the patched RTL, timing with
  extracted parasitics, DRC, LVS, antennas).
- The GDS XOR against A0 for M1 and below.
- The lane's B0 timing views, which the top's B0 run would need.
- The lane's current A0 database, which now also holds the slew stage of
  ``make eco-vpu_lane``. The trial ran on the F4 database before it.
