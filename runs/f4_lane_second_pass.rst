F4: lane, second pass to GDS and sign-off
==========================================

The lane's second pass, from synthesis at commit bdb7f8a with the outline
grown for the cell area that run F1 had added after synthesis
(``OUTLINE_GROWTH = 43``), the spares at 4% of the placed cell area, and a
buffer before each ``scan_out``. Run with ``make abstract-vpu_lane`` at 6
threads, beside the permute unit (load 10 to 14 on 15 cores).

.. code-block:: text

   Outline: cells 3563.0 um2, macros 1872.6 um2, core 105.030 x 138.240 um, die 109.350 x 142.560 um, aspect 1.32
   Spares: 64 groups on a 13.1 x 13.8 um grid over 105.0 x 138.2 um
   Spares: 1664 cells, 174.6 um2, 4.47% of 3907.4 um2 of placed cells
   Scan: 4247 flops in 8 chains
   [INFO RSZ-0032] Inserted 4599 hold buffers.
   Corner slow after repair: setup WNS -1.9 ps, TNS -1.9 ps, hold WNS 0.0 ps, TNS 0.0 ps
   Design area 6941 um^2 48% utilization.

Global routing used 24% of M2 to M6 (F1: 31%), with no overflow, and its
repair left +1.6 ps. Detailed routing took seven iterations and 1 h 40 min:

=========  ==========  ==========
Iteration  F1          F4
=========  ==========  ==========
0          13,582      13,779
1          2,556       2,401
2          2,044       2,012
3          80          98
4 to 6     12, 7, 7    6, 6, 0
7          0
=========  ==========  ==========

After extraction the slow corner missed by 25.1 ps (TNS -364.6 ps).
``flow/scripts/eco_setup.tcl`` swapped 274 cells to SLVT and met setup, but
a first sign-off run showed two faults of the ECO stage itself:

.. code-block:: text

   fail slew/func/FF: 10 pins over; worst u_bypass/_6462_/A2 0.3266 ns (at most 0.32)
   port_skew_ns 0.044228

- Eight of the swapped cells were clock-tree buffers (``clkbuf_0_clk_regs``,
  ``clkbuf_leaf_1_clk_regs``, ``delaybuf_0_clk`` and others), which lay on
  the failing paths' launch clock. A faster clock buffer moves every
  register below it, and the port registers' skew against the mean arrival
  rose to 44.2 ps, against the plan's 30 ps (sign-off's own bound for ASAP7
  with macros is wider, so ``clocks`` passed). The ECO now skips every cell
  that drives a clock net; the second run swapped 266 cells, none on the
  clock.
- The slew fault is one placement buffer (``u_bypass/place4469``,
  ``BUFx10`` SLVT) driving 64 bypass-mux inputs: 307 ps in the flow's own
  timing at the slow corner and 327 ps in sign-off's extraction. A new stage,
  ``flow/scripts/eco_slew.tcl``, resizes the driver of every pin above 85% of
  the 320 ps limit two steps up, legalizes it with every other cell locked,
  and routes only its nets again.

The slew stage resized four drivers (``u_bypass/place4469`` to ``BUFx12f``,
``place4575`` to ``BUFx12f``, ``u_bypass/place4334`` to ``BUFx8``,
``scan_out_buffer_3`` to ``BUFx4``) and left one flop output as it was. The
legalization moved no cell more than 2.6 um, but the detailed route over the
whole lane, though only these nets had lost their wires, took 25 minutes an
iteration (371 and then 196 violations) and stopped in its third:

.. code-block:: text

   [ERROR DRT-1231] Pin u_store_fifo/head_q\[61\]$_DFF_P_/SI does not have access point

That pin's net had not been touched. The slew stage was therefore taken out
of ``make eco-LEVEL`` (it stays as ``make eco-slew-LEVEL``), and the lane was
signed off from the setup ECO alone, with the slew fault listed in
``signoff/pending``. Destroying the wires of the nets that the router reports
and routing again is the next attempt.

Sign-off
--------

``signoff run signoff/vpu_lane.toml`` on the routed database after the setup
ECO without clock cells (266 swaps), with the slew row in
``signoff/pending``:

.. code-block:: text

   SIGNOFF OPEN vpu_lane (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   fail slew/func/FF: 10 pins over; worst u_bypass/_6462_/A2 0.3266 ns (at most 0.32), u_bypass/_6457_/A2 0.3264 ns (at most 0.32)

==============================  ==================  ==================
Figure                          F1e                 F4
==============================  ==================  ==================
setup slack, SS func            +16.4 ps            +6.3 ps
hold slack, FF func             +6.4 ps             +11.2 ps
clock latency / skew            269 ps / 40 ps      273 ps / 38.6 ps
port-register skew              21.7 ps             22.8 ps (44.2 with
                                                    clock cells swapped)
router violations, DRC, LVS     0, pass, pass       0, pass, pass
static IR drop                  0.48%               0.48%
power                           59.6 mW             59.6 mW
cells, cell area                39,707, 5,053 um2   39,103, 5,014 um2
utilization                     61.5%               47.8%
SLVT                            0.7%                1.0%
spares                          2.56%               3.20%, groups at most
                                                    13.4 um apart
==============================  ==================  ==================

The project's own target check (``scripts/check_targets.py``) passes every
item on this layout (utilization, aspect, pins, SLVT, chains, spares, IR
drop), so the lane's utilization and spares rows left ``signoff/pending``.
The scan shift simulation passes through all eight chains of the routed
netlist.
