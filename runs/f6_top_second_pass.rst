F6: top, second pass to GDS
===========================

The top's second pass at commit bc56d7f, with the power grid's 1.08 um halo
around the partitions (run T2). It was placed on the lane's views from its
routed and repaired database (run F4) and the permute unit's views from its
global route (``ABSTRACT_STAGE=5_1_grt``, parasitics estimated from the
global route), because the permute unit's detailed route was still running
(run F5). Run with ``make place-vpu_top`` and ``make orfs-vpu_top
TARGET="do-cts do-route"`` at 6 threads.

.. code-block:: text

   Partition u_lane0 at 2.160 8.640 R0
   Partition u_lane1 at 123.120 8.640 R0
   Partition u_permute at 244.080 8.640 R0
   Partition u_lane2 at 321.570 8.640 MY
   Partition u_lane3 at 442.530 8.640 MY
   Keep-out 182.462 198.600 206.462 222.600
   Spares: 28 groups on a 12.5 x 12.9 um grid over 50.0 x 90.2 um
   Spares: 476 cells, 53.1 um2, 4.43% of 1198.4 um2 of placed cells
   Scan: 779 flops in 3 chains
   Clock balance: aclk mean 513.7 ps, clk mean 517.2 ps
   Clock balance: 17 buffers ahead of the aclk tree
   Corner slow after repair: setup WNS -227.6 ps, TNS -1383.3 ps, hold WNS 0.0 ps, TNS 0.0 ps
   Corner fast after repair: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -14.2 ps, TNS -14.2 ps

Global routing used 3.5% of M2 to M7, with no overflow. Detailed routing
converged in five iterations and 61 minutes:

=========  ==========  ==========
Iteration  F3          F6
=========  ==========  ==========
0          3,813       3,346
1          621         588
2          438         296
3          123         1
4          115         0
5 to 12    down to 86
=========  ==========  ==========

No violation was left at a partition edge, so the halo removed F3's fault.

After extraction the flow's final report gives a worst setup slack of
-182.3 ps, all on ``scan_en``, which the flow times as a functional input so
that shift paths get hold repair and which sign-off holds at 0 in the
functional mode, and hold slacks of -5.8 ps (slow) and -8.3 ps (fast). The
setup ECO swapped 58 cells on the ``scan_en`` paths and could not reach them.

Sign-off
--------

The layout was finished with the permute unit's routed views and GDS of run
F5 and the lane's of run F4, streamed with both partitions' GDS, and
``signoff run signoff/vpu_top.toml`` was run on it with the power sources
written from this grid (``make power-sources``, 84 feed points a rail):

.. code-block:: text

   fail unread_input: 10 unread inputs not listed under [[allow]] what = "unread_input": s_axil_araddr[0], ...
   fail slew/func/SS: 23 pins over; worst u_issue/_1035_/Y 0.4173 ns (at most 0.32), place4681/Y 0.3907 ns (at most 0.32)
   fail hold/func/FF: -0.002284 ns (at least 0), scan_in[1] to u_issue/iss_rd_reg[5]$_DFFE_PP_/SI; 1 of 3585 endpoints miss
   fail synth/test=loadstore: fails from seed1, seed2, seed3, ones: BENCH FAIL: 24 errors
   fail drop/VDD: 7.7904 % (at most 2), 54.5 mV at clkbuf_1_0_1_clk (196.83, 152.01)

- ``unread_input``: address bits 1 and 0 and AxPROT, which the interface
  ignores. They are now listed under ``[[allow]]``; the run was not repeated.
- IR drop: the worst cell sits in the first row above the partitions. The
  grid's 1.08 um halo (run T2) removed the straps' via stacks within 1.08 um
  of every partition, and the row's rails at y = 152.0 um run above the whole
  partition row, so they are fed only from their ends; the next rail up has
  its vias. The halo is needed on the partitions' east and west edges, where
  the pins are, and not on their north edges. This takes a new top layout.
- ``gatesim``: four tests fail on both the synthesized and the final top
  netlist (with the partitions simulated as their RTL), every seed, while the
  same tests pass on the RTL and ``equiv`` proves the netlists equal to it.
  The cause was not found in this pass.
- Slew on 23 top pins and one scan-input hold miss of 2.3 ps are left to the
  ECO stage.

The run ended after 62 minutes, most of them in the DRC windows:

.. code-block:: text

   SIGNOFF FAIL vpu_top (not signed off): 21 passed; failed: mutants, gatesim, structure, ir, drc, slack, electrical, levels, record
   fail rule/M4.S.2: 4 of 'Min. horizontal spacing between M4 : 40nm' at (256.02, 145.79) in vpu_top, ...
   fail vpu_permute: no run of its own has judged this GDS; see 'signoff help levels'
   error run: the bench did not start: prlimit: failed to execute .../mutants/bench0/test=random,seed=1.sh: Text file busy

- DRC: 10 markers, every one inside the permute unit (x 244 to 310 um),
  whose own route was stopped with faults (run F5).
- ``levels`` fails because neither partition is signed off, and ``record``
  because no top figures are recorded yet.
- ``mutants`` did not run: the command could not start one of its bench
  scripts (``Text file busy``). The same step passes in CI, and run alone on
  this layout (``signoff run signoff/vpu_top.toml --only mutants``) it
  passed, 2 of 2 items.

==============================  ==================
Figure                          F6 (sign-off)
==============================  ==================
setup slack, SS func            +21.9 ps
hold slack, FF func             -2.3 ps (1 endpoint)
clock latency / skew            500 ps / 33.5 ps
port-register skew              21.1 ps
router violations, DRC          0, 10 (in u_permute)
LVS, routing                    pass, pass
static IR drop                  7.79% (VDD)
power                           242.3 mW
own cells, cell area            9,580, 1,123 um2
utilization                     48.0%
SLVT                            1.3%
spares                          4.40%
==============================  ==================

Functional setup passes at every corner (``scan_en`` held at 0), as do
crossings, clocks, power, LVS, routing, the bench, coverage and equivalence.
The project's own target check passes every item but IR drop (aspect,
channels of 11.6 um, keep-out, pins, SLVT, chains, spares).
