H1: hold buffers by endpoint class
==================================

The routed databases of runs F4 (lane), F5 (permute unit) and F6 (top) were
read with ``flow/scripts/hold_breakdown.tcl``, which follows every buffer
named ``holdN`` forward to the pins that it serves and back to the start of
its chain, and sorts the buffers by endpoint class. One thread, no change to
the flow:

.. code-block:: text

   HOLD_ODB=build/vpu_lane/results/asap7/vpu_lane/base/6_eco.odb \
     openroad -no_init -exit -threads 1 flow/scripts/hold_breakdown.tcl

   Level vpu_lane: 4247 flops (64 spare), 8 SRAMs, 9033 hold buffers, 658.5 um2
   Scan-in hops under one clock root: 830 hops, 910 buffers
   Scan-in hops across clock roots: 2782 hops, 5581 buffers

The script takes 25 s for the lane and under 10 s for the other levels.
Note that the stage logs undercount the buffers. ``RSZ-0032`` reports only
the last pass of the repair (the lane's clock tree stage reports 4,599 and
its global route 383), while the lane database holds 9,033.

Breakdown
---------

Buffers and their area in um2. The classes are SRAM pins, scan-in hops (an
``SI`` pin fed from another flop's ``QN``), port inputs (a chain whose cone
starts at an input port of the level), register pairs (a ``D`` pin fed only
from registers or SRAM outputs) and other. A buffer that serves pins of
several classes counts once, in that order (671 such buffers in the lane, 2
in the permute unit, none in the top).

===========  =====  ==========  =============  =============  =========  =====  =============
Level        Flops  SRAM pins   Scan-in hops   Port inputs    Registers  Other  Total
===========  =====  ==========  =============  =============  =========  =====  =============
vpu_lane     4,247  788 / 57.4  6,491 / 473.2  1,654 / 120.6  100 / 7.3  0      9,033 / 658.5
vpu_permute  1,795  0           2,258 / 164.6  2,340 / 170.6  1 / 0.1    0      4,599 / 335.3
vpu_top      779    0           311 / 22.7     1,981 / 144.4  16 / 1.2   0      2,308 / 168.3
===========  =====  ==========  =============  =============  =========  =====  =============

The flop counts include the spare flops (64, 50 and 28). Hold buffers take
13% of the lane's cell area (5,014 um2 in run F4), 7.6% of the permute
unit's and 15% of the top's own. With four lanes the chip's VPU carries
43,039 hold buffers, 3,138 um2.

The port inputs split by port as follows (buffers, endpoints):

===========  ======================================  =======  =========
Level        Port and endpoint                       Buffers  Endpoints
===========  ======================================  =======  =========
vpu_lane     ``tcm_ld_data`` to flop ``D``           762      128
vpu_lane     ``perm_res`` to flop ``D``              582      128
vpu_lane     ``iss_*`` and ``ldw_*`` to flop ``D``   279      68
vpu_permute  ``perm_vs1`` to flop ``D``              1,353    1,016
vpu_permute  ``perm_vs2`` to flop ``D``              954      192
vpu_permute  ``scan_en`` to flop ``SE``              6        1,795
vpu_top      ``tcm_ld_data`` to the lanes' pins      1,610    384
vpu_top      ``s_axil_*`` to flop ``D``              228      64
vpu_top      ``scan_en`` to flop ``SE``              11       326
===========  ======================================  =======  =========

How much the margin buys
------------------------

Each endpoint's worst hold path was then timed at the fast corner with the
extracted parasitics, the level's SDC (8 ps uncertainty, 5% derates) and no
margin, and the delay of the hold buffers on that path was subtracted from
its slack. An endpoint whose slack stays positive met hold without any of
its hold buffers. This ignores the load that a removed buffer takes off its
driver, so the figures are estimates.

===========  =============================  ==================  ==========================
Level        Buffers only on paths that     Buffers on paths    Median shortfall of the
             meet without them              that fall short     short paths (scan, port)
===========  =============================  ==================  ==========================
vpu_lane     3,704 (41%)                    4,946               2.7 ps, 36.7 ps
vpu_permute  1,824 (40%)                    2,775               5.8 ps, 18.3 ps
vpu_top      541 (23%)                      1,738               6.6 ps, 39.1 ps
===========  =============================  ==================  ==========================

In the lane, 2,364 of the 3,612 scan-in hops and 686 of the 698 register
pairs meet hold at zero margin without their buffers, and 1,165 of the
remaining 1,248 hops fall short by less than 20 ps, one or two buffers at
about 12 ps each. Of the port inputs only 60 of 410 meet without buffers.

Causes
------

- Margin. ``HOLD_SLACK_MARGIN = 20`` in ``flow/common.mk`` comes on top of
  the specification's 8 ps hold uncertainty, which the constraints already
  carry, and the repair runs at the clock tree stage on estimated
  parasitics. Routing then added delay to the padded paths, so the routed
  slacks of the paths examined sit at 22 to 35 ps. A typical same-group hop,
  ``u_alu/result_q[46]`` to ``u_alu/result_q[49]/SI``, has 27.4 ps of slack
  with one 14.5 ps buffer, so it met hold by 12.9 ps without it. This is the
  largest single cause, about 40% of the partitions' buffers.
- Scan order across clock gates. The chains are stitched by location within
  a clock domain (``scan_stitch.tcl``), so most hops join flops under
  different clock gates. At the fast corner the lane's gated flops clock at
  about 152 ps and its ungated flops at about 197 ps. Hops across clock
  roots take 2.0 buffers each in the lane and 2.2 in the permute unit,
  against 1.1 for hops under one clock gate. The worst case,
  ``u_store_fifo/head_q[85]`` (gated, 151.9 ps) to
  ``u_load_buffer/data_q[81]/SI`` (ungated, 197.6 ps), takes five buffers
  (63 ps).
- Port inputs with a minimum input delay of 0. The input delay counts from
  a reference register near the mean arrival, on the early clock, while the
  capturing register is timed on the late clock. At the fast corner the
  lane's reference register clocks at 152.5 ps and its ``tcm_ld_data``
  registers at 196.7 ps, and the permute unit's are 133.7 ps and 171.1 to
  175.4 ps. With 8 ps uncertainty, 20 ps margin and about 6 ps library hold
  time on top of that skew, the examples take five to seven buffers (62 to
  82 ps) a bit.
- The TCM load bus is padded twice. ``tcm_ld_data`` crosses the top
  unregistered, and each level pads it against its own minimum input delay
  of 0: 762 buffers in each lane and 1,610 in the top, about 4,660 on the
  512 wires. At the top the lane model's hold time on ``tcm_ld_data[58]`` is
  101.3 ps after the lane's clock pin (226.7 ps), while the top's reference
  register clocks at 273.0 ps. That bit carries eight buffers (91 ps) in the
  top, where 63.5 ps would meet hold at zero margin.
- SRAM pins. The ``fakeregfile_64x64`` model has a 50 ps hold time on every
  input, and its write clock reaches the macro through its own buffer
  (205.9 ps at ``wclk`` against 153.4 ps at the launching register). Of the
  788 buffers, 779 sit on ``wdata_in``, and 334 of the 499 pins meet hold
  without them.

The ``scan_en`` tree costs little: 6 buffers at the permute unit's input
serve all 1,795 ``SE`` pins.

Next steps
----------

===================================================  ================================
Change                                               Buffers it addresses (lane)
===================================================  ================================
Margin of 5 to 10 ps, or hold repair after global    about 3,700
route instead of at the clock tree stage
Chains ordered by clock gate within each slice       most of the 5,581 on hops across
                                                     clock roots
Positive minimum input delay on the TCM and          1,344, and 1,610 in the top
permute ports, or port registers on the reference
register's clock branch
===================================================  ================================

A minimum input delay other than 0 changes the port budgets of the
specification and needs its review first. None of these changes was run.

Not checked
-----------

Only the functional mode at the fast corner was timed. The class of a buffer
that serves several classes follows the fixed order above. The estimate of
what the margin buys comes from the routed slacks with the buffers' delay
subtracted, not from a repair run with a smaller margin.

After run F7
------------

The permute unit was laid out again with a hold margin of 10 ps and the
hold-delay cells free (run F7). The same script on its final database:

.. code-block:: text

   Level vpu_permute: 1795 flops (50 spare), 0 SRAMs, 1460 hold buffers, 136.8 um2
   scan            422       40.6        421
   port           1036       96.1       3018

=============  =============  =============  =============
Run            Scan-in hops   Port inputs    Total
=============  =============  =============  =============
F5             2,258 / 164.6  2,340 / 170.6  4,599 / 335.3
F7             422 / 40.6     1,036 / 96.1   1,460 / 136.8
=============  =============  =============  =============

Scan-in hops across clock roots still take 250 of the 422 scan buffers; the
chain order across clock-gating groups was not changed. The lane keeps its
layout of run F4 and its 9,033 hold buffers.
