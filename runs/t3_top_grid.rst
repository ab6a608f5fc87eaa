T3: top power grid, static drop trials
======================================

Run F6 failed the top's drop: 7.79% on ``VDD`` against the top's 2.0% share.

.. code-block:: text

   fail drop/VDD: 7.7904 % (at most 2), 54.5 mV at clkbuf_1_0_1_clk (196.83, 152.01)

The grid was rebuilt on F6's routed database with each candidate
``flow/vpu_top/pdn.tcl`` (the old straps and vias removed, then ``pdngen``),
and the drop was solved with the sign-off's own script for ``VDD``, read from
``build/signoff/vpu_top/ir/`` with only the database and the feed points
changed: the same cell and partition powers (F6's workload activity, 1.5 mW
per SRAM inside the lanes' figure of 59.6 mW each), the same layer
resistances and the same solver, one thread. Run v0, F6's own grid rebuilt,
gave 7.79%, the figure of the sign-off run, so the trials compare with it.

================================================  =============  ==================
Grid and feed points                              top's cells    partitions' pins
================================================  =============  ==================
v0: F6 (halo 1.08 on every side, M7 10.8 um,      7.79%          6.28%
M8 20 um, M9 40 um, one 1.6 um point per bump,
bump rows from 40 um)
v1: halo 0.27 um on the north and south edges     5.08%          6.28%
v1s: v1, bumps on a 40 um grid centred on the     2.00%          3.95%
die, each a 16 um pad on its rail's straps
v2: v1s, M8 and M9 straps 1.6 um wide at 5.2 um   0.33%          1.78%
v3: v2, M7 straps at 5.4 um                       0.32%          1.05%
================================================  =============  ==================

The figures are the worst ``VDD`` drop over the top's own cells and over the
partitions' supply pins (the solver loads each partition at its pins).

Three causes stood in series:

- The partition grid's halo of 1.08 um on every side (run T2's fix for the
  edge pins) also kept the M5 straps off the first row of rails above and
  below the partition row, 0.54 um from its edge, so those rails, about 500 um
  long, were fed only from their ends. The halo now keeps 1.08 um on the west
  and east edges, where run T2's pins are, and 0.27 um on the north and
  south edges (v1).
- The feed points began 40 um from the south and north edges, and each bump
  was one point 1.6 um across. scripts/power_sources.py now centres each
  rail's 40 um grid of bumps on the die, puts the ``VSS`` columns half a pitch
  east of the ``VDD`` columns, and gives each bump five points along every
  strap of its rail under a 16 um pad (v1s).
- The lanes draw 60 mW each through the top's M7 straps, and the kit gives M7
  to M9 0.4 ohm a square. M8 and M9 carry nothing but the supply, so their
  straps now stand 5.2 um apart (1.6 um wide, 1.0 um apart, the deck's
  spacing for wide metal), and M7's 5.4 um apart. The top's global route
  used 1% of M7 in run F6, so the denser M7 costs the routing little (v2,
  v3).

With v3, the lanes' own drop of 0.48% (run F4) adds to at most 1.05% at their
pins, 1.5% in all against the 3% budget; the top's own cells reach 0.32%
against 2.0%. The ``VSS`` rail of v3, solved the same way with the
sign-off's ``VSS`` script, reached 1.12% (its worst point also at a lane's
pins). The
permute unit carried no power in F6's sign-off, whose views came from the
unit's global route, so its pins show no drop here; run G1's views carry its
power.

Not checked here: DRC of the denser M7 to M9 straps and their vias (the M8
to M9 vias keep the cut pitch of 0.114 um), and the top's detailed route with
them. Both come with the next top layout, which also takes
``make power-sources`` from the new script.
