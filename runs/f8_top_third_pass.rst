F8: top, third pass (detailed route reached, sign-off not run)
==============================================================

The top from synthesis at commit a68649d's RTL and flow (the load-grant fix
of run G1, 39 scan ports), on the final views of the permute unit (run F7)
and the lane's views of run F4 (the slew ECO of run F4s changed no clock
net; its views were written again later), with the grid of run T3, the
clock-pin buffers and the 29 ps hold uncertainty at the partitions' clock
pins of run H2, slew and capacitance margins of 20%, a fanout cap of 32, a
hold margin of 10 ps and the hold-delay cells. Run with ``make eco-vpu_top``
at 6 threads from a copy of the checkout, beside the lane's ECO and the
permute unit's sign-off.

.. code-block:: text

   Clocked u_lane0/clk from block_clock_19287_buffer, a copy of clkbuf_1_0_1_clk on clknet_1_0_0_clk
   ...
   Clocked u_permute/clk from block_clock_19291_buffer, a copy of clkbuf_1_0_1_clk on clknet_1_0_0_clk
   Clock balance: 17 buffers ahead of the aclk tree
   Corner slow: mean clock arrival 518.7 ps, worst setup -248.2 ps, worst hold -78.0 ps
   [INFO RSZ-0032] Inserted 435 hold buffers.
   Corner slow after repair: setup WNS -230.1 ps, TNS -1084.8 ps, hold WNS 0.0 ps, TNS 0.0 ps

The setup misses are the ``scan_en`` paths into the partitions, which the
flow leaves free so that the shift paths get hold repair and which sign-off
holds at 0 in the functional mode, as in run F6. The global route used at
most 6.4% of any layer (M7 1.1%), with no overflow; its repair added hold
buffers on the TCM load bus into the lanes, where the new uncertainty
applies, and ended with hold met at a 10 ps margin.

Detailed routing converged:

=========  ==========  ==========
Iteration  F6          F8
=========  ==========  ==========
0          3,346       3,274
1          588         471
2          296         304
3          1           13
4          0           3
5                      3
6                      0
=========  ==========  ==========

It took 70 minutes and 18.3 GB at its peak (F6: 61 minutes), the denser
M7 to M9 straps adding shapes for the router to check. The grid step
removed the same 44 M2 to M5 vias at the keep-out as before.

The flow's final report then showed two problems that the next top run
must fix before sign-off. Hold at both corners was -8.5 ps with the new
29 ps uncertainty at the partitions' pins, and slew reached 1,037 ps at the
lanes' issue inputs:

.. code-block:: text

   ECO: after, slow corner, setup WNS -193.1 ps, TNS -754.6 ps, hold WNS -8.5 ps
   ECO: after, fast corner, setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -8.4 ps
   ECO slew: u_lane3/iss_rd_en[3] at 1036.98 ps (slow), driven by place4953

Each issue control is one net from the top's logic to the same pin of all
four lanes, 520 um end to end (``net4952``: one BUFx5 at x = 267 um drives
``u_lane0`` to ``u_lane3`` at x = 24 to 530 um). ``repair_design`` found 65
slew misses at the global route and inserted buffers, yet these nets kept a
single driver. The slew ECO only resizes drivers (95 of them here, BUFx3 to
BUFx4f), which cannot mend a wire of that length; the next run needs the
controls split per lane pair at the source or buffered along the row.

Not reached in this session: the final report, the setup and slew ECOs,
the GDS, the top's views, ``make power-sources`` with the new bump model,
the sign-off run, flat timing and the project's own checks on the top. The
rows of run F6 in ``signoff/pending`` stand until they are run.
