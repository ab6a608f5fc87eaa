RL5: release 1.1's checks on the layouts of runs RL3 and RL4
============================================================

Run RL5 takes the databases of runs RL3 (partitions and B0 lane) and RL4
(A0 and B0 tops) as they stand and runs what release 1.1 still needed on
them: ``signoff run --release`` for every configuration, ``make handoff``
and the ECO checks' bad-input run. No layout was made. The work tree was
RL4's, with its checkout moved to commit 804b399 and later to d022a84
(hand-off) without touching the flow's inputs: between RL4's last layout
step and d022a84 only documents, records, ``signoff/pending``, tests and
``scripts/handoff.sh`` changed. The sign-off runs went one at a time with
``-j 6``, each into a folder of its own (``--out``).

Release sign-off
----------------

=================  ===========================  =================================
Configuration      ``--release``                Figures
=================  ===========================  =================================
vpu_lane           PASS, 29 checks              setup +8.24 ps, hold +0.38 ps,
                                                59.16 mW
vpu_permute        PASS, 28 checks              setup +5.84 ps, hold +4.22 ps,
                                                13.67 mW
vpu_lane_b0        PASS, 30 checks              setup +3.42 ps, hold +0.39 ps,
                                                59.18 mW
vpu_top            PASS, 30 checks              setup +23.98 ps, hold +10.34 ps,
                                                254.72 mW
vpu_top_b0         PASS, 31 checks              setup +17.03 ps, hold +10.25 ps,
                                                254.79 mW
=================  ===========================  =================================

.. code-block:: text

   SIGNOFF PASS vpu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vpu_permute: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS vpu_lane_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vpu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS vpu_top_b0: 31 passed; not applicable: antenna, rebuilt, faults

``record`` passed in every run: the figures equal those that RL3's and
RL4's runs wrote to ``signoff.csv``. At a release the extra counters bench
does not count, so the top's mutation check rests on the locked bench
alone and leaves survivor 18 (``hazard_stalls[13]`` stuck at 0), which
that bench cannot reach; the check passes, and mutant 95 was set aside by
rule in both tops' runs. ``lock`` passed in every run.

Hand-off
--------

The first ``make handoff`` would have stopped at the A0 top: its input ECO
swaps thresholds after the flow's last extraction and writes the database
again, so ``6_eco.spef`` was older than ``6_eco.odb``. An extraction of that
database differed from the flow's SPEF only in the masters of the 85
swapped cells (170 pin lines of the ``*CONN`` sections) and in the date.
``scripts/handoff.sh`` now extracts each level's SPEF from the database
that it hands off (commit d022a84). ``make handoff`` then wrote 9 files for
each stepping and level in 2 min 22 s.

Other checks
------------

- The ECO checks' bad-input run (``tests/eco_checks/run_bad.sh``, on RL3's
  lane), which RL4 left running, passed every case ("the two XOR runs took
  230 s", "PASS every case ended as expected").
- CI at 0c5275e had left the top's control mutant 95
  (``rtl/vpu_issue.v:341``, ``iss_imm`` loaded at every edge) as a
  survivor, where RL4's sign-off had set it aside by rule. A comparison of
  the RTL with and without the mutation, cycle by cycle over the twelve
  bench runs from zero and from random initial values, found no output
  port that differs in any cycle; ``iss_imm`` and the lane's decode
  registers differed in 72 to 865 cycles a run. Its assertion joins the
  dot-product one in ``tests/survivors/`` (commit a7bb3fd): 12 of 12 runs
  pass, and each of the two broken copies of ``run_bad.sh`` is stopped by
  its own assertion (7 and 9 runs).

Clean rebuild
-------------

A ``make signoff`` with ``SIGNOFF_ARGS=--release`` from a fresh clone of
d022a84 with an empty build folder was started at 07:59 UTC beside these
checks, to show that the release commit rebuilds the same databases. It ran
at lower priority than the sign-off runs. The lane's routed layout
(``6_final.def`` and ``6_final.v``) came out byte for byte equal to RL3's.
At 11:08 UTC, with the lane in its setup ECO and the permute unit in its
third detailed-route iteration (17,723, 5,021 and 4,640 violations), the
rebuild was stopped so that the two tops' ``--release`` runs could go side
by side. The rest of the rebuild, the top's included, has not run from a
clean checkout of this layout.
