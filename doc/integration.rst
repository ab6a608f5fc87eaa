Lherzolite-VPU integration notes
================================

The Lherzolite-VPU is the 512-bit vector execution cluster of the inference
core, with one instance in each core. You receive it as one hardened block,
``vpu_top``, which holds four lane partitions (``vpu_lane``) and the
permute/reduce partition (``vpu_permute``) as hardened blocks of their own. It
sits between the front end, to the north, and the vector TCM, to the south,
and is built in ASAP7 for 900 MHz at the slow corner (SS, 0.63 V, 100 C).
Ports and registers are specified in the interface document
(*Lherzolite-VPU interface*), and the architecture, floorplan and clocking in
the plan (*Lherzolite-VPU plan*).

Steppings
---------

The block is delivered in two steppings, each with a full set of views. A0
is the frozen design. B0 is a metal-only respin that reuses A0's base masks.
Its two changes are wired from spare gates that A0 already contains, at most
30 gates for each change, and no cell is added, moved or resized. The outline,
pins, power grid, cell placement and scan chains of B0 are therefore those of
A0, and nothing in M1 or below differs.

===========================  ==========  ==========================  ==========================
Rule                         Level       A0                          B0
===========================  ==========  ==========================  ==========================
two operation sources that   top         bank conflict, two read     no conflict, one read
name one register                        cycles, 1 in BANK_STALLS    cycle
NARROW of an exact half      lane, all   rounds half up              rounds half to even
(bits 15 to 0 are 0x8000)    four
===========================  ==========  ==========================  ==========================

The first change waits on the compiler team's validation and the second on a
customer's approval. The store source is not affected by the first. It
conflicts with every other read in its bank in both steppings, even one that
names its register. So ADD with vs1 and vs2 both ``v1`` takes two read cycles
in A0 and one in B0, and a store of ``v1`` in the same bundle adds one read
cycle in either stepping. The read cycles of each combination are tabulated in
the plan (section Read steps), and the outcome at the ports in the interface
document (section Requests that meet).

NARROW rounds each 32-bit word at bit 16 and saturates it to 16 bits. For a
word of 0x00028000 (2.5) A0 gives 0x0003 and B0 gives 0x0002, while for
0x00018000 (1.5) both give 0x0002. The full table of ties is in the plan
(section Operations).

Everything else is the same in both steppings, including the ports, the
registers and their reset values, and the pipeline timing. The ID register
reads 0x4C560100 in both, so software cannot tell the steppings apart by it.
The core must record which stepping it carries.

Hand-off views
--------------

Running the hand-off
~~~~~~~~~~~~~~~~~~~~

``make handoff`` collects the views of both steppings and writes them to
``build/handoff/STEPPING/LEVEL/``, where STEPPING is ``a0`` or ``b0``. Each of
the six folders holds the files below.

===================================  ======================================================
File                                 View
===================================  ======================================================
``LEVEL.gds``                        layout
``LEVEL.lef``                        abstract (outline, pins and obstructions)
``LEVEL_slow.lib``                   timing model at the slow corner (SS, 0.63 V, 100 C)
``LEVEL_typ.lib``                    timing model at the typical corner (TT, 0.70 V, 25 C)
``LEVEL_fast.lib``                   timing model at the fast corner (FF, 0.77 V, 0 C)
``LEVEL.v``                          netlist
``LEVEL.spef``                       parasitics, extracted from the handed-off layout, one for all three corners
``LEVEL.func.sdc``                   constraints of the functional mode
``LEVEL.shift.sdc``                  constraints of scan shift
===================================  ======================================================

You integrate ``vpu_top``. Its GDS contains the partitions' GDS of the same
stepping, and its netlist instantiates ``vpu_lane`` and ``vpu_permute``, whose
netlists and SPEF are in the folders beside it. B0 does not change the
permute unit, so ``b0/vpu_permute`` holds A0's views.

The target builds no layout. It takes each level's routed database as it
stands, because ``make eco-LEVEL`` routes again whenever it runs. These
targets must have run first:

=========  ============================  ==========================================
Stepping   Levels                        Make first
=========  ============================  ==========================================
a0         all three levels              ``make abstract-LEVEL``, which runs
                                         ``eco-LEVEL`` and the stages before it
b0         ``vpu_lane``, ``vpu_top``     ``make eco-b0-LEVEL``
b0         ``vpu_permute``               as for A0
=========  ============================  ==========================================

A view that is missing, or older than its level's database, stops the target
with the name of the make target that writes it. A level's folder is written
only when all its inputs are present, and each step prints the file it
writes. Two variables narrow the run, for example to A0's lane:

.. code-block:: sh

   make handoff HANDOFF_STEPPINGS=a0 HANDOFF_LEVELS=vpu_lane

The copying is done by ``scripts/handoff.sh``. Nothing under ``build/`` is
kept in the repository.

How the views are made
~~~~~~~~~~~~~~~~~~~~~~

A0's views come from each level's ``6_eco`` stage in
``build/LEVEL/results/asap7/LEVEL/base/``. That is the routed database after
the setup ECO by threshold swaps and the slew repair of ``make eco-LEVEL``,
with its netlist, extraction and GDS. B0's lane and top come from the ``b0``
flow variant in ``build/LEVEL/results/asap7/LEVEL/b0/``, which
``make eco-b0-LEVEL`` writes by running ``flow/scripts/eco_b0_lane.tcl`` or
``flow/scripts/eco_b0_top.tcl`` on the A0 ``6_eco`` database. That script
extracts the changed layout again and writes its netlist, and make streams its
GDS. The B0 top's GDS takes the B0 lane's GDS.

The LEF and Liberty views are written by ``flow/scripts/write_abstract.tcl``,
one corner in each OpenROAD session, so that a Liberty file holds the delays
of its corner alone. ``make abstract-LEVEL`` writes A0's. ``make handoff``
writes B0's with the same script on the ``b0`` variant
(``make abstract-b0-LEVEL``), and writes them again only when the B0 database
is newer. Each session reads the level's functional constraints as the flow
wrote them (``6_eco.sdc``) and its SPEF, sets the clocks' source latency to 0
and writes an OpenSTA timing model. The Liberty views therefore hold the arcs
of the functional mode, counted from the clock pins. The top's views are timed
with the partitions' views of the same stepping, so the B0 top is timed with
the B0 lane.

The LEF gives the outline and the pins, and obstructs each layer that the
level uses over its whole outline, M1 to M9 at the top and M1 to M6 in the
partitions. You can route nothing across the block.

Each SPEF is the one extraction of the level's ``6_eco`` database, made with
the kit's only extraction rules (``rcx_patterns.rules``), which describe a
single corner. The same SPEF therefore serves the slow, typical and fast
corners, and no corner has separate parasitics. The top's SPEF holds the
top's nets, and the partitions' nets are in the partitions' SPEF.

The register-file SRAM is the kit's placeholder ``fakeregfile_64x64``. It has
a typical timing view only. In place of slow and fast views, the lane's
constraints scale its delays and checks by the spread that the kit's own flop
(``DFFHQNx1_ASAP7_75t_R``) shows between its SS, TT and FF views, at every
corner: delays by 1.52 late and 0.70 early, setup checks by 2.01 and hold
checks by 1.50. It has no layout, and
the GDS holds an empty cell in each of its 32 places. The views that rest on
its timing are estimates:

===============================  =========  ========================================
View                             Estimate   Reason
===============================  =========  ========================================
lane Liberty, all corners        yes        SRAM arcs from the typical view, scaled
top Liberty, all corners         yes        timed with the lanes' Liberty views
permute unit Liberty             no         no SRAM
GDS, LEF, netlist, SPEF, SDC     no         no SRAM timing
===============================  =========  ========================================

Constraints
~~~~~~~~~~~

The SDC files are the project's constraints of each mode, combined as
sign-off reads them, and are the same in both steppings.
``LEVEL.func.sdc`` is ``constraints/func_mode.sdc``, which holds ``scan_en``
at 0, followed by ``constraints/LEVEL.func.sdc``. ``LEVEL.shift.sdc`` is
``constraints/LEVEL.shift.sdc``, which holds the ``SE`` pin of every scan flop
at 1 and leaves ``scan_en`` free. A constant test enable would stop the clock
at every clock gate in OpenSTA and leave the registers behind the gates
untimed, so do not hold the ``scan_en`` port itself in shift. Use them in
place of the flow's ``6_eco.sdc``, which the flow writes from the functional
file alone and which is not handed off.

In both modes the top's files give the clock pins of the five partition
instances (``u_lane0/clk`` to ``u_lane3/clk`` and ``u_permute/clk``) an
uncertainty of their own, 60 ps for setup and 29 ps for hold, for the
derates and the clean clock edge that the partitions' timing views leave
out. In OpenSTA an uncertainty set on a pin replaces the clock's for every
check captured through it, so a pin given one of the two values alone is
timed with zero for the other. If you time the top with the partitions'
views under constraints of your own, give those pins both values.

Both files source the sign-off command's ``/opt/signoff/sdc.tcl``. Its
procedure ``at_mean_arrival`` refers the port budgets to the register whose
clock arrival lies nearest the mean of its clock, so the files read only where
that command is installed. Read them with the level's netlist and SPEF and the
clocks propagated. With ideal clocks the budgets count from the clock edge.

Physical data
-------------

The top is 540.594 x 274.320 um from release 1.1 on (plan, section
Floorplan; 555.606 x 280.800 um in release 1.0). The outline is derived from
synthesis and the partitions' outlines by ``flow/scripts/outline.tcl``, and
is the same in both steppings. Release 1.1 made the partitions and with them
the top smaller; the pins keep their edges and order, and their exact
positions are in the LEF of the release. Every signal pin is
on M5, on the north and south edges. The east and west edges have no pins.

=======  ===============================================================
Edge     Ports
=======  ===============================================================
north    ``clk``, ``aclk``, ``rst_n``, ``aresetn``, ``bnd_*``,
         ``s_axil_*``, ``scan_en``, ``scan_in``, ``scan_out``
south    ``tcm_ld_*``, ``tcm_st_*``
=======  ===============================================================

On the south edge each bit of both TCM buses lies straight under the lane
pin of the same bit, so each lane's 128-bit slice lies under that lane, in
lane order from west to east, and load and store bits of one index sit side by
side. Lanes 2 and 3 are mirrored, so within their slices the bit index falls
from west to east, while in lanes 0 and 1 it rises. ``tcm_ld_valid``,
``tcm_ld_ready``, ``tcm_st_valid`` and ``tcm_st_ready`` lie within 2 um of the
centre of the south edge. On the north edge a port that reaches only the partitions lies
above their pins, and the others lie above the top's own logic over the
permute unit. The pins are placed by ``flow/vpu_top/pins.tcl``, and the LEF
gives their exact positions.

The top routes signals up to M7 and the partitions up to M6. M8 and M9 carry
power only.

Keep-out
~~~~~~~~

A keep-out of 20 x 20 um with a 2 um halo holds the chip's thermal sensor and
process monitor, which the core's floorplan places there. The 24 x 24 um box is
centred at 35% of the top's width and 75% of its height, in the north half,
and for the current outline it runs from (177.208, 193.740) to
(201.208, 217.740) um. It holds no row, cell, tap or M1 to M4 shape of the
block, while M5 and the layers above can cross it. The box is drawn by
``flow/vpu_top/macros.tcl`` and is the same in both steppings.

Power
~~~~~

The block has one supply pair, ``VDD`` and ``VSS``. Its supply pins are the
M9 straps of the top's mesh, 1.6 um wide, running north to south over the
core, and the LEF gives their positions. The design assumes bumps on a
40 x 40 um grid for each rail, centred on the die, with the VSS columns
20 um east of the VDD columns. Each bump's pad is taken as 16 um across and
joins the straps of its rail that run beneath it, and sign-off's drop analysis
feeds each rail there. ``make power-sources`` writes those feed points from
the top's final grid (``scripts/power_sources.py``) into
``signoff/vpu_top.power.toml``.

Static IR drop adds along the path from the bumps to a cell, so the limit of
3% per rail is shared between the levels, with 1.5 mW taken for each of the
32 SRAMs.

==================================================  ==============
Path                                                Drop per rail
==================================================  ==============
top, from M9 to its rows and the partitions' pins   2.0%
each partition, from its M6 pins to its rows        1.0%
total                                               3.0%
==================================================  ==============

Clocks and resets
-----------------

``clk`` runs at 1.111 ns (900 MHz). ``aclk`` is ``clk`` divided by two in the
core's clock divider, so every rising edge of ``aclk`` coincides with a rising
edge of ``clk``. Paths between them are timed as synchronous paths and have no
synchronizer. The block balances its own trees, with ``aclk`` delayed to the
mean arrival of ``clk``, but it cannot balance the core's separate branches to
its two pins. You must therefore deliver every rising edge of ``aclk`` to its
pin within 30 ps of the coinciding ``clk`` edge at the ``clk`` pin, early or
late, at every corner (plan, section Clocks). The functional constraints add
these 30 ps to the uncertainty of each crossing, which gives 63 ps for setup
and 38 ps for hold. Other paths carry 33 ps for setup and 8 ps for hold,
except that the top's constraints give paths captured in a partition 60 ps
for setup and 29 ps for hold, for the derates and the clock edge that the
partitions' timing views leave out. All paths carry 5% derates. In scan
shift both clocks run at 10 ns (100 MHz).

``rst_n`` (``clk``) and ``aresetn`` (``aclk``) are active low and synchronous.
The block samples each at the rising edge of its own clock with no
synchronizer, so you must drive it from a register of that clock within its
port budget. The behaviour is given in the plan, section Resets. For
integration these points matter:

* A bundle, load beat or store beat handed over at the first edge that samples
  ``rst_n`` low is discarded, and all in-flight work is dropped, including
  stores not yet sent. Reset the front end and the TCM side with the block,
  or treat those transfers as lost.
* ``bnd_ready`` is 1 from the cycle after edge E+2, where edge E is the first
  edge that samples ``rst_n`` high again, unless CTRL.HOLD is 1. You need no
  wait of your own.
* The vector registers are not reset. A register with a write due after the
  reset edge is undefined until software writes it again.
* ``aresetn`` alone resets only the AXI4-Lite slave. It clears CTRL, and with
  it CTRL.HOLD, so a hold that software has set ends there.

Port budgets
~~~~~~~~~~~~

A budget is the delay outside the block, counted from the mean arrival of its
clock at the block's own registers, not at the clock pin. You must balance
the core's interface registers to that arrival. Minimum delays are 0, inputs
are driven by ``BUFx4_ASAP7_75t_R``, and outputs carry 10 fF. The budgets are
the same in both steppings.

=================================================  =========  =========
Ports                                              Budget     Clock
=================================================  =========  =========
``bnd_*`` inputs                                   500 ps     ``clk``
``bnd_ready``, ``tcm_ld_ready``, ``tcm_st_ready``  555 ps     ``clk``
``tcm_ld_*``, ``tcm_st_*`` data and valid          445 ps     ``clk``
``s_axil_*``                                       1,000 ps   ``aclk``
``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``  555.5 ps   ``clk``
``aresetn``                                        1,111 ps   ``aclk``
every port in ``shift``                            5,000 ps   10 ns
=================================================  =========  =========

Every output is driven from a register. ``tcm_st_ready`` goes from its pin,
unregistered, to the store FIFO pops of all four lanes.

Scan
----

Scan is full, with 39 chains in both steppings. Every chain holds at most 600
flops, including the spare flops, and keeps to one clock domain and one level.
``scan_en`` is 1 throughout scan shift and 0 in functional mode, and it also
drives the test enable of each clock gate.

===================  =================  ======  =========================
Bits                 Level              Chains  Clock
===================  =================  ======  =========================
``[2:0]``            top's own logic    3       two ``clk``, one ``aclk``
``[10:3]``           ``u_lane0``        8       ``clk``
``[18:11]``          ``u_lane1``        8       ``clk``
``[26:19]``          ``u_lane2``        8       ``clk``
``[34:27]``          ``u_lane3``        8       ``clk``
``[38:35]``          ``u_permute``      4       ``clk``
===================  =================  ======  =========================

Bit ``n`` of ``scan_in`` and ``scan_out`` are the two ends of one chain. The
library's scan flop has only an inverted output, so the shifted data is
inverted at every stage. The flow stitches the chains by placement after
global placement and logs each chain's domain and length in the level's
``3_3_place_gp.log``. B0 wires no spare flop, so its chains are A0's.

Requirements on the core
------------------------

===================  =========================================================================
Item                 Requirement
===================  =========================================================================
``clk``              1.111 ns at the ``clk`` pin in functional mode
``aclk``             ``clk`` divided by two, with coinciding rising edges that reach its pin
                     within 30 ps of ``clk``'s at every corner
scan shift           both clocks at 10 ns with ``scan_en`` at 1, and ``scan_en`` at 0 otherwise
resets               ``rst_n`` from a ``clk`` register, ``aresetn`` from an ``aclk`` register
port timing          the budgets above, from the mean clock arrival at the block's registers
drive and load       inputs no weaker than ``BUFx4_ASAP7_75t_R``, outputs at most 10 fF
load beats           in the order of the bundles that load
front end and TCM    reset with ``rst_n``, or a transfer at the reset edge treated as lost
keep-out             the sensor and monitor inside the 20 x 20 um area
power                bumps on a 40 um grid for each rail over the M9 straps
stepping             a record of the stepping, since the ID register is the same in both
===================  =========================================================================

Open items
----------

Every level of both steppings signs off (release 1.2, runs RL6 and RL7).
The README's table of targets gives the figures measured against each
target, and ``signoff/pending`` lists what is still open. These points
affect integration:

* The lane's port registers lie up to 30.2 ps from the mean clock arrival,
  against the plan's 30 ps. Its port budgets count from that mean, so the
  budget table holds at that register only within 30.2 ps. Flat timing of
  the top, which times every register at its own clock arrival, passes.
* Flat timing of the three levels passes hold at the fast corner with no
  margin (+0.000 ns at three decimals), and the lane's own hold slack is
  +0.4 ps, so the block keeps no hold margin beyond the constraints' own
  uncertainty (8 ps, and 38 ps on the ``clk``-``aclk`` crossings).
* The LEF covers the keep-out like the rest of the block, with obstructions on
  M1 to M9, so your placement and routing tools must be told that the sensor
  and monitor may sit there. The plan does not say how they reach their
  signals and supply through the block.
