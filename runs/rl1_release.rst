RL1: the release run from a clean checkout
==========================================

The release run is ``make signoff`` in a checkout of its own, with an empty
build folder, then ``signoff run --release`` for each configuration.

Starts
------

- A first start at commit 41974f9 stopped after the lane's floorplan:
  ``make -j2`` had passed its job server to the flow, whose floorplan rules
  are not safe in parallel::

     make[2]: *** No rule to make target '.../vpu_lane/base/2_1_floorplan.sdc', needed by '.../vpu_lane/base/2_floorplan.sdc'.  Stop.

  The ``signoff`` rule then built the two partitions as two makes of their
  own, side by side, without ``-j`` (commit 1d38a97).
- A second start at commit 1d38a97 (2026-12-22, 01:03 UTC) was lost with
  its build folder when the machine stopped, with both partitions in
  detailed routing. Up to there it had repeated run R1.
- The third start, the one recorded here, began on 2026-12-22 at 12:45 UTC
  at commit 76bdce4 in a fresh clone with an empty build folder, 6 threads
  a level.
  While the lane was in synthesis the ``signoff`` rule was changed (commit
  3393a6f): the top is now built beside the B0 lane and the partitions'
  sign-off and checks (``scripts/signoff.sh partitions``), which need
  nothing of the top. The running make was stopped after it had started
  the two partition builds, those builds ran on, and ``make signoff`` at
  3393a6f took over when they ended, finding both partitions up to date.
  The checkout later moved to d318e11 (the target check's port-register
  skew item), before the tops' checks ran. None of these commits changes
  an input of an A0 or B0 level.

Partitions
----------

Both partitions repeated runs R1 and F11. The lane's detailed route went
13,779, 2,401, 2,012, 98, 6, 6 and 0 violations and its setup ECO swapped
266 cells; the permute unit's went 17,936, 4,993, 4,349, 157 and 0, and its
ECO swapped 729. Sign-off wrote the figures of runs/signoff.csv again, to
its six significant digits, for the lane, the permute unit and the B0 lane.

The B0 lane repeated run B8: the same spares, 37 line ends drawn out in
three rounds of the corner repair, 0 markers left on changed nets, and the
same changed-path slacks (accumulator bit 3: 126.5 ps in A0, 56.5 ps in B0).

Stage times, minutes at 6 threads with the two partitions side by side.
This machine ran the detailed routes about three times as fast as the one
of run R1 (the lane's took 120 minutes there):

==================  ========  ===========  =======
Stage               vpu_lane  vpu_permute  vpu_top
==================  ========  ===========  =======
synthesis           0.7       1.0          0.2
placement           3.4       3.8          1.1
clock tree          3.6       4.3          2.5
global route        4.3       10.1         6.4
detailed route      37.4      32.9         32.0
final report        2.0       2.1          7.9
==================  ========  ===========  =======

The partitions reached their views at 14:02, 77 minutes after the start.

Top
---

The top repeated run F10's detailed route, 3,381, 700, 420, 8, 2, 2 and 0
violations, now on run F11's permute views. It was built beside the B0
lane's ECO, its views and the partitions' sign-off, as planned.

The two top sign-offs were then started side by side, as the earlier rule
did, and ran the machine out of memory. The kernel killed the A0 top's run::

   scripts/signoff.sh: line 54: 10925 Killed                  signoff run "signoff/$name.toml" > "$logs/signoff_$name.log" 2>&1
   Out of memory: Killed process 10925 (python3) total-vm:16652744kB, anon-rss:11365948kB

One reading of the A0 top's processes, beside two partition runs, showed
about 24 GB (10.6 GB in the sign-off process, 6.9 GB in a routing tile
and 3.2 GB in each rail's drop analysis), so ``scripts/signoff.sh`` now
runs the two tops one after the other. The A0 top
was then signed off alone, with ``--release``, on the same databases
(below). Two partition runs started beside it were stopped when free
memory fell to 2 GB, and run again after it.

The B0 top's run passed every check but ``record``::

   fail power_mw: 256.52, recorded as 18.12 (within 0.362)
   SIGNOFF FAIL vpu_top_b0 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

Its power now counts the four B0 lanes, whose own passing run (above) it
finds on the same GDS; run B4's 18.12 mW counted the top and the permute
unit only. Its ``drc``, ``routing`` and ``levels`` pass on run B8's layout
for the first time.

Sign-off
--------

=================  =================================  =====================
Configuration      ``make signoff`` (scripts/signoff  ``--release``
                   .sh)
=================  =================================  =====================
vpu_lane           PASS, 28 checks                    PASS, 29 checks
vpu_permute        PASS, 27 checks                    PASS, 28 checks
vpu_lane_b0        PASS, 29 checks                    PASS, 30 checks
vpu_top            killed (out of memory)             PASS, 30 checks
vpu_top_b0         FAIL on ``record`` only            PASS, 31 checks
=================  =================================  =====================

The partitions' runs in ``make signoff`` found no lock to compare beside
the release checkout, so ``lock`` was not applicable there; it was put in
place before the tops' runs, and ``lock`` passed in every later run.
The B0 top's figures were written to runs/signoff.csv by a run of its own
(``--record``, ``SIGNOFF PASS``, 30 checks) before its ``--release`` run,
since a release run compares figures with the record and cannot write it.

The ``--release`` runs' verdicts and the tops' figures:

.. code-block:: text

   SIGNOFF PASS vpu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vpu_permute: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS vpu_lane_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   figures: ... power_mw=256.45 period_ns=1.111 setup_slack_ns=0.024772 hold_slack_ns=0.005228 timed_endpoints=8378 ...
   SIGNOFF PASS vpu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: ... power_mw=256.52 period_ns=1.111 setup_slack_ns=0.025263 hold_slack_ns=0.004958 timed_endpoints=8378 ...
   SIGNOFF PASS vpu_top_b0: 31 passed; not applicable: antenna, rebuilt, faults

``make handoff`` then wrote the views of both steppings from these
databases, 9 files for each stepping and level.

The project's own checks
------------------------

All pass but the two listed in ``signoff/pending``:

- Flat timing of the three levels, both steppings, both modes, both
  corners: A0 functional at the slow corner +0.68 ps (``tcm_ld_valid``
  into lane 3, as in F11), B0 +1.5 ps; hold at the fast corner +7 ps in
  both; shift mode +4.19 ns setup and +7 ps hold.
- Scan shift through every chain (lane 8, permute 4, top 39 with the
  partitions), the four-state reset check on RTL and netlists, for A0 and
  B0, and their bad-input runs.
- The target check: the lane passes every item; the permute unit passes
  all but ``port_skew``, 32.0 ps from the mean clock arrival at
  ``source_q[230]`` against the plan's 30 ps, which stands in
  ``signoff/pending``.
- Spare counts (lane 26, top 22, against 30 each) and the GDS XOR at M1
  and below pass for the lane (23 layers, 61 s) and for the top (23
  layers, 1,932 s), the top's for the first time on run B8's layout. The
  M1 shape counts differ (the top's B0 GDS has 360 more M1 shapes, the
  lane's 26), but the XOR compares merged geometry, and that is the same.
  Which B0 shapes lie wholly over A0's M1 was not traced; the ECO's own
  count finds no wire below M2 on its routed nets, so they are most likely
  the M1 enclosures of vias that the router drew again at their A0 places.
- The target check in ``make signoff`` failed on the top, whose sign-off
  report was the killed run's; run again on the ``--release`` reports, it
  passes every item at the lane and the top, and every item but
  ``port_skew`` at the permute unit.

``scripts/signoff.sh top``, with the tops one after the other, was then run
again on the same build (about 17:50 to 19:56 UTC) and passed all 23 of its
steps, among them both tops' sign-off (``SIGNOFF PASS vpu_top: 30 passed``,
``SIGNOFF PASS vpu_top_b0: 31 passed``), the target check at the top, all eight flat
timing runs, the B0 scan and reset checks and the top's GDS XOR::

   signoff (top): failed: none
   signoff (top): 23 passed, 0 failed

With the partitions' 15 steps from ``make signoff`` above, every step of
``scripts/signoff.sh`` has passed on this build. What was not run is a
second whole ``make signoff`` in the new order from an empty build
folder.

Release check of 1.0
--------------------

A ``make signoff`` from a clean checkout of feb91b5 (the README of release
1.0), with the lock present beside it, was reported to have ended with exit
0 in 3 h 59 min on a 15-core machine of this kind. Its summary, as
reported: the lane passed 29 sign-off checks, the permute unit 28, the B0
lane 30, the top 30 and the B0 top 31; the partitions' 15 own steps and the
top's 23 passed; the permute unit's port-register skew stood open at 32.0
ps, as listed in ``signoff/pending``; its figures equal the README's. Its
logs are not in this repository and were not read here. It closes the open
item above: a whole ``make signoff`` in the new order from an empty build
folder has run.

The target step with its open row counted as passed there, while the header
of ``scripts/signoff.sh`` said that a step listed in ``signoff/pending``
still counts as failed. The script now says what it does: a step whose only
misses are rows of ``signoff/pending`` exits 0 and passes, and the summary
line counts those steps again as passed with an open row.
