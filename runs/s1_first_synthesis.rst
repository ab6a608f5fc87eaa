S1: first synthesis and the sizing parameter
============================================

Each level was synthesized with the project's flow settings (``make
synth-LEVEL``: slow corner, LVT and RVT cells, no stock adder map, no generic
ABC pass, flops that have a scan twin). The counts below are the synthesized
netlists' cells, including the lane's eight SRAMs.

=============  ==========  =================  ==================  ==========
Level          Estimate    First synthesis    Final RTL           Off by
=============  ==========  =================  ==================  ==========
vpu_lane       22,000      30,027 (16 mults)  27,007 (8 mults)    +22.8%
vpu_permute    19,000      23,967 (placed)    31,959              +68.2%
vpu_top (own)  10,000                         5,664               -43.4%
total          117,000                        145,651             +24.5%
=============  ==========  =================  ==================  ==========

Sizing parameter
----------------

``MULTS_PER_LANE`` was compared on the same lane RTL with the same synthesis
settings:

===============  ===========  =======  ===================
MULTS_PER_LANE   Lane cells   Flops    Standard-cell area
===============  ===========  =======  ===================
16               27,143       4,054    3,970 um2
8                24,927       4,183    3,760 um2
===============  ===========  =======  ===================

Both are above the 22,000-cell estimate, and 8 is nearer, so the parameter is
set to 8 in ``rtl/vpu_config.vh``. The lane is still 13% over the estimate
with the parameter set (and 22.8% in the flow's final synthesis, which keeps
SLVT out of mapping). No function was added or cut to move the count.

Where the cells are
-------------------

In the lane, the ALU (6,578 cells), the bypass and operand holds (5,978) and
the dot-product unit (7,359) take three quarters of the logic. In the permute
unit, the word crossbar (14,004) and the parallel maximum tree with its 120
comparators (12,385) take most of it. The maximum tree was first a two-level
tournament and was rebuilt as all-pairs comparison, because the tournament
missed the 1.111 ns cycle by 140 to 290 ps in the unit's own timing check.

Outlines from synthesis
-----------------------

``flow/scripts/outline.tcl`` sizes each outline from the synthesized area:
the lane at 48% utilization and 1:1.3 portrait gives 96.3 x 127.4 um, the
permute unit at 50% with the lane's height gives 65.4 x 127.4 um, and the top,
from the partitions' outlines and 12 um channels, 503.1 x 254.9 um. The plan's
first estimate (89 x 116 um lanes at 0.14 um2 a cell) assumed 22,000 cells; the
lane's standard cells come to 0.131 um2 a cell but there are more of them, so
every outline grew.

Not measured here: scan insertion, which will add area to every flop.
