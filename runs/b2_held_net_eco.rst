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

Open
----

- The 16 pins with M2 pin shapes have no via restriction. They changed
  nothing here, but nothing guarantees it on another layout.
- Held clock nets lose their double-spacing rule in the scratch session, so
  only the deck's spacing holds new wires away from them.
- Iterations 0 and 1 of the scratch route sweep the whole die, about three
  minutes each; cropping the session to the changed area was not tried.
