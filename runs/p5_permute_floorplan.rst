P5: permute unit, floorplan trials for routability
==================================================

Run F5's detailed route did not converge (586 violations when it was ended
after iteration 3, 48 of them shorts). Its placement picture had every cell in
the north 85% of the outline, its global route used 54% of M2 and 63% of M3
but only 20% of M6, and the congestion map was dark over the whole northern
half, where the router's markers lay. The unit's drop was 0.21% of its 1.0%
share, with M5 straps every 2.16 um and M6 straps every 4.32 um, the lanes'
pattern.

Four placements were made from one synthesis of commit afd890c (four scan
chains), each in a build folder of its own at 3 threads, and each was routed
globally before any clock tree (``flow/scripts/global_route_trial.tcl``). The
density figures are the standard-cell area in 5.4 um bins of the core.

===  ==========================================================  ====  ====  =====  ==========  ===============
Run  Settings                                                    max   p95   empty  south 25%   trial route
===  ==========================================================  ====  ====  =====  ==========  ===============
C    F5's: ``PLACE_DENSITY`` 0.62, no padding, grid 2.16 / 4.32  0.79  0.69  13%    0.26        no overflow
A    0.54, detail padding 1 site, grid 4.32 / 8.64               0.70  0.63  8%     0.33        no overflow
D    A, with lanes 1 and 2's pins over the full side edges       0.69  0.64  8%     0.34        no overflow
B    A, with global-route adjustments 0.50 / 0.45 / 0.30 /       0.72  0.64  4%     0.43        overflow, not
     0.25 / 0.15 on M2 to M6 from the floorplan on                                               resolved after
                                                                                                 12 extra passes
===  ==========================================================  ====  ====  =====  ==========  ===============

Empty is the share of bins under 15% density. The trial route's layer use in
run A was M2 53%, M3 62%, M4 31%, M5 38% and M6 12%, against 52%, 61%, 35%,
41% and 17% in run C.

Pins over the full height of the side edges (run D) changed the density by
one or two points, so they do not pay for a new pin order on both sides and a
new lane layout. Adjustments strong enough to move wiring from M2 and M3 to
the upper layers spread the cells best (run B), but the trial route then
overflowed. Run A lowers the peak density by 9 points and the 95th
percentile by 6, leaves a site free beside every cell for pin access, and
returns about 9% of the M5 and M6 tracks. Its settings went into the unit's
configuration and its placement became the start of run F7.

The grid at twice the pitch is expected to stay inside the unit's 1.0%
share, since the drop along a rail grows with the square of the strap pitch
(0.21% x 4 = 0.84% at most). Run F7's sign-off measures it.

The spare flop whose clock pin was at 60.2 ps in run F5 (``spare_05_00``)
hangs 43.0 um from the buffer that drives it. The tree builder clusters
sinks by distance, and a spare group's single flop has no neighbour to
cluster with, so it went straight onto a third-level buffer
(``clkbuf_3_6__f_clk_regs``, a BUFx24 with 10 loads). The five flops farthest
from their clock drivers in F5 are all spare flops on such buffers (43.0,
41.5, 41.4, 37.8 and 34.6 um); the farthest functional flop is 32.6 um away,
and 28 of 1,795 flops are more than 20 um away. Run F7, whose placement
leaves fewer bins empty, is checked for the spare flops' clock slew again.
