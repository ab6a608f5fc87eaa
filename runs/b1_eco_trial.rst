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
removed 28 of the 64 inverters behind them, so only 8, 12, 10 and 6 of the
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

The lane's changes touched 111 nets: the 26 new gate outputs, the four sum
nets, the accumulator nets that gained inputs, and the spares' tie nets.
Global routing took under a second. Detailed routing works over the whole
lane in every iteration, so an iteration costs about as much as in the full
route. The first attempt stopped in its third iteration:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 562.
   [INFO DRT-0267] cpu time = 01:29:53, elapsed time = 00:30:25, memory = 13815.40 (MB), peak = 14681.85 (MB)
   [INFO DRT-0199]   Number of violations = 208.
   [INFO DRT-0267] cpu time = 01:23:34, elapsed time = 00:28:20, memory = 13824.05 (MB), peak = 14745.37 (MB)
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin u_store_fifo/head_q\[61\]$_DFF_P_/SI does not have access point

This is the pin on which F4's slew stage stopped, and its net
(``net8228``) had not been touched. The first version of the script then
stripped that net and called ``detailed_route`` again in the same session.
That route started from a database without any wires, because the stopped
route had not written its result back, and it was stopped after its first
iteration:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 14468.
   [INFO DRT-0267] cpu time = 02:00:32, elapsed time = 00:40:45, memory = 13493.03 (MB), peak = 14745.37 (MB)

The script now writes such pins to ``eco_blocked_pins.txt`` in the results
folder and stops, and ``make eco-b0-LEVEL`` runs it again, at most three
times, with those pins' nets stripped from the start. The second attempt,
run so in a new session with ``net8228`` listed, routed clean:

=====================  =========  ============
Step                   Minutes    Violations
=====================  =========  ============
pin access             12.5
iteration 0            33.8       562
iteration 1            43.5       208
iteration 2            10.4       203
iteration 3            8.3        0
=====================  =========  ============

The script took 1 h 51 min in all, with a peak of 15.4 GB. No cell moved,
and the routed nets have no wire or patch on M1:

.. code-block:: text

   ECO: detailed route in 6542 s
   ECO: all 90225 instances keep their masters and places
   ECO: 0 wire shapes below M2 on 112 routed nets

The routed netlist passed the same exhaustive check as the unrouted one.

M1 did change, though. Both layouts were streamed from their DEFs the way
``make eco-vpu_lane`` streams A0, and compared layer by layer:

.. code-block:: text

    18/0    xor polygons       0  area 0.000000 um2
    19/0    xor polygons     160  area 0.028356 um2
    20/0    xor polygons    1345  area 6.566742 um2

Nothing below M1 differs. The 160 M1 polygons are mostly 18 x 11 nm, half
of a VIA12's M1 enclosure that stands out of the end of a pin where the
router chose another access point. 49 of them are at the changed nets. The
other 111 are on 51 nets whose connections did not change, most of them
clock nets: the router also moved the clock trunks and some neighbours.
By the DEFs, 213 nets have other routing than in A0 and 128 of them had no
connection change. So this route breaks the rule that M1 stays as it is.
Two changes are likely needed: access with the via inside the pin on M1
(``detailed_route -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1``)
for the changed nets, and routing with every other net held, for example
as special nets in a scratch session, as ``signoff help closing`` describes
for ECOs. Run B2 tried both.

Whole-lane timing, in the flow's own session with each layout's extracted
parasitics:

==================================  ========  ========
Figure                              A0        B0
==================================  ========  ========
setup WNS, slow corner              +6.3 ps   +6.9 ps
hold WNS, fast corner               +7.3 ps   +7.3 ps
slew and capacitance violators      none      none
==================================  ========  ========

The changed paths lost 30 to 72 ps and kept at least 54 ps
(``eco_b0_lane.rpt``):

==================  ========  ========
Paths through       A0 (ps)   B0 (ps)
==================  ========  ========
round loads, 0      256.3     220.8
round loads, 1      354.0     323.6
round loads, 2      241.9     196.3
round loads, 3      210.3     175.4
accumulator bits 0  231.5     201.0
accumulator bits 1  182.5     150.2
accumulator bits 2  132.0     107.8
accumulator bits 3  126.3     54.4
==================  ========  ========

Element 3, with its three AND2 and spares up to 34 um from the flops that
feed them, lost the most.

The top's changes touched 52 nets. Its first detailed-route iteration took
40 minutes and left 220 violations (18.1 GB at its peak). That run was
ended from outside, 74 minutes in, during the second iteration (121
violations at 70%), and was not repeated. Run B2 replaced this full
detailed route by a route of the changed nets alone.

Not checked
-----------

- B0 setup and hold after routing at the top, and hold in the lane.
- Sign-off of either B0 level (equivalence to the patched RTL, timing with
  extracted parasitics, DRC, LVS, antennas).
- The GDS XOR against A0 for M1 and below.
- The lane's B0 timing views, which the top's B0 run would need.
- The lane's current A0 database, which now also holds the slew stage of
  ``make eco-vpu_lane``. The trial ran on the F4 database before it.
