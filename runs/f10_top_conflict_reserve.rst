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

Not yet measured
----------------

The F9-settings top was stopped in detailed routing to free its cores, and
F10 was in its final report when this was written; it has not reached its
ECOs, views or sign-off. F10's B0 figures above rest on
placement parasitics; the routed B0 top's own timing and sign-off decide
the row ``vpu_top_b0:slack:setup/*``. make now builds the top with F10's
settings, so the top's sign-off figures of run F9 are those of the previous
settings.
