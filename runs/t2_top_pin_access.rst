T2: top pin access at the partition edges (trial)
=================================================

Run F3 had left 86 detailed-route violations at the mirrored lanes' west
edges. To find their cause before the partitions were routed again, the top
was built on partition views written from the new partitions' placed
databases (``ABSTRACT_STAGE=3_place``, outlines of commit bc56d7f), in a
build folder of its own, at 3 threads. Its clock tree ran without setup
repair, with hold repair disabled (``HOLD_SLACK_MARGIN=-3000``), since the
placed views carry an unbuffered clock and their timing means nothing. Global
routing had no overflow (3.4% of M2 to M7). Detailed routing was stopped
after two iterations (3,498 and then 334 violations).

The violations that the router had not resolved by then lay in two places:
the top's own logic above the permute unit (mostly M2 and M3 end-of-line
spacing, which later iterations normally clear) and the permute unit's east
edge, where the lanes' ports enter:

.. code-block:: text

   Metal Spacing net:VDD net:lane_perm_vs1[280] bbox = (310.0560, 85.4930) - (310.0920, 85.5810) on Layer M5
   Metal Spacing net:VDD net:lane_perm_res[274] bbox = (310.0920, 94.1760) - (310.1870, 94.2000) on Layer M6
   Short net:lane_perm_res[256] inst:u_permute bbox = (309.9410, 90.3040) - (309.9600, 90.3360) on Layer M6

The permute unit ends at x = 309.96 um. The top's grid had a ``VDD`` strap on
M5 from x = 310.092 to 310.212 um, running the full height of the channel
0.13 um from the edge, and its M6 straps ran up to the same line. Every
partition edge pin on M6 had to be reached past that strap. Which edge is hit
depends only on where the 2.16 um strap pitch falls against the partition
edges: in run F3 it fell beside the mirrored lanes' west edges, here beside
the permute unit's east edge.

Fix: the partitions' grid in ``flow/vpu_top/pdn.tcl`` now has a halo of
1.08 um, the distance that the rows keep from each partition, so that the
top's straps stop 1.08 um short of every partition. Running the grid alone on
this floorplan showed the nearest M5 strap to the permute unit's east edge
moving from 0.13 um to 2.10 um away, and the M6 straps in that channel ending
at 312.06 um.

===================================  ==========================  ==========
Figure                               before (grid without halo)  after
===================================  ==========================  ==========
nearest strap to an edge             0.13 um (M5 ``VDD``)        2.10 um
violations after two iterations      334                         see below
violations at the east side's edges  74                          see below
violations naming ``VDD``/``VSS``    90                          see below
===================================  ==========================  ==========

The trial database is not kept. Its timing was not judged.
