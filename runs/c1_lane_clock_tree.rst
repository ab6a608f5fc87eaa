C1: lane clock tree
===================

The partitions' clock-tree stage answers run X1. ``PRE_CTS_TCL``
(``flow/scripts/prepare_clock_tree.tcl``) sets the clock wire's RC to M5's
(the platform assumes 51 ohm/um, M5 has 19) and takes the SRAMs' clock pins
off the clock net, so that the tree builder does not give them a macro tree of
their own. The tree is built with ``SKIP_CTS_REPAIR_TIMING = 1``.
``POST_CTS_TCL`` (``flow/scripts/finish_clock_tree.tcl``) hangs each SRAM on a
copy of the leaf buffer of the nearest flop on its clock net, sets
``::clock_tree_built 1``, reads the constraints again so that the port budgets
count from the tree's mean arrival, repairs setup and then hold (20 ps
margin), and legalizes.

It was run on a copy of the placed lane of P1 (``make orfs-vpu_lane
BUILD=... TARGET=cts``), 4 threads, 4 minutes. Figures use placement
parasitics and the SRAM's typical-only view, so they are estimates.

==============================================  ==================  ==================
Figure                                          Slow corner         Fast corner
==============================================  ==================  ==================
flop insertion delay (4,183 flops)              273 to 309 ps       161 to 197 ps
flop skew                                       36.0 ps             35.3 ps
latest arrival with the SRAMs                   254 to 339 ps       151 to 214 ps
worst setup / hold before repair                +10.7 / -71.9 ps    +155.8 / -58.8 ps
setup WNS after repair                          0 (worst +3.9 ps)   0
hold WNS after repair                           0 (worst +28.0 ps)  0 (worst +19.1 ps)
==============================================  ==================  ==================

Before and after
----------------

====================  ====================  ====================
Figure                X1 (stock)            C1
====================  ====================  ====================
hold endpoints        2,125                 1,912 before repair
hold buffers          5,854, then RSZ-0060  4,500 (+5.7% area)
setup after repair    -199 ps               0 (worst +3.9 ps)
result                failed                legal, closed
====================  ====================  ====================

Two other ways of hanging the SRAMs were tried and dropped: on the nearest
flop's leaf net they were clocked at 434 ps against a 286 ps mean (hold -136 ps
at the fast corner), and fed from the root net they took only 3,316 hold
buffers but pushed a TCM port flop 34 ps past the mean, beyond the 30 ps bound.

Open: the SRAMs are still clocked about 50 ps after the flops' mean, so most
hold buffers sit at SRAM inputs; the 26 clock gates get a tree of their own;
the port-flop bound was measured only as the spread of all flops, not by
sign-off; later stages must set the M5 clock RC again. The same stage on the
permute unit was stopped during setup repair at -38.9 ps (504 endpoints), so
it is not closed. The top's tree is not written.
