F10: the top with a reserve that covers the B0 change
=====================================================

Run B2 showed that the B0 change costs 133 to 186 ps on the pair-conflict
paths of run F9, about twice the plan's 80 ps reserve, and the B0 top missed
setup by up to 75.4 ps. Two things make the change that slow:

- The spares placed for it were RVT gates of half drive (``XNOR2xp5``,
  ``NAND2xp5``) and an RVT ``OA21x2``.
- The register-index nets that the new XNOR2 gates compare arrive late. The
  A0 paths through them had only 17.6 to 23.9 ps of slack at the clock-tree
  stage of F9, and the reserve, which is set through the six conflict nets,
  does not reach them. The new path runs from those nets through three gates
  to the conflict loads.

Fix
---

- The spares for the change are now ``XNOR2x1``, ``NAND2x1`` and
  ``OA21x2``, all LVT (``SPARE_CENTRE_CELLS`` in flow/vpu_top/config.mk), in
  the same groups and numbers.
- The flow's reserve through the conflict nets is 160 ps instead of 80
  (flow/vpu_top/flow.sdc). Sign-off still reads the functional constraints
  without it.
- The B0 ECO takes its gates from those masters only, and a trial mode of
  the ECO (``ECO_TRIAL=1``) wires the change on an unrouted stage and times
  it with placement parasitics against the functional constraints.

Judged at the clock tree
------------------------

The two tops were built side by side from the same partitions (run R1), F9's
settings in one build folder and F10's in another, and the trial ran on each
``4_cts.odb``:

.. code-block:: text

   make orfs-vpu_top NUM_CORES=2 TARGET="run RUN_SCRIPT=$PWD/flow/scripts/eco_b0_top.tcl \
     RUN_LOG_NAME_STEM=eco_b0_trial FLOW_VARIANT=trial ECO_TRIAL=1 ECO_BASE_ODB=$PWD/build/vpu_top/results/asap7/vpu_top/base/4_cts.odb"

Setup slack at the slow corner (ps), placement parasitics, full period:

=================  ========  ========  ========  ========
Paths through      F9, A0    F9, B0    F10, A0   F10, B0
=================  ========  ========  ========  ========
``conflict_01``    46.7      -111.3    116.7     37.2
``conflict_02``    50.0      -71.3     112.1     23.1
``conflict_12``    48.3      -162.1    120.8     3.5
register bits 01   23.9      -127.3    52.6      21.6
register bits 02   17.6      -162.1    52.2      3.5
register bits 12   17.6      -162.1    52.2      3.5
=================  ========  ========  ========  ========

The repair reached the register-index nets too, since they lie on the
paths through the conflict nets, and the faster spares cost 80 to 117 ps
where F9's cost 121 to 210. The three unchanged pairs keep 115.8 to
132.6 ps.

The rest of the top was no worse at that point:

===================================  ============  ============
Figure                               F9 settings   F10 settings
===================================  ============  ============
hold buffers, clock tree             1,467         1,459
hold buffers, global route           598           774
global route overflow                0             0
setup WNS after the global route's   -228.2 ps     -209.7 ps
repair (``scan_en``, flow only)
===================================  ============  ============

The setup figure is on the ``scan_en`` paths, which sign-off holds at 0 in
the functional mode.

Detailed routing
----------------

F10's detailed route converged in seven iterations, as F9's had:

=========  ======================================
Run        Violations by iteration
=========  ======================================
F9         3,237, 686, 320, 14, 1, 1, 0
F10        3,381, 700, 420, 8, 2, 2, 0
=========  ======================================

ECOs and the routed layout
--------------------------

The flow's own timing of the routed layout, before the setup ECO, counts
the ``scan_en`` paths, which sign-off holds at 0 in the functional mode:

.. code-block:: text

   ECO: before, slow corner, setup WNS -179.8 ps, TNS -4461.3 ps, hold WNS 0.0 ps
   ECO: after, slow corner, setup WNS -179.8 ps, TNS -763.9 ps, hold WNS 0.0 ps
   ECO: 509 cells swapped
   ECO hold: before, setup WNS 7.7 ps (slow), hold WNS -8.0 ps (fast)
   ECO slew: no driver resized

``eco_setup.tcl`` times without holding ``scan_en``, so most of its 509
SLVT swaps went to paths that sign-off does not count, and the top ends at
7.0% SLVT (F9: 1.3%), within the 28% target. ``eco_hold.tcl`` holds
``scan_en`` at 0; its 7.7 ps includes the 160 ps reserve through the
conflict nets.

The first full sign-off of this layout (``signoff run signoff/vpu_top.toml
--record``) passed 28 checks, among them setup (+24.8 ps), hold (+5.2 ps),
IR drop, gate-level tests, LVS, routing and ``levels``, and failed DRC on
one marker:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 6181 s
           fail rule/V7.M7.EN.1: 1 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
           at (553.23, 154.94) in vpu_top; stock blocks have none
           note: the deck ran on 325 of the die's 1624 windows; --seed draws others

The grid generator clips the last M7 straps at the east edge to 32 nm, the
cut's own width, so the straps enclose their V7 cuts only along their
length, and the VSS strap ends 10 nm past its top cut. A new ECO stage,
``eco_grid.tcl``, finds every grid cut whose enclosing strap is no wider
than the enclosure allows and ends short of it, and draws the strap end out
on the same net. It found the marked end and one more that the sampled
windows did not cover, and none in either partition:

.. code-block:: text

   ECO grid: VDD M7 strap end at (553.152, 7.410) drawn out 6 nm past a V7 cut
   ECO grid: VSS M7 strap end at (553.216, 154.968) drawn out 1 nm past a V7 cut
   ECO grid: 2 strap ends drawn out

The cause is in the grid script's strap pitch and offset at the east edge,
which a rebuild of the top would fix at the floorplan; the ECO repairs the
routed layout without one.

Own checks on the routed top
----------------------------

- Scan shift through all 39 chains and the four-state reset check on RTL
  and the final netlist pass.
- Target check: aspect 1:1.979, channels 11.6 um, keep-out, pin sides,
  SLVT 7.0%, scan chains (longest 325), spares 3.98% in groups at most
  12.7 um apart pass; its IR-drop item reads sign-off's report.
- Flat timing of the three levels passes in shift mode at both corners and
  in the functional mode at the fast corner (hold +7 ps), and misses setup
  by 29.6 ps at the slow corner, on the same kind of path as F9:

.. code-block:: text

   555.500 1070.040 ^ input external delay
    39.659 1109.699 ^ scan_in[36] (in)
    46.486 1156.185 ^ input148/Y (BUFx2_ASAP7_75t_SL)
   243.329 1399.514 ^ u_permute/hold8868/Y (HB4xp67_ASAP7_75t_R)
    11.778 1411.292 ^ u_permute/maximum_source_q[194]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
          -29.619   slack (VIOLATED)

The input delay is referred to the top's port registers, whose clock
arrives 167 ps after the permute unit's flop here, and the unit's hold
repair put 243 ps on its scan input. The row ``flat-func-slow`` stays.

Sign-off after the grid ECO
---------------------------

The full run repeated on the repaired layout, alone on the machine but for
the B0 top's sign-off:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2674 s
   PASS  lvs          7 of 7 items passed, 3771 s
   PASS  routing      6 of 6 items passed, 3965 s
   PASS  drc          3 of 3 items passed, 6280 s
           note: the deck ran on 325 of the die's 1624 windows; --seed draws others
   PASS  levels       2 of 2 items passed, 0 s
   SIGNOFF PASS vpu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

===========================  ============  ============
Figure                       F9            F10
===========================  ============  ============
sign-off verdict             not reached   PASS, 29
setup, worst (ps)            +13.5         +24.8
hold, worst (ps)             +3.8          +5.2
static IR drop, VDD / VSS    1.04 / 1.11%  1.04 / 1.11%
cells without taps           10,716        10,818
SLVT share                   1.3%          7.0%
changed-path slack for B0    -75.4 ps      +51.0 ps
===========================  ============  ============

The project's target check then passed all eight items, the IR drop with
the worst partition's own drop added at 1.93% VDD and 1.79% VSS against
3%. Two runs before that one were not finished and are not counted: the
machine ran out of memory during one while three other jobs shared it, and
the other was stopped after one of its compile processes had been ended by
mistake. The B0 top on this
layout is run B4.
