P2: permute unit placement
==========================

``make place-vpu_permute`` at commit 93e63a8, 4 threads, 1,019 s. The unit is
65.4 x 127.4 um, the lanes' height, at 51.2% utilization. Lane 1's and lane 2's
permute ports are on the west and east edges, lined up with the lanes' pins,
and lanes 0 and 3 enter the north edge west and east of centre.

.. image:: img/vpu_permute_place.png

Cause and fix
-------------

The first placement (P0a, earlier RTL) met -42.5 ps, but 52.3% of its cells
were SLVT, against the 28% ceiling. ABC sees SLVT cells at the same area as
LVT and picks them nearly everywhere. Synthesis was therefore restricted to
LVT and RVT, leaving SLVT to timing repair, which takes it only on failing
paths. Without that repair the unit then missed by 139.6 ps (P0b).

The failing paths all ran in cycle 7, from the operand registers through the
16-word carry-save add tree and its carry-propagate adder, then the copy of the
sum into all sixteen result words (507 endpoints). The flow now runs setup
repair between repair_design and detailed placement. Its log at the final RTL:

::

    [INFO RSZ-0094] Found 507 endpoints with setup violations.
    [INFO RSZ-0051] Resized 422 instances: 36 up, 0 up match, 0 down, 386 VT
    [INFO RSZ-0040] Inserted 15 buffers.

==================  ==========  ==========  ==========
Figure              P0a         P0b         P2
==================  ==========  ==========  ==========
synthesis Vt        all three   LVT, RVT    LVT, RVT
setup repair        no          no          yes
setup WNS           -42.5 ps    -139.6 ps   -0.9 ps
setup TNS           -4,452 ps   -33,630 ps  -2.4 ps
SLVT share          52.3%       0%          1.6%
placed cells        23,967      33,545      32,310
==================  ==========  ==========  ==========

The final -0.9 ps is within the -56 ps target for this stage, but it leans on
386 SLVT swaps, so the add tree is the first path to shorten if routing takes
more. Not run: hold repair (-5.0 ps at the fast corner with ideal clocks), scan,
clock tree, routing.

A trial global route of this database on M2 to M6 (``make trial-route-vpu_permute``)
ended with no overflow after four extra iterations, at 47.3% (M3 63.4%) of the derated
resources and 348,771 um of wire.
