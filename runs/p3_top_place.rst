P3: top placement
=================

``make place-vpu_top`` at commit 93e63a8, with the partitions as hardened
macros described by abstracts written from their placed databases (P1, P2), 4
threads, 462 s.

The top is 503.1 x 254.9 um (1.97:1). The south row holds u_lane0, u_lane1,
u_permute, u_lane2 and u_lane3 with 12 um channels, lanes 2 and 3 mirrored so
that every permute port faces the permute unit. The top's own 6,533 cells lie
in two fenced regions of 50 x 45 um above the permute unit: the issue logic
nearest the row and the queues, counters and AXI4-Lite slave above it. The
keep-out (green, 20 x 20 um with its 2 um halo) is centred at 35% of the width
and 75% of the height. It holds no row, cell or M1 to M4 shape.

.. image:: img/vpu_top_place.png

Cause and fix
-------------

The first placement (P0d) missed by 214.4 ps. The repair step had buffered the
issue cycle's paths, but the legalizer then pushed those new buffers out of the
hard fences, up to the fence edge or beyond it, and the detour cost the time.
The flow now adds every buffer that repair creates to its driver's region
before legalization (``flow/scripts/prepare_legalization.tcl``).

Before repair the worst path still runs in cycle 1, from the issue stage
register through the pair-conflict nets, the read-step and hazard logic, into
the load queue and counters (-108.2 ps, 247 endpoints). Repair closes it, and
the tightest path left is ``tcm_st_ready`` into the store credit counter, with
8 ps to spare.

==================  ==========  ==========
Figure              P0d         P3
==================  ==========  ==========
setup WNS           -214.4 ps   0 ps (worst +8)
setup TNS           -53,190 ps  0 ps
placed cells        6,667       6,533
SLVT share          0.2%        0.2%
==================  ==========  ==========

Estimates only: the partitions' views come from placement, with ideal clocks,
and ``write_timing_model`` gave their input pins 0 fF. Not run: hold repair,
scan, the clock tree, and the global route that checks the channels for
overflow (review finding R9).

Trial global route
------------------

``make trial-route-vpu_top`` routed the placed top's 8,965 signal nets
globally on M2 to M7 with the platform's layer adjustments, before any clock
tree, to check the channels between the partitions (review finding R9: lane 0's
and lane 3's permute ports run up the channels beside lanes 1 and 2 into the
permute unit's north edge). The first pass overflowed, and eight extra
iterations removed it:

::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    ...
    Total         10096836        354526            3.51%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 216509 um

No layer has overflow, and the busiest layer (M6) is at 6.6% of its derated
resources over the die. The congestion map was not saved; the channels' own
usage is not broken out here.
