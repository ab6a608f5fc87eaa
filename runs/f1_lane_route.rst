F1: lane, scan to GDS and full sign-off
=======================================

The first pass of the lane through the whole flow: ``make orfs-vpu_lane
TARGET=finish`` from the floorplan of the synthesized netlist of run S1, at 6
threads, side by side with the permute unit and the top (load about 17 on 15
cores), at commit cb174eb. The flops became ``SDFH`` scan flops after the
floorplan; after global placement the spares and the chains went in:

.. code-block:: text

   Spares: 45 groups on a 14.3 x 13.7 um grid over 71.3 x 123.1 um
   Spares: 1391 cells, 141.2 um2, 3.63% of 3888.7 um2 of placed cells
   Scan: chain 0, clk domain, 529 flops, scan_in[0] to scan_out[0]
   ...
   Scan: 4228 flops in 8 chains

The clock tree stage (run C1's scripts) repaired setup to 0 and hold at both
corners, with 5,174 hold buffers, most of them at the SRAM inputs and on the
scan inputs. Global routing had no overflow (31% of the M2 to M6 resources);
its repair added 352 hold buffers and cleared 73 setup endpoints. Detailed
routing took eight iterations and 2 h 40 min under that load
(13 CPU-hours):

=========  ==========
Iteration  Violations
=========  ==========
0          13,582
1          2,556
2          2,044
3          80
4 to 6     12, 7, 7
7          0
=========  ==========

Sign-off
--------

``signoff run signoff/vpu_lane.toml`` on the routed database and GDS:

.. code-block:: text

   SIGNOFF FAIL vpu_lane (not signed off): 23 passed; failed: gatesim,
   structure, slack, electrical, record
   fail setup/func/SS: -0.013448 ns (at least 0), u_bypass/operands[1].source_q[2]$_DFF_P_/QN
     to u_alu/result_q[5]$_DFF_P_/D; 15 of 9043 endpoints miss, by 0.09525 ns in all
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[6]
   fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": iss_imm[7]
   fail synth/test=workload: fails from ones: ... read of address 63 written at the same edge

==============================  =======================================
Figure                          F1
==============================  =======================================
setup slack, SS func            -13.4 ps (15 endpoints, TNS -95 ps)
hold slack, FF func             +13.8 ps
clock latency / skew            272 ps / 40.3 ps
port-register skew              26.9 ps (at most 30)
router violations, DRC, LVS     0, pass, pass
static IR drop                  0.48% (share 1.0%)
power                           59.5 mW (52 mW of it in the SRAMs' views)
cells, cell area                39,707 placed, 5,053 um2
utilization                     61.5% (cells and SRAMs over the core)
SLVT                            0.3%
spares                          2.56% of the final cell area
==============================  =======================================

Causes and fixes:

- ``gatesim`` failed only when every flop starts at one: at the first edge,
  before the reset reaches the lane, the SRAM enables are all one and the
  project's SRAM model stopped on its same-edge check. The model now arms that
  check at the first edge with both ports idle; the check still covers every
  edge after the lane's reset (design review R10).
- ``structure``: bit 7 of the immediate is reserved, and the lane's port
  carries the whole byte. It is listed under ``[[allow]]`` with that reason.
- ``electrical``: the stitcher connected the last flop's ``QN`` straight to
  ``scan_out[6]``, a net that also feeds logic. The stitcher now puts a buffer
  before each ``scan_out``; this takes a new layout.
- ``slack``: 15 endpoints missed by up to 13.4 ps on the bypass-to-ALU path
  after extraction. ``make eco-vpu_lane`` (``flow/scripts/eco_setup.tcl``)
  then swapped 142 cells on the failing paths to their SLVT flavour, in two
  rounds, with the routing untouched, and wrote the layout as ``6_eco``:

  .. code-block:: text

     ECO: before, slow corner, setup WNS -13.4 ps, TNS -95.3 ps, hold WNS 0.0 ps
     ECO: round 1, 135 cells swapped, setup WNS -2.0 ps
     ECO: round 2, 7 cells swapped, setup WNS 0.0 ps
     ECO: after, fast corner, setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 0.0 ps

  Sign-off's slack check passes on the result (run F1e): setup +16.4 ps at
  the slow corner, hold +6.4 ps (+9.9 ps in the functional mode at the fast
  corner), port-register skew 21.7 ps, SLVT 0.7% of the cells. The resizer's
  own ``repair_timing`` had stopped with a segmentation fault on this
  database.
- The cell area grew by 29% from global placement to the routed database, so
  the spares, sized at 3.3% of the placed area, fell to 2.56%, and the
  utilization rose from 52% to 61.5% against 48%. The spare share is now 4%
  of the placed area, and the next outline must allow for the growth.

The layout picture is ``img/vpu_lane_final.png``.
