H2: top hold, sign-off against flat timing
==========================================

Run F6's sign-off of the top found one hold miss at the fast corner, -2.3 ps
from ``scan_in[1]`` to the ``SI`` pin of ``iss_rd_reg[5]``. Flat timing of
the same layouts found a different one, -8.9 ps from ``u_axil.w_data_q[29]``
to ``scan_out[0]``, which the top's sign-off passes with +34.6 ps. Both
figures were repeated on the F6 top (``6_eco``), the F4 lane (kept in
``build/keep/lane_f4``) and the F5 permute unit (``build/keep/permute_f5``),
in the functional mode, one corner a session and at most two threads. The
session scripts lie in ``build/h_flat``, outside the repository.

.. code-block:: text

   make -C $FLOW_HOME DESIGN_CONFIG=flow/vpu_lane/config.mk WORK_HOME=build/h_flat/lane_view \
     run RUN_SCRIPT=flow/scripts/write_abstract.tcl ABSTRACT_CORNER=fast ABSTRACT_STAGE=6_eco
   Abstract of vpu_lane from 6_eco at the fast corner: .../vpu_lane_fast.lib
   (sha256 2153dc18c540..., the file that F6's sign-off read; the slow view matches too)

   openroad -threads 1 build/h_flat/top/top_alone.tcl     # final.odb, FF.spef, the views, as sign-off reads them
   worst setup 0.2146 hold -0.0023 (ns)

   FLAT_MODE=func FLAT_CORNER=fast FLAT_STAGE=final FLAT_BUILD=build/h_flat/inputs \
     sta -no_splash -exit scripts/flat_timing.tcl
   FLAT func fast (FF): setup_slack_ns 0.180 hold_slack_ns -0.009 crossing_setup_slack_ns 0.213 crossing_hold_slack_ns 0.016
   FLAT FAIL: func fast has negative slack

Apart from the file names that it reads, the flat log equals F6's
``build/flat/func_fast.log`` line for line.

The reference of the port budgets
---------------------------------

Every port delay counts from the register that ``at_mean_arrival`` picks in
``/opt/signoff/sdc.tcl``, the one nearest the mean clock arrival of the
clock's registers (each taken midway between its early and late arrival).
The procedure leaves out instances whose master is a block in the loaded
OpenDB. Sign-off reads the top in openroad, where the partitions are blocks,
so its mean holds the top's own 645 ``clk`` registers only. Flat timing runs
in sta, which has no OpenDB, so every register of every partition counts,
and so do the 32 SRAM clock pins.

==============================  ========  ========  ========
Registers on ``clk``            Count     FF (ps)   SS (ps)
==============================  ========  ========  ========
top's own                       645       295.85    480.79
``u_lane0``                     4,255     386.12    553.33
``u_lane1``                     4,255     328.26    487.81
``u_lane2``                     4,255     303.37    457.21
``u_lane3``                     4,255     379.09    543.26
``u_permute``                   1,795     320.29    474.89
all (flat)                      19,460    344.77    506.15
==============================  ========  ========  ========

The lane counts include their eight SRAMs. At the fast corner the two means
lie 48.9 ps apart. Sign-off's reference is
``u_counters/write_stalls[15]$_SDFF_PP0_/CLK`` (early 276.26 ps, late
315.47 ps) and flat timing's is ``u_lane1/u_load_buffer/data_q[109]$_DFF_P_/CLK``
(early 319.80 ps, late 369.70 ps). A minimum port delay counts from the
early arrival, so every ``clk`` input gains 43.54 ps of hold in flat timing
and every ``clk`` output loses as much. At the slow corner the gap is 19.7 ps
on the early arrival, and flat timing's reference there is an SRAM read clock
(``u_lane1/u_regfile/banks[0].u_sram_high/u_sram/rclk``), which sign-off never
picks. All 134 ``aclk`` registers sit in the top, so both runs agree on
``aclk`` (295.16 ps at FF, reference ``u_axil.aw_word_q[3]$_DFFE_PP_/CLK``).

The table compares the two misses at the fast corner. Path A runs from
``u_axil.w_data_q[29]`` to ``scan_out[0]`` and is captured at the reference
register. Path B runs from ``scan_in[1]`` to ``iss_rd_reg[5]`` and is
launched from it.

==========================  ==========  ==========  ==========  ==========
Item (ps)                   A sign-off  A flat      B sign-off  B flat
==========================  ==========  ==========  ==========  ==========
launch clock arrival        278.79      278.79      276.26      319.80
data delay                  70.08       70.08       50.54       50.55
data arrival                348.86      348.86      326.80      370.36
capture clock arrival       276.26      319.80      315.40      315.38
uncertainty                 38.0        38.0        8.0         8.0
library hold time           0           0           5.70        5.72
required                    314.26      357.80      329.10      329.09
slack                       +34.61      -8.94       -2.28       +41.26
==========================  ==========  ==========  ==========  ==========

Cells, wires and clock arrivals are the same in both runs. The whole
difference is the reference, 43.54 ps. To confirm it, flat timing was run
again with the mean taken over the top's own registers (the change proposed
below). It then picked ``write_stalls[15]`` and gave -2.28 ps and +34.61 ps on
these paths, +5.49 ps on ``scan_in[0]`` and +7.10 ps on
``u_counters/mac_ops[26]``, each equal to sign-off's to 0.01 ps. At the slow
corner it gave sign-off's +22.51 ps. The disagreement is therefore a
difference in the definition of the reference, not in the timing of the
layout.

What the partitions' views hide
-------------------------------

With the reference aligned, flat timing fails at the fast corner with
-25.8 ps, from ``scan_in[27]`` into ``u_lane3``. 306 endpoints on paths
from top inputs into lanes 0, 1 and 3 miss hold (128 ``tcm_ld_data`` bits
each into lanes 0 and 3, 31 into lane 1, 17 ``scan_in`` chains and 2
``tcm_st_ready`` clock gate enables), and the top's sign-off passes each of
them. The later reference of the present flat timing had hidden them.

=============  ========================  ==============  ===============  ===========
Lane           Clock pin slew, FF (ps)   Paths compared  View optimism    Worst flat
                                                         (ps)             slack (ps)
=============  ========================  ==============  ===============  ===========
``u_lane0``    306                       137             24.4 to 34.3     -24.6
``u_lane3``    296                       137             23.5 to 33.9     -25.8
``u_lane1``    147                       136             16.6 to 28.2     -3.3
``u_lane2``    86                        136             14.0 to 23.6     +8.2
=============  ========================  ==============  ===============  ===========

The optimism is sign-off's slack less flat timing's on the same path,
matched by the input port. One path into ``u_permute``,
from the top's ``perm_valid`` register, shows 23.6 ps. Out of a partition
the view errs the other way. ``u_lane0/perm_vs1[0]`` into ``u_permute`` holds +351.4 ps in
sign-off and +379.6 ps flat.

``flow/scripts/write_abstract.tcl`` drops ``set_driving_cell`` while it reads
the constraints, and ``write_timing_model`` writes scalar check arcs. The
lane was timed alone on its F4 database to see what the arcs hold. The hold
constraint of ``tcm_ld_data[0]`` (falling data, to
``u_load_buffer/data_q[0]``) at the fast corner:

===============================================================  ==========
Lane alone, clock port as shown                                  Hold (ps)
===============================================================  ==========
ideal edge, no derate, no uncertainty                            97.11
view ``vpu_lane_fast.lib``                                       97.11
ideal edge, 5% derates                                           109.94
ideal edge, 5% derates, 8 ps uncertainty                         117.94
as above, 86 ps clock slew (``u_lane2``)                         129.58
as above, 147 ps clock slew (``u_lane1``)                        134.03
as above, 306 ps clock slew (``u_lane0``)                        140.28
as above, clock port driven by ``BUFx4_ASAP7_75t_R``             131.28
===============================================================  ==========

The view's arcs equal the lane's timing with derates and uncertainty
removed, to 0.01 ps on every pin checked (``iss_op_valid`` 95.58 ps,
``perm_res[0]`` 98.25 and 106.13 ps). The top applies its own 8 ps, which is
correct, but the 5% derates on the lane's own clock tree and data path are
lost (9.5 to 12.8 ps on these pins). The views also assume an ideal clock
edge, while the top feeds each partition clock pin from a level-one buffer
over a long wire (``clkbuf_1_0_1_clk`` to ``u_lane0/clk`` is 83 fF with
102 ps of wire delay), which adds 11.6 to 22.3 ps. The two terms give 24.5
and 35.2 ps for lanes 2 and 0, against the 21.5 and 32.0 ps measured on
``tcm_ld_data[0]``. Keeping the driving cell would add its own delay
(13.3 ps here) to every arc, including the clock to output arcs, so dropping
it was right. At the slow corner no path into a partition comes within
40 ps of a miss.

Other findings
--------------

- Inside the lanes, flat timing sees ``u_lane0/clkbuf_0_clk/A`` at 341.7 ps
  of slew and ``u_lane3/clkbuf_0_clk/A`` at 332.0 ps, over the library's
  320 ps limit. Neither run checks it. Sign-off's clock slew check covers the
  top's registers (at most 44.1 ps at the typical corner) and not the
  partitions' clock pins, which see 87 to 304 ps there.
- Lane paths lose up to 16.2 ps in lane 0, 15.4 in lane 3, 8.0 in lane 1
  and 4.4 in lane 2 against the lane's own sign-off. The largest losses are
  on paths whose clocks split at the lane's clock pin, between the root that
  feeds the clock gates (``clkbuf_0_clk``) and the one that feeds the
  ungated registers (``delaybuf_0_clk``). The worst is
  ``u_regfile/banks[2].u_sram_high/u_sram/wdata_in[15]``, 17.0 ps alone and
  0.9 ps in lane 0. These rest on the SRAM's typical-only model and are
  estimates. Most paths agree (median change 0).
- Scan chain 0 runs through ``u_axil``, on ``aclk``, but ``scan_in[0]`` and
  ``scan_out[0]`` are constrained against ``clk``, so they carry the 30 ps
  pin skew between the clocks. Against ``aclk`` the ``scan_out[0]`` path
  would hold +63.8 ps in both runs, since the ``aclk`` mean is the same in
  both.
- No corner was mixed. The views were written with one corner loaded, and
  both runs read the fast libraries only.
- The 9,753 unannotated drivers in flat timing are unused spare outputs, the
  tree's ``clkload`` cells and the ten unread AXI4-Lite inputs, none on a
  timed path. Sign-off also turns on gated clock and recovery checks, which
  flat timing leaves off, and neither applies to these paths.
- The ``aclk`` tree was balanced to ``clk`` at the slow corner on placement
  estimates. Routed, its mean is 19.0 ps after ``clk``'s at the slow corner
  and 0.7 ps before it at the fast corner. The crossings carry 38 ps of hold
  uncertainty. The closest, ``u_counters/mac_ops[26]`` to
  ``u_axil.rdata_q[26]``, holds +7.1 ps at the fast corner in both runs.

Margins
-------

For flat timing to pass with the reference aligned to sign-off, each block
must keep the following hold slack at the fast corner in its own sign-off.

===============================================  ===========  ===========
Paths                                            Needed (ps)  F6, F4 (ps)
===============================================  ===========  ===========
top, inputs into ``u_lane0`` and ``u_lane3``     35           3.2
top, inputs into ``u_lane1``                     29           19.0
top, inputs into ``u_lane2``                     24           30.5
top, into ``u_permute`` (one path)               24           56.7
top, its own paths and ports                     0            -2.3
lane, paths between its two clock roots          17           17.0
===============================================  ===========  ===========

The last column is the worst such slack in F6's and F4's sign-off. One lane
view serves all four instances, so the lane's figure is lane 0's loss.

With flat timing as it stands, the top's ``clk`` outputs driven from its own
registers instead need 43.5 ps at FF and 19.7 ps at SS, which only
``scan_out[0]`` (34.6 ps) lacks.

Proposed changes
----------------

None of these was applied.

1. Flat timing should take its reference as sign-off does, because sign-off
   judges the port budgets and the handed-off constraints carry its
   reference register. It is not a one-line change. ``sdc.tcl`` takes its
   registers from ``sta::all_registers`` and skips only OpenDB blocks, and
   the SDC sources it again on every read, so a procedure replaced inside it
   does not last. The smallest change found wraps ``sta::all_registers``
   around the ``read_sdc`` loop of ``scripts/flat_timing.tcl``. It was run as
   a copy and gave the figures above.

   .. code-block:: tcl

      rename ::sta::all_registers ::sta::all_registers_flat
      proc ::sta::all_registers { args } {
        lmap found [all_registers_flat {*}$args] { if { [dict exists $::partitions [lindex [split [get_full_name $found] /] 0]] } continue; set found }
      }
      foreach file $sdc_files {
        puts "Reading $file"
        read_sdc $file
      }
      rename ::sta::all_registers {}
      rename ::sta::all_registers_flat ::sta::all_registers

   Flat timing then fails at -25.8 ps until the next two changes land.

2. The top's tree should end at each partition clock pin with a leaf buffer
   beside it, as ``finish_clock_tree.tcl`` already does for SRAMs, so that
   the pins see a register's slew (under 60 ps). That removes most of the
   11.6 to 22.3 ps, the 341 ps slew inside lane 0 and the loss between lane
   clock roots. Counting the partitions' registers in the constraints'
   reference instead (through the views' clock tree path delays) would move
   the top's budgets away from the mean that sign-off judges them by.

3. ``write_abstract.tcl`` keeps dropping the driving cell. It can give the
   clock port the largest slew that the top delivers
   (``set_input_transition`` on ``clk``), since one view serves four
   instances. That matters only until change 2.
   ``write_timing_model`` has no way to keep the derates, so the lost 5%
   (about 13 ps at FF) must be held as hold margin. The top's repair should
   keep 35 ps on partition pins as the layout stands, or about 21 ps after
   change 2 (13 ps of derate and about 8 ps of a 60 ps slew). A top margin
   of 10 ps, as ``flow/vpu_top/config.mk`` now sets, would widen the gap.

4. ``scan_in[0]`` and ``scan_out[0]`` could be constrained against ``aclk``,
   the clock of their chain. This changes the port budgets and needs review
   first.

Not checked
-----------

The shift mode was not run again. F6's logs show the same pattern there
(sign-off -2.3 ps on ``scan_in[1]``, flat timing +1 ps). The typical corner, setup beyond
the worst slacks, and the permute unit's inside against its own sign-off were
not compared. The view optimism was matched only where the top's sign-off
and flat timing report the same input port. Changes 2 to 4 were not tried,
so their figures are estimates from the lane-alone table.

What followed
-------------

Changes 1 to 3 are now in the repository, for the next top layout:
``scripts/flat_timing.tcl`` hides the partitions' registers from the
reference while the constraints are read; ``flow/scripts/finish_clock_tree.tcl``
gives each partition clock pin a copy of its driver beside it (tried on F6's
clock-tree database: the five pins got copies of their BUFx24 drivers); and
the top's constraints give paths captured in a partition 29 ps of hold
uncertainty (8 ps and 21 ps for the lost derate and clock slew), which the
flow's repair and the top's sign-off both see. In a session on F6's netlist
and views, a hold path into ``u_lane0/tcm_ld_data[5]`` showed the 29 ps and
lost 21 ps of slack, as set. Change 4 was not made.
