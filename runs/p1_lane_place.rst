P1: lane placement
==================

``make place-vpu_lane`` at commit 93e63a8 (8 multipliers), 4 threads, 639 s
from synthesis to detailed placement.

The lane is 96.3 x 127.4 um (1:1.32 portrait) at 48.0% utilization. The eight
SRAMs stand in two columns of four along the west and east edges, banks 0 to 3
from south to north. The west column (low 64 bits) is mirrored so that its
pins face east, and the east column faces west. The issue controls enter on
the north edge, the TCM slices on the south edge, and the permute port on the
upper half of the east edge.

.. image:: img/vpu_lane_place.png

Before and after
----------------

=========================  ==================  ==================
Figure                     16 multipliers      8 multipliers
=========================  ==================  ==================
placed cells               30,469              26,896
standard-cell area         (not recorded)      3,525 um2
setup WNS at placement     -23.9 ps            0 ps (worst +72)
setup TNS                  -52 ps              0 ps
SLVT share                 0%                  0%
=========================  ==================  ==================

With 16 multipliers the worst path ran from the operand holds through the
bypass into the multipliers' product registers (cycle 5), 24 ps short before
repair and 3.4 ps short after it. With 8 multipliers each pass has half the
products to form and the worst path is the bypass into the ALU result
register, with 72 ps to spare, so repair changed nothing.

Not run: hold repair (the fast corner reads -5.0 ps with ideal clocks), scan,
the clock tree and routing. ``scripts/check_floorplan.py`` passes on this
database.

A trial global route of this database on M2 to M6 (``make trial-route-vpu_lane``)
ended with no overflow after four extra iterations, at 24.7% (M3 40.2%) of the derated
resources and 232,765 um of wire.
