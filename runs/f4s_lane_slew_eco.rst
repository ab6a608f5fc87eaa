F4s: lane, slew ECO on the layout of run F4
===========================================

Run F4 left the lane ``SIGNOFF OPEN`` on one net: ten inputs on the net of
``u_bypass/place4469`` (BUFx10, SLVT, 64 loads) at 326.6 ps against the
library's 320 ps at the fast corner. The slew ECO
(``flow/scripts/eco_slew.tcl``, now part of ``make eco-vpu_lane``) resizes
the drivers of pins above 85% of the limit by two steps and routes the level
again. In run F4 its detailed route had stopped in iteration 2:

.. code-block:: text

   [ERROR DRT-1231] Pin u_store_fifo/head_q\[61\]$_DFF_P_/SI does not have access point

That pin belongs to none of the resized cells. The B0 trial (run B1) routed
the same database again without resizing anything and stopped on the same
pin in the same iteration, so the fault comes from routing this layout a
second time, not from the change. The ECO now catches DRT-1231, reads the
pin from the log, removes the wires of its net (``net8228``), routes that net
globally again and starts detailed routing again, up to five times. It also
keeps the names of such nets beside the database and clears them before the
first attempt of a later run, which saves an hour a run.

.. code-block:: text

   ECO slew: scan_out_buffer_3 BUFx2_ASAP7_75t_R -> BUFx4_ASAP7_75t_R
   ECO slew: u_bypass/place4469 BUFx10_ASAP7_75t_SL -> BUFx12f_ASAP7_75t_SL
   ECO slew: place4575 BUFx10_ASAP7_75t_L -> BUFx12f_ASAP7_75t_L
   ECO slew: u_bypass/place4334 BUFx5_ASAP7_75t_L -> BUFx8_ASAP7_75t_L
   ECO slew: cleared net8228, named by the router in an earlier run
   ECO slew: after, slow corner, setup WNS 0.0 ps, hold WNS 0.0 ps
   ECO slew: after, fast corner, setup WNS 0.0 ps, hold WNS 0.0 ps

Detailed routing went 371, 196, 150 and down to 0 violations (42 minutes at
6 threads with the net cleared up front; the first attempt, which stopped on
DRT-1231, had taken an hour).

During this work a ``make abstract-vpu_lane`` started the lane again from
synthesis, because the fresh checkout had dated every source file after the
lane's results, and its finishing step then rewrote the ECO's database before
it was stopped. The synthesis, placement and clock tree that it produced
repeated run F4 exactly (4,599 hold buffers, -1.9 ps before the global
route), and the ECO was run once more. ``scripts/restamp.sh`` now dates a
level's results in stage order when the content of its inputs matches the
record of its last complete build, and ``make eco-LEVEL`` reruns only when
the final layout is newer than its GDS.

Sign-off
--------

``signoff run signoff/vpu_lane.toml --record``, after the pending row for
slew was removed:

.. code-block:: text

   figures: ... synth_cells=26999 die_area_um2=15589 core_area_um2=14519 cell_area_um2=5014.5 wire_length_um=2.4277e+05 power_mw=59.587 period_ns=1.111 setup_slack_ns=0.00694 hold_slack_ns=0.011018 timed_endpoints=18748 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS vpu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  =================  =================
Figure                      F4                 F4s
==========================  =================  =================
verdict                     OPEN (slew)        PASS
worst slew                  326.6 ps (FF)      295.0 ps (FF)
setup slack, SS             +6.3 ps            +6.9 ps
hold slack, FF              +11.2 ps           +11.0 ps
port-register skew          22.8 ps            22.6 ps
clock skew, clock slew                         38.6 ps, 22.9 ps
static IR drop              0.48%              0.48% VDD, 0.47% VSS
cells, cell area            39,103, 5,014 um2  39,103, 5,014 um2
==========================  =================  =================

The project's own checks on this netlist pass: the target check (7 of 7),
the scan shift through the eight chains, and the four-state reset check.

The ECO's own report, with the flow's extraction, still lists three output
ports over 320 ps (``scan_out[0]`` 402.1 ps, ``scan_out[1]`` 367.8 ps,
``scan_out[5]`` 320.0 ps at the slow corner, with the 10 fF port load of the
constraints). Sign-off's slew check judges cell inputs and passes, so these
ports are not judged by any check; at the top each one drives the next
partition's chain input or a top port.
