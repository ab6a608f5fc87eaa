RL7: release 1.2's checks on the layouts of run RL6
===================================================

Run RL7 takes the databases of run RL6 as they stand and runs what release
1.2 needed on them: ``signoff run --release`` for every configuration, the
B0 top's timing views, ``make handoff`` and the ECO checks' bad-input run.
No layout was made. The work tree was RL6's, with its checkout at commit
b0f4afb.

Inputs
------

Run RL6 built the partitions and the B0 lane from the inputs of commit
b446b86, routed the A0 top at 23093cf, ran its ECO chain again at 6b18f96
and made the B0 top at 6b18f96. Between those commits and b0f4afb, the
flow's inputs changed in two places:

- ``flow/scripts/eco_input.tcl`` (6b18f96) lets a routed ``HB2xp67`` at
  SLVT take ``BUFx2``. Neither partition's netlist holds an ``HB2xp67``
  (0 in ``6_final.v`` and in ``6_eco.v`` of both), and the input ECO only
  changes a cell's master, so the partitions' input ECO gives the same
  result as before.
- The top's two constraint files (b0f4afb) give the lost setup derate
  measured on these databases in run U1, 26.2 ps in the lane and 23.0 ps in
  the permute unit, where they gave 26.1 ps. Only the comment changed.

Sign-off reads the constraints from ``constraints/``, so every run below
timed the top with the files of b0f4afb.

Uncertainty check
-----------------

``scripts/check_uncertainty.tcl`` on release 1.1's top constraints
(``git show cc34f12:constraints/vpu_top.func.sdc`` and ``.shift.sdc``)
fails, and on b0f4afb's it passes:

.. code-block:: text

   uncertainty: MISS rel11_vpu_top.func.sdc: {$partition_clock_pins} has no -setup value
   uncertainty: MISS rel11_vpu_top.shift.sdc: {$partition_clock_pins} has no -setup value
   uncertainty: FAIL, 2 checks without a value

   uncertainty: constraints/vpu_top.func.sdc, 6 commands, 3 object lists
   uncertainty: constraints/vpu_top.shift.sdc, 4 commands, 2 object lists
   uncertainty: PASS

Release sign-off
----------------

The partitions and the B0 lane ran side by side with ``-j 4`` (15 min
each). The B0 top was started beside the A0 top and stopped after two
minutes, since two tops side by side have run out of memory before, and
ran again after it with ``-j 12`` (35 min). The A0 top took 50 min.

=================  ===========================  =================================
Configuration      ``--release``                Figures
=================  ===========================  =================================
vpu_lane           PASS, 29 checks              setup +8.24 ps, hold +0.38 ps,
                                                59.16 mW
vpu_permute        PASS, 28 checks              setup +5.84 ps, hold +4.22 ps,
                                                13.67 mW
vpu_lane_b0        PASS, 30 checks              setup +3.42 ps, hold +0.39 ps,
                                                59.18 mW
vpu_top            PASS, 30 checks              setup +8.27 ps, hold +2.25 ps,
                                                254.31 mW
vpu_top_b0         PASS, 31 checks              setup +7.92 ps, hold +2.18 ps,
                                                254.39 mW
=================  ===========================  =================================

.. code-block:: text

   SIGNOFF PASS vpu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vpu_permute: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS vpu_lane_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vpu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS vpu_top_b0: 31 passed; not applicable: antenna, rebuilt, faults

``record`` passed in every run, so the figures lie within 2% of those that
RL6 wrote to ``signoff.csv``. The constraints that sign-off applied at the
top (``effective.sdc`` of the functional mode at the slow corner) give each
partition pin both values, and the top's worst setup path carries the
60 ps:

.. code-block:: text

   set_clock_uncertainty -setup 0.060000 [get_pins {u_lane0/clk}]
   set_clock_uncertainty -hold 0.029000 [get_pins {u_lane0/clk}]

   Startpoint: tcm_st_ready (input port clocked by clk)
   Endpoint: u_lane0 (rising edge-triggered flip-flop clocked by clk)
                                -0.0600    1.2819   clock uncertainty
                                           0.0083   slack (MET)

At a release the counters bench does not count, so both tops' mutation
checks rest on the locked bench alone: 29 of 30 (survivor 18,
``hazard_stalls[13]`` stuck at 0, which that bench cannot reach) and 20 of
20 control mutants, with mutant 95 set aside by rule. The lane keeps its
control survivor 93 (``lane_dot.v:81``), 19 of 20. The project's target
check, run again on these reports, gives the figures of RL6: port-register
skew 30.2 ps in the lane (open), 27.7 ps in the permute unit and 15.4 ps at
the top, and drop 1.700% on VDD and 1.590% on VSS for the top with the
lane.

Hand-off
--------

``make abstract-b0-vpu_top`` wrote the B0 top's slow, fast and typical
views in under a minute, in place of views in that folder that were older
than the B0 top's database. ``make handoff`` then wrote 9 files for each stepping
and level in 1 min 9 s. The top's hand-off SDCs of both steppings and both
modes give the partition pins both values, and the uncertainty check
passes on all four:

.. code-block:: text

   set_clock_uncertainty -setup [expr {33 + 27}] $partition_clock_pins
   set_clock_uncertainty -hold [expr {8 + 21}] $partition_clock_pins

   uncertainty: build/handoff/a0/vpu_top/vpu_top.func.sdc, 6 commands, 3 object lists
   uncertainty: build/handoff/a0/vpu_top/vpu_top.shift.sdc, 4 commands, 2 object lists
   uncertainty: build/handoff/b0/vpu_top/vpu_top.func.sdc, 6 commands, 3 object lists
   uncertainty: build/handoff/b0/vpu_top/vpu_top.shift.sdc, 4 commands, 2 object lists
   uncertainty: PASS

Other checks
------------

The ECO checks' bad-input run (``tests/eco_checks/run_bad.sh``, on RL6's
lane) ended every case as expected: 30 spares pass and 31 fail, a moved
flop fails, and the XOR of the lane's GDS with itself passes and with a
moved cell fails ("the two XOR runs took 131 s", "PASS every case ended
as expected").

Not run
-------

Scan shift, the four-state checks, flat timing and the GDS XOR of the
tops were not run again; run RL6 ran them on these same databases. No
clean ``make signoff`` has run at the release's commit. In this build
folder the levels' recorded inputs no longer match the checkout (the
partitions' since 6b18f96, the top's since b0f4afb), so ``make signoff``
here would build every level again.

CI
--

``.ci/run`` on a clean clone of the release commit db6c742, with an empty
``HOME``, passed 38 of 38 steps in 542 s.
