B4: the B0 top on run F10's layout
==================================

``make eco-b0-vpu_top`` wired the bank-conflict change into run F10's routed
top. Two faults showed up on this layout that run B2's did not have, and
both are fixed in ``flow/scripts/eco_b0_top.tcl`` and
``flow/scripts/eco_metal.tcl``.

A held net in the way
---------------------

The first attempt stopped in the scratch route:

.. code-block:: text

   ECO: scratch route of 45 nets in 1382 s, log in .../build/b0/held/vpu_top/route.log
     ECO: 4 violations after detailed routing
   [ERROR FLW-0977] ECO: 4 routing violations, listed in .../eco_b0_top_drc.rpt

   violation type: Lef58SpacingEndOfLine
           srcs: net:_0051_ net:bundle\[29\]
           bbox = (264.2450, 206.8560) - (264.2710, 206.8740) on Layer M2

The new wire of ``bundle[29]`` ends next to the held wire of ``_0051_``, the
inverted output of skid register bit 29, and the router cannot move a held
net, so the count stayed at 4 through the last iteration. The script now
routes ``_0051_`` again with the changed nets. Its pins keep their via
places, so only its own metal changes. The next route ended at 0.

A cloned conflict gate
----------------------

With the route clean, sign-off of the B0 top failed equivalence and five
gate-level tests:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed
           fail registers: 500 of 774 registers' next states differ from the synthesised netlist:
           u_counters.bank_stalls[0], ...
   FAIL  gatesim      19 of 24 items passed
           fail final/test=bank,stepping=B0: ... ERROR bank cycle 730: segment 1 store 100 (bundle 136) data ...

Every spare was wired as planned: in the gate-level model the new XNOR2,
NAND2 and OA21 gates compare bits 2 to 5 of the right skid register outputs
and gate the A0 bank comparison. But timing repair had cloned the A0 gate
of pair 01 (``clone7590``, an AND4 on the same inputs, one of them through
a buffer), and the clone drives four of that pair's loads on a net of its
own (``net7589``). The ECO changed only the port net ``conflict_01``, so
those four loads still stalled on two sources naming one register.

The ECO now looks for such clones (``eco_clones``: a gate of the same kind
that reads the same signals on each input pin, directly or through buffers)
and gives each one a spare OA21 of its own, wired as the main one. F10's
top has one clone on pair 01 and one on pair 13, which B0 does not change.

.. code-block:: text

   ECO: pair 01, clone7590 copies the conflict gate and drives 4 loads on net7589
   ECO: pair 13, clone7591 copies the conflict gate and drives 4 loads on net7590
   ECO: OA21 spare_12_04_OA21x2 (OA21x2_ASAP7_75t_L) at 8.1 um from its anchor drives net7589
   ECO: 22 spare gates used (12 XNOR2, 6 NAND2, 4 OA21)
   ECO: scratch route of 48 nets in 297 s, log in .../build/b0/held/vpu_top/route.log
     ECO: 0 violations after detailed routing

Run B2 had no such clone, so its B0 top passed equivalence as it was.

Result
------

=======================================  ============  ============
Figure                                   B2 (on F9)    B4 (on F10)
=======================================  ============  ============
spare gates                              21            22
changed nets routed                      45            48
router violations at the end             0             0
worst changed path, against the period   -75.4 ps      +51.0 ps
equivalence with B0's netlist            pass          pass
gate-level tests (final netlist)         12 of 12      12 of 12
=======================================  ============  ============

The ECO's own report (``eco_b0_top.rpt``) times the changed paths with the
flow's constraints, which hold back run F10's 160 ps reserve, so its worst
figure, -109.0 ps on ``registers_12``, is +51.0 ps against the period.
Sign-off times B0 with the functional constraints alone.

Sign-off
--------

``signoff run signoff/vpu_top_b0.toml --record`` on this layout:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 166 s
   FAIL  slack        30 of 31 items passed, 200 s
           fail pending/setup/*: nothing fails under the pending row vpu_top_b0:slack:setup/*: remove the row
   PASS  gatesim      24 of 24 items passed, 458 s
   OPEN  routing      5 of 7 items passed, 4677 s
           fail rules/Corner_Spacing/M2: 2 ...
           fail rules/Corner_Spacing/M3: 16 ...
   OPEN  drc          3 of 5 items passed, 6856 s
           fail rule/M2.S.6: 7 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
           fail rule/M3.S.6: 25 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
   OPEN  levels       1 of 2 items passed, 0 s
           fail vpu_lane: no run of its own has judged this GDS
   SIGNOFF FAIL vpu_top_b0 (not signed off): 26 passed; failed: slack; open: routing, drc, levels

Setup is +25.4 ps and hold +5.0 ps over both modes and corners. Its
power figure in ``runs/signoff.csv``, 18.12 mW, is far below A0's
256.45 mW for the same cells and partitions; the cause was not looked
into. The row
for the old setup miss is removed, and ``--only slack`` with its own
``--out`` then passes 30 of 30. The corner-spacing conflicts are the same
class as the B0 lane's (rows ``vpu_top_b0:drc`` and ``vpu_top_b0:routing``),
and ``levels`` waits on a passing run of the B0 lane.

Also run on this layout: the spare count (22 gates, PASS), the scan shift
through all 39 chains and the four-state reset check on the B0 netlists
(PASS), and flat timing for B0 (the same result as A0: the functional mode
misses setup by 29 ps at the slow corner on the permute unit's scan input,
the other three runs pass).

The GDS XOR of the top against A0 (``scripts/gds_xor.py``, 5709 s) fails:

.. code-block:: text

   M1            19/0     12436402   12436765        6
     differences within (258.156, 177.705) to (270.882, 219.195) um
   gds_xor: 23 layers in 5709 s
   gds_xor: FAIL differences on M1

Every other layer at M1 and below matches. An XOR of M1 over that box
alone lists the six polygons, each 18 x 11 nm, the M1 enclosure of a
VIA12, and each on an input pin of an ``XNOR2x1_ASAP7_75t_L`` on a changed
net:

======================  ================================  ===========
Place (um)              Pin                               Layout
======================  ================================  ===========
258.264, 177.705        ``u_load_queue/_3811_`` B         A0 only
262.152, 178.144        ``u_load_queue/_3863_`` B         A0 only
258.156, 179.865        ``u_load_queue/_3853_`` B         A0 only
270.576, 182.464        ``u_load_queue/_3831_`` B         B0 only
270.036, 192.825        ``spare_02_01_XNOR2x1``           B0 only
270.864, 219.184        ``spare_03_01_XNOR2x1``           B0 only
======================  ================================  ===========

That master's pins have shapes above M1, so ``eco_access`` leaves them
free of a via-place restriction (60 such pins in the top, 16 in the lane),
and the router moved their vias. The fix, not made yet, is to keep such a
pin's A0 via, or to allow only vias inside its M1 shape, as for the other
pins; it would change the lane's ECO as well. Two of the six are on the
``XNOR2x1`` spares that run F10 chose for the change; the other four are
A0 gates on the register-index nets.

The first, wrong B0 top was found by sign-off, not by the ECO. The ECO does
not compare its own result with B0's netlist; sign-off's equivalence check
is the only such check.
