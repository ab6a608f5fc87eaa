F5: permute unit, second pass
=============================

The permute unit's second pass, from synthesis at commit bdb7f8a: the
restructured RTL (majority carries in the add tree's compressors, the
selects folded into the crossbar and the max tree, and a registered copy of
the words for the max tree), the outline grown by the 16% of cell area that
run F2 had added (``OUTLINE_GROWTH = 16``, 65.88 x 142.56 um), and setup
repair after the clock tree. Run with ``make abstract-vpu_permute`` at 6
threads beside the lane.

.. code-block:: text

   Spares: 50 groups on a 12.3 x 13.8 um grid over 61.6 x 138.2 um
   Spares: 1700 cells, 174.2 um2, 4.51% of 3861.2 um2 of placed cells
   Scan: chain 0, clk domain, 599 flops, scan_in[0] to scan_out[0]
   Scan: 1795 flops in 3 chains
   Corner slow: mean clock arrival 241.2 ps, worst setup -49.2 ps, worst hold -44.6 ps
   Took 539 seconds: repair_timing ... -setup
   [INFO RSZ-0032] Inserted 2618 hold buffers.
   Took 4298 seconds: repair_timing ... -hold
   Corner slow after repair: setup WNS -0.6 ps, TNS -0.6 ps, hold WNS 0.0 ps, TNS 0.0 ps

The tree met setup after its repair (F2: -58.6 ps), so the restructured RTL
did what run T1 and its evaluation had predicted. The spare flops brought the
chains to 599 of their 600 flops, which leaves no room for another flop in
this level.

Hold repair took 72 minutes and stalled twice: for 1,117 buffers the worst
hold slack stayed at -23.0 ps on a spare flop's ``SE`` input, and later at
-15.7 ps on ``control_q[70]`` with a total that did not move
(-1,343.3 ps) while buffers were added. Both points lie on inputs that the
level holds alone (``scan_en`` and the port inputs have a minimum input delay
of 0). The repair then met hold, but the buffers added during the stalls
stay in the layout: the cell area rose 7.4% in the hold repair.

Global routing had no overflow, 52% utilization, and M2 and M3 at 54% and
63% of their capacity (F2: 61% and 71%). Its repair took 36 minutes and left
-2.1 ps, most of the work on ``scan_en`` into the ``SE`` pins, where the hold
buffers had cost setup.

Detailed routing again fell slowly:

=========  ==========  ==========
Iteration  F2          F5
=========  ==========  ==========
0          25,624      27,253
1          8,446       9,102
2          8,100 (80%)  8,755 at 30%, then stopped
=========  ==========  ==========

A trial with less global-route capacity on the lower layers (adjustments of
0.45 on M2 and M3, 0.2 on M4 and M5, 0.1 on M6, set before global routing
from the repaired database) did not remove its overflow in 33 extra
iterations and was stopped; the setting was not kept.

So that this pass ends with a routed database, a GDS and a sign-off report,
however dirty, the run was stopped in iteration 2 and detailed routing was
started again from the same global route with an end after iteration 3
(``DETAILED_ROUTE_END_ITERATION=3``). It repeated the first run's counts
exactly and then fell sharply in iteration 3, the first with the router's
stronger rip-up:

=========  ==========
Iteration  Violations
=========  ==========
0          27,253
1          9,102
2          8,236
3          597
=========  ==========

The database with 597 violations was finished, repaired for setup and
streamed as this pass's permute layout, and detailed routing went on from it
in a separate run. The end after iteration 3 is now in the permute unit's
configuration, so that ``make`` rebuilds this layout.

A continuation from that database (``detailed_route`` with six more
iterations) went from 224 to 553 violations within its first iteration and
was stopped to give the sign-off runs the cores.

Sign-off
--------

``make``'s finishing steps, ``flow/scripts/eco_setup.tcl`` (739 swaps, setup
met at both corners) and the GDS stream, then ``signoff run
signoff/vpu_permute.toml``:

.. code-block:: text

   SIGNOFF FAIL vpu_permute (not signed off): 21 passed; failed: routing, drc, lvs, clocks, electrical, record
   fail shorts: 48 shorts: VDD to u_crossbar/net7431 to u_crossbar/net7521 to u_crossbar/net7663, ...
   fail slew/func/SS: 17 pins over; worst u_crossbar/_15919_/A 0.3739 ns (at most 0.32)
   fail slew/func/TT: 60.235 ps (at most 60), spare_05_00_SDFHx1/CLK; 1 of 1795 pins over

==============================  ==================  ==================
Figure                          F2 (tree, no repair)  F5 (sign-off)
==============================  ==================  ==================
setup slack, SS func            -58.6 ps            +7.7 ps
hold slack, FF func             -0.4 ps             +14.1 ps
clock latency / skew                                242 ps / 41.9 ps
port-register skew                                  24.1 ps
router violations               6,147 (stopped)     586 (stopped)
static IR drop                                      0.21%
power                                               15.0 mW
cells, cell area                                    37,978, 4,404 um2
utilization                     56%                 52.3%
SLVT                            3.0% placed         3.3%
spares                                              3.61%
==============================  ==================  ==================

Timing, power, IR drop, equivalence, the bench, mutants and coverage pass;
every miss follows from the unfinished route (routing, DRC, LVS shorts) or
from repair that the flow did not finish (slew on 17 crossbar inputs, one
spare flop's clock slew 0.2 ps over). The project's own target check passes
every item. The scan shift simulation passes through the three chains of
this netlist. The crossbar's routing is the next work: a lower placement
density or cell padding in the crossbar, before another route.
