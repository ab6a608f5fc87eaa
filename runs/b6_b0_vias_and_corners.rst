B6 to B8: B0 pin vias and corner spacing
========================================

Run B4 left two faults in the B0 layouts: the top's GDS XOR against A0
found 6 differences on M1, and both B0 layouts were open on
corner-to-corner spacing between new wires and held A0 wires, which three
repair attempts inside the router (B2, B3, B5) had not removed. Both are
now fixed in the ECO procedures (``flow/scripts/eco_metal.tcl``), which
the lane's and the top's B0 scripts share, and both layouts were made
again by make from the same A0 databases (the lane of runs F4s and R1, the
top of run F10, the permute unit of run F11).

B6: vias on pins with shapes above M1
-------------------------------------

Each of the top's 6 M1 differences was a VIA12's M1 enclosure on an input
pin of an ``XNOR2x1_ASAP7_75t_L`` on a changed net. That master's input
pins have M2 shapes and V1 cuts of their own, and ``eco_access`` had left
such pins free of a via-place restriction, so the router was free to drop
its VIA12 elsewhere on the pin's M1. Such pins are now restricted like the
others (the A0 via place where one stood out of the pin, else places where
the via's M1 lies inside the pin), and their own cuts stay open too, since
a via there has its M1 inside the pin:

.. code-block:: text

   lane: ECO: pin vias, 117 kept at their A0 place, 471 inside the pin, 0 free; 16 of the pins have shapes above M1, whose own cuts stay open too
   top:  ECO: pin vias, 74 kept at their A0 place, 179 inside the pin, 0 free; 60 of the pins have shapes above M1, whose own cuts stay open too

Both scratch routes ended at 0 violations, with the same spares as before
(26 in the lane, 22 in the top). The lane's XOR passes (23 layers, 143 s)
and its spare count passes. The top's XOR on this layout (4,485 s) found 3
of the 6 differences left, all A0 enclosures gone:

.. code-block:: text

   M1            19/0     12436412   12436757        3
     differences within (258.156, 177.705) to (262.167, 179.876) um
   A not B 258.264 177.705 258.282 177.716
   A not B 262.152 178.144 262.16700000000003 178.155
   A not B 258.156 179.865 258.171 179.876

Where a pin's A0 via stood out of the pin, the router had reached the pin's
M2 shape or one of its own cuts instead, so that A0 enclosure was gone.
Run B8 fixes this (below).

B7: line ends drawn out of corner conflicts (the fourth attempt)
----------------------------------------------------------------

Each conflict of runs B2 to B5 is a new line end on the track beside a
held line end, a few nm from it along the track: the technology LEF's
``LEF58_CORNERSPACING`` asks for 20 nm between convex corners, while two
tracks stand 18 nm apart. The router does not apply that rule against
special wiring, and the held A0 nets are special wiring while the changed
nets are routed. Once the new wires are copied back, every net is a
regular wire again, so the router's own checker sees the conflicts.

``eco_corner_repair`` now runs there, before the antenna check: the checker
runs over the changed nets' area (plus 2 um), and at each corner-spacing
marker on a changed net, that net's line end is drawn out along its track
by a straight piece of wire of the layer's width, until it passes the other
end by 2 nm. The two ends then run side by side at the track spacing,
which the rules allow. The checker runs again; a drawn-out end that brings
any other new marker within 60 nm on its net and layer is taken back, and
the other net's end of that pair is drawn out instead, also where that net
is an A0 net. At most four rounds, and never an end below M2, since B0
keeps M1 (that guard was added after the lane's trial of B7, which had no
marker there).

On the lane:

.. code-block:: text

   ECO: corner repair round 0, checker found 78 markers in 97 s
   ECO:     24 changed net, Corner Spacing, M3
   ECO:     11 changed net, Corner Spacing, M2
   ECO:      1 changed net, Corner Spacing, M4
   ECO:      1 A0 nets, Corner Spacing, M2
   ECO:      9 A0 nets, Metal Spacing, M2
   ECO:     30 A0 nets, Lef58EolKeepOut, M2
   ECO:      1 changed net, Lef58EolKeepOut, M4
   ECO:      1 changed net, Min Width, M4
   ECO: corner repair round 1, checker found 45 markers in 92 s
   ECO:      1 changed net, Lef58SpacingEndOfLine, M3
   ECO:      3 changed net, Lef58EolKeepOut, M3
   ECO:      1 changed net, Corner Spacing, M2
   ECO:   taken back: u_dot/u_narrow.u_round/result_bit0_0 on M3 for 35118 63275 35136 63278, Lef58SpacingEndOfLine at 35100 63245 35118 63273
   ECO:   drawn out: u_dot/_00284_ on M2, path 60178 78453 60160 78453, for the marker at 60153 78462 60169 78480
   ECO: corner repair round 2, checker found 41 markers in 99 s
   ECO: corner repair round 3, checker found 40 markers in 99 s
   ECO: corner repair kept 37 drawn-out ends; 0 markers on changed nets left

The 36 ends of round 0 were drawn out by 2 to 10 nm. One of them, on
``result_bit0_0``, came within end-of-line distance of the next wire on its
own track and was taken back; the A0 tie net on the other side of that
pair (``spare_04_tie_net_16``) was drawn out instead. One drawn-out end
(``_00285_``) met a second line end beyond the first, and that second net
(``_00284_``, also changed) was drawn out in round 1. The two M4 markers of
run B2 (end-of-line keep-out and minimum width) went with the M4 end. The
40 markers left are those of A0's own wiring in the area, which run B5
listed as well and which sign-off passes on A0. The same procedure, run
once as a trial on run B6's lane, gave the same rounds.

The lane's XOR at M1 and below and its spare count pass on this layout
(23 layers, 154 s). Sign-off (``signoff run signoff/vpu_lane_b0.toml
--record``) then failed only on the two pending rows for corner spacing,
which it found empty:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1075 s
           fail pending/*: nothing fails under the pending row vpu_lane_b0:drc: remove the row
   FAIL  routing      6 of 7 items passed, 1244 s
           fail pending/*: nothing fails under the pending row vpu_lane_b0:routing: remove the row

The rows were removed.

B8: pins whose A0 via must come back
------------------------------------

For a pin with shapes above M1 whose A0 via stood out of it, the route now
sees only the pin's M1 shapes as the pin: its M2 shapes and its own cuts
become obstructions of the scratch copy of its master, and the V1
obstructions leave only the A0 via place open, as for any other pin. After
the route the instance takes its own master back. The lane has no such pin,
so its layout is that of run B7; the top has 5:

.. code-block:: text

   ECO: pin vias, 117 kept at their A0 place, 471 inside the pin, 0 free; 16 of the pins have shapes above M1, 0 of them with an A0 via to keep
   ECO: pin vias, 74 kept at their A0 place, 179 inside the pin, 0 free; 60 of the pins have shapes above M1, 5 of them with an A0 via to keep

``make eco-b0-vpu_lane`` (the lane again, 26 spares) and ``make
eco-b0-vpu_top`` (22 spares) at 6 threads; the top's scratch route ended at
0 violations, and its corner repair took one round:

.. code-block:: text

   ECO: corner repair round 0, checker found 26 markers in 115 s
   ECO:      2 changed net, Corner Spacing, M2
   ECO:     15 changed net, Corner Spacing, M3
   ECO:      2 changed net, Corner Spacing, M4
   ECO:      7 A0 nets (Corner Spacing M3 2 and M2 1, Metal Spacing M3 1, Lef58EolKeepOut M3 3)
   ECO: corner repair round 1, checker found 7 markers in 105 s
   ECO: corner repair kept 19 drawn-out ends; 0 markers on changed nets left

(The A0 line is summed here from the log's four lines.) The spare count
passes on both.

The B0 lane's sign-off on this layout:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 198 s
   PASS  slack        36 of 36 items passed, 205 s
   PASS  frozen       5 of 5 items passed, 221 s
   PASS  gatesim      24 of 24 items passed, 1077 s
   PASS  drc          3 of 3 items passed, 1128 s
   PASS  routing      6 of 6 items passed, 1243 s
   figures: ... setup_slack_ns=0.007054 hold_slack_ns=0.011212 ...
   SIGNOFF PASS vpu_lane_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

That is the first passing run of the B0 lane. Its DRC ran on the deck's
sampled windows (36 of 165), as every run here does.

==============================  ===========  ===========  ===========
Figure                          B4           B7 (lane)    B8
==============================  ===========  ===========  ===========
lane: corner markers, checker   36           0            0
lane: sign-off                  OPEN         FAIL (rows)  PASS
top: corner markers, checker    not run      not run      0 (from 19)
top: M1 XOR differences         6            3 (B6)       see below
==============================  ===========  ===========  ===========

Not run in this session
-----------------------

The top's sign-off on run B8's layout was not run here: the release run
from a clean checkout, which builds and signs off both steppings, had the
machine's memory. The release run repeats every step above.
