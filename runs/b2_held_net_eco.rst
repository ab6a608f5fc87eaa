B2: B0 ECO with every other net held
====================================

Run B1 wired the B0 lane from spares and then ran a full detailed route on
the lane. The route was clean, but it took 1 h 51 min and changed M1: 160
polygons differed from A0, 111 of them on nets whose connections had not
changed, because the router also reroutes neighbours and clock trunks and
chooses new pin access points. A metal-only stepping must leave M1 and the
layers below it as they are.

Cause and fix
-------------

Two things move M1. The router reroutes every net of the database, and for
a changed pin it may put the VIA12 at the end of the pin, where half of the
via's M1 enclosure stands out of the pin shape. The router's via-in-pin
options (``-via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1``) did not
stop the second: a first version of the script with them left 91 M1
differences.

``eco_route`` (flow/scripts/eco_metal.tcl) now works in two sessions:

- The ECO session rewires the spares as before, chooses the allowed via
  places of each changed pin (``eco_access``), strips the changed nets and
  writes a patched DEF.
- A scratch session reads that DEF, turns every other routed net into
  special wiring of exactly its shapes (``eco_hold_net``), and routes the
  changed nets alone. Each changed instance gets a scratch copy of its
  master whose V1 obstructions leave a hole only at the allowed via places:
  the A0 via where one stands out of the pin (117 of 588 pins) or track
  points where the via's M1 lies inside the pin (455 pins). The 16 pins with
  M2 pin shapes are left free.
- The ECO session copies the new wires back (``eco_copy_wire``), runs
  ``check_antennas``, which must find nothing, and writes the B0 outputs.

Streaming a copy of A0 with every net held gave no XOR difference on any
layer, so the held wiring is exact.

Result on run F4s's lane
------------------------

``make -o final-vpu_lane eco-b0-vpu_lane``, at 6 threads. The ``-o`` skips
the flow's GDS merge of A0, which ORFS reruns on every ``finish`` because it
depends on a phony target, while another run was reading A0.

=======================================  ======================  ===============
Figure                                   B1 (full route)         B2 (held nets)
=======================================  ======================  ===============
spare gates used                         26                      26
detailed route, violations by iteration  562, 208, 203, 0        714, 84, 30, 5,
                                                                 4, 4, 0
time of the whole ECO                    1 h 51 min              13 min
peak memory                              15.4 GB                 8.5 GB
nets with other routing than A0,         128                     0 of 37,995
connections unchanged
M1 polygons differing from A0            160                     0
antenna violations                       not checked             0
=======================================  ======================  ===============

.. code-block:: text

   V0            18/0      2363195    2363195        0
   M1            19/0       607990     608016        0
   gds_xor: 23 layers in 135 s
   gds_xor: PASS

The M1 shape count rises by 26 where new vias land inside pins, and the
merged M1 area is unchanged. Setup slack on the changed paths at the slow
corner (``eco_b0_lane.rpt``, ps):

==================  ======  ======
Paths through       A0      B0
==================  ======  ======
round loads, 0      256.6   221.4
round loads, 1      354.3   325.1
round loads, 2      242.3   195.0
round loads, 3      210.5   176.2
accumulator bits 0  231.6   202.0
accumulator bits 1  182.5   149.4
accumulator bits 2  135.7   102.2
accumulator bits 3  126.5   56.6
==================  ======  ======

Corner spacing
--------------

Sign-off's ``drc`` and ``routing`` checks of the B0 lane found what the
router had not: 36 corner-to-corner spacing conflicts between new B0 wires
and held A0 nets (M2.S.6 6 and M3.S.6 14 markers in the deck; Corner_Spacing
on M2 11, M3 24 and M4 1 in the LEF rules). Every pair has one changed net.
On M2 and M3 the rule (LEF58_CORNERSPACING, convex corner, 20 nm) means
that two wires on neighbouring tracks, 18 nm apart, must end at least 8.7 nm
apart. The router applies it only between regular wires. Its own checker on
one 5 x 6 um box of the B0 lane:

==========================================  ======================
Held nets in the checked layout             Corner-spacing markers
==========================================  ======================
regular wires, as sign-off reads them       5
special wiring, as the scratch session      0
special wiring of type FIXED                0
regular wires of type FIXED                 5
==========================================  ======================

No extra fixed shape can stand for the forbidden corner zone, since it
would also block the legal case of a wire on the next track running past a
held line end. A repair loop was written that reads the checker's markers
after each round, turns them into local obstructions and routes the marked
nets again; the checker over the whole changed area passed 14 GB and was
stopped, and one box per net took 19 minutes, so the loop never reached its
second round and is not in the scripts. The lane's B0 layout is the B2 one,
rebuilt with the committed script (26 spares, XOR PASS, spare count PASS),
and the conflicts stand as ``vpu_lane_b0:drc`` and ``vpu_lane_b0:routing``
in ``signoff/pending``.

The top
-------

On run F9's top, after its hold ECO, the same script used 21 spares (12
XNOR2, 6 NAND2, 3 OA21) and routed 52 nets in 629 s with nothing held back;
every instance kept its master and place and the spare count passed. Its own
timing, with the flow's constraints that time the pair-conflict paths 80 ps
short of the period, gave (ps):

===================  ======  =======
Paths through        A0      B0
===================  ======  =======
``conflict_01``      23.1    -144.2
``conflict_02``      24.1    -109.1
``conflict_03``      24.8    23.9
``conflict_12``      30.5    -155.4
``conflict_13``      30.4    29.6
``conflict_23``      14.6    13.9
===================  ======  =======

Against the period, A0 has 94.6 to 110.5 ps on these paths, and B0 misses
by up to 75.4 ps on the three pairs that it changes. The comparison of the
register indices (four XNOR2xp5 spares 11 to 13 um from their anchor, two
NAND2xp5 and an OA21x2) costs 133 to 186 ps, about twice the plan's
reserve.

Open
----

- The 16 pins with M2 pin shapes have no via restriction. They changed
  nothing here, but nothing guarantees it on another layout.
- Held clock nets lose their double-spacing rule in the scratch session, so
  only the deck's spacing holds new wires away from them.
- Iterations 0 and 1 of the scratch route sweep the whole die, about three
  minutes each; cropping the session to the changed area was not tried.
