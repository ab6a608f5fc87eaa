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

Deliverables
------------

Two steppings are delivered. A0 is the stepping being built now. B0 is a
metal-only respin of A0 and is delivered later with the same set of views.

Views
~~~~~

``make signoff`` builds every level from a clean checkout to GDS and runs
sign-off at each level. The single targets below build one level. Make writes
the files of a level to ``build/LEVEL/results/asap7/LEVEL/base/``.

==================  ================================  ====================  ================
View                File                              Target                Levels
==================  ================================  ====================  ================
GDS                 ``6_eco.gds``                     ``eco-LEVEL``         all three
netlist             ``6_eco.v``                       ``eco-LEVEL``         all three
SPEF                ``6_eco.spef``                    ``eco-LEVEL``         all three
DEF                 ``6_eco.def``                     ``eco-LEVEL``         all three
LEF abstract        ``LEVEL.lef``                     ``abstract-LEVEL``    all three
Liberty             ``LEVEL_slow.lib``,               ``abstract-LEVEL``    all three
                    ``LEVEL_fast.lib``,
                    ``LEVEL_typ.lib``
bump feed points    ``signoff/vpu_top.power.toml``    ``power-sources``     top only
==================  ================================  ====================  ================

The LEF and Liberty views come from each level's routed database and
extracted parasitics, one corner a session. The partitions' views stand in for
them at the top, and the top's views are the ones you integrate. The top's GDS
contains the partitions' GDS. Its netlist instantiates ``vpu_lane`` and
``vpu_permute``, whose own netlists and SPEF are in their levels' folders. Each
SPEF is extracted with the kit's extraction rules.

The constraints are kept by level and mode in ``constraints/`` and are not
written by make. The functional mode reads ``func_mode.sdc``, which holds
``scan_en`` at 0, and then ``LEVEL.func.sdc``. Scan shift reads
``LEVEL.shift.sdc``. Use these in place of the flow's ``6_final.sdc``, which is
a copy of the functional file alone.

Sign-off times every level at the slow corner (SS, 0.63 V, 100 C) and the fast
corner (FF, 0.77 V, 0 C). The typical corner (TT, 0.70 V, 25 C) serves only
the partitions' typical views.

B0 stepping
~~~~~~~~~~~

B0 reuses A0's base masks. Its changes use spare cells that A0 already
contains, and no cell is added, moved or resized, so the outline, pins and
cell placement stay as in A0. Nothing in M1 or below changes, and you receive
the full set of views again. B0 carries two changes, each within 30 spare
gates:

==================================  ============  ==========================================
Change                              Level         Waits on
==================================  ============  ==========================================
two sources naming one register     top, issue    the compiler team's validation
are no bank conflict                path
NARROW rounds half to even, not     lane, all     the customer's approval
half up                             four copies
==================================  ============  ==========================================

Software sees both changes. In A0 a bundle whose two sources name one register
takes two read cycles and counts one cycle in BANK_STALLS, and in B0 it takes
one (interface, section Requests that meet). NARROW rounds half up in A0 and
an exact half to even in B0 (plan, section Operations). B0's RTL is A0's with
the patches in ``eco/`` applied, which ``make rtl-b0`` writes to
``build/b0/rtl``.

Physical data
-------------

The top is 555.61 x 280.80 um (plan, section Floorplan). The outline is derived
from synthesis and is fixed at RTL freeze (commit bdb7f8a). Every signal pin is on M5, on the
north and south edges. The east and west edges have no pins.

=======  ===============================================================
Edge     Ports
=======  ===============================================================
north    ``clk``, ``aclk``, ``rst_n``, ``aresetn``, ``bnd_*``,
         ``s_axil_*``, ``scan_en``, ``scan_in``, ``scan_out``
south    ``tcm_ld_*``, ``tcm_st_*``
=======  ===============================================================

On the south edge each lane's 128-bit slice of both TCM buses lies under that
lane, in lane order from west to east, so bits 127 to 0 are at the west end.
Load and store bits of one index sit side by side. Lanes 2 and 3 are mirrored,
so within their slices the bit index falls from west to east, while in lanes 0
and 1 it rises. ``tcm_ld_valid``, ``tcm_ld_ready``, ``tcm_st_valid`` and
``tcm_st_ready`` lie within 2 um of the centre of the south edge. On the north
edge a port that reaches only the partitions lies above their pins, and the
others lie above the top's own logic over the permute unit. You find the exact
positions in the top's DEF.

The top routes signals up to M7 and the partitions up to M6. M8 and M9 carry
power only.

Keep-out
~~~~~~~~

A keep-out of 20 x 20 um with a 2 um halo holds the chip's thermal sensor and
process monitor, which the core's floorplan places there. The 24 x 24 um box is
centred at 35% of the top's width and 75% of its height, in the north half. It
holds no row, cell, tap or M1 to M4 shape of the block, while the block's M5
and higher layers can cross it. For the current outline the box runs from
(164.1, 179.2) to (188.1, 203.2) um, and the flow reports it under
``keepouts`` in ``build/vpu_top/placed.json``.

Power
~~~~~

The block has one supply pair, ``VDD`` and ``VSS``. Its power pins are the M9
straps of its mesh, 1.6 um wide, running north to south, each rail's straps
40 um apart. The design assumes a bump pitch of 40 um per rail on M9, and the
drop analysis feeds each rail at points 40 um apart along its straps.
``make power-sources`` writes these points from the top's final grid.

Static IR drop adds along the path from the bumps to a cell, so the budget of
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
these 30 ps to the uncertainty of every crossing, which gives 63 ps for setup
and 38 ps for hold. Other paths carry 33 ps for setup and 8 ps for hold, and
every path 5% derates. In scan shift both clocks run at 10 ns (100 MHz).

``rst_n`` (``clk``) and ``aresetn`` (``aclk``) are active low and synchronous.
The block samples each at the rising edge of its own clock with no
synchronizer, so you must drive it from a register of that clock within its
port budget. The behaviour is given in the plan, section Resets. For
integration these points matter:

* A bundle, load beat or store beat handed over at the first edge that samples
  ``rst_n`` low is discarded, and all in-flight work is dropped, including
  stores not yet sent. Reset the front end and the TCM side with the block,
  or treat those transfers as lost.
* The readies can rise from the cycle after edge E+2, where edge E is the
  first edge that samples ``rst_n`` high again. You need no wait of your own.
* The vector registers are not reset. A register with a write due after the
  reset edge is undefined until software writes it again.
* ``aresetn`` alone resets only the AXI4-Lite slave. It clears CTRL, and with
  it CTRL.HOLD, so a hold that software has set ends there.

Port budgets
~~~~~~~~~~~~

A budget is the delay outside the block, counted from the mean arrival of its
clock at the block's own registers, not at the clock pin. You must balance the
core's interface registers to that arrival. Minimum delays are 0, inputs are
driven by ``BUFx4_ASAP7_75t_R``, and outputs carry 10 fF.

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

Scan is full. Every chain holds at most 600 flops, including the spare flops,
and keeps to one clock domain and one level. The flow stops with an error if a
level's flops do not fit its scan ports at that length. ``scan_en`` is 1
throughout scan shift and 0 in functional mode, and it also drives the test
enable of every clock gate.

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
``3_3_place_gp.log``.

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
power                each rail fed on its M9 straps at points at most 40 um apart
===================  =========================================================================

Open items
----------

The design is not signed off yet. The README's table of targets gives the
figures measured so far against each target, and the pending list of the
sign-off configuration (``signoff/pending``) gives the misses that sign-off
runs have shown.
These points affect integration:

* The register-file SRAM is the kit's placeholder ``fakeregfile_64x64``. It
  has a typical timing view only, which the constraints derate by 10% for the
  slow and fast corners, so every timing figure that includes it is an
  estimate. It has no layout, and the GDS holds an empty cell in each of its
  32 places.
* The constraints take the mean clock arrival from the procedure
  ``at_mean_arrival``, which they source from the installed sign-off command.
  Your timing setup needs that procedure or the arrival figures it gives.
* B0's layout is not built yet. Its RTL leaves the ID register as in A0
  (0x4C560100), so software cannot tell the steppings apart by it.
* The plan does not say how the thermal sensor and process monitor in the
  keep-out reach their signals and supply through the block.
