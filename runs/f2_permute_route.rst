F2: permute unit, scan to detailed routing (stopped)
====================================================

The first pass of the permute unit, side by side with F1 at 6 threads, at
commit cb174eb. Scan and spares went in as planned (1,233 flops and 45 spare
flops in three chains, the longest 426), and placement met setup after repair
(+0.035 ps). Two runs of the clock-tree stage were stopped: setup repair
crawled at about 10 s an iteration (-58 to -48 ps in 80 iterations), and a
first hold repair stalled at -20.3 ps on a scan input while it kept adding
buffers elsewhere (1,900 in 1,240 iterations). The run that went on skipped
setup repair at that stage (``CLOCK_TREE_SETUP_REPAIR=0``), used a hold
margin of 5 ps, and skipped the repair after global routing
(``SKIP_INCREMENTAL_REPAIR=1``), so that a routed database would exist for the
top. The cause of the setup loss is in run T1.

==================================  =====================================
Figure                              F2
==================================  =====================================
setup after the tree, slow corner   -58.6 ps, TNS -12,000 ps, no repair
hold after repair, fast corner      -0.4 ps, 2,090 hold buffers
design area after the tree          4,211 um2 of cells, 56% of the core
global route                        no overflow; M2 61%, M3 71% used
detailed route                      stopped in iteration 3
==================================  =====================================

=========  ==========
Iteration  Violations
=========  ==========
0          25,624
1          8,446
2          8,100 at 80% (last report)
3          6,147 at 40%, then stopped
=========  ==========

Each iteration took 30 to 45 minutes under the load of three levels routing
at once, and the violations fell by about a third an iteration, so the run
was stopped to give the lane and the top the cores. The unit has no routed
database, GDS or sign-off report from this pass.

The congestion follows from the area: the outline was sized for 50% of the
synthesized cells, and scan flops, taps, spares and the tree brought the
cells to 56% before any routing repair. The crossbar and the two trees run
every source word to every result word, so the unit needs more room than its
cell area suggests. The next pass sizes the outline for the final cell area,
and takes the useful skew of run T1 together with a shorter reduction path.
