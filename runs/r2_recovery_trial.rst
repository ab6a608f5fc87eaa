R2: release 1.1 recovery, first build of the partitions (lost)
==============================================================

The first build of the two partitions with the release 1.1 changes (commits
9141a83 and 7831fd8: the lane's closure settings, the hold-delay cells,
scan chains ordered by clock gate within each slice, the SRAM clock feed,
the partitions' minimum input delays, the permute unit's branch balance and
the smaller outlines), at 6 threads each, side by side. Both partitions
reached their routed databases; the lane was in its slew ECO and the permute
unit in its setup ECO when the machine was restarted, and the build folder
and its logs were lost with it. The figures below were read from the stage
logs and from ``flow/scripts/hold_breakdown.tcl`` and
``flow/scripts/eco_setup.tcl`` while the run went on; they stand here as
the judgement at placement, clock tree and global route that the issue asks
for before a detailed route, and the release run RL2 repeats them from a
clean checkout.

Lane
----

- Synthesis: the same 3,563 um2 of cells as release 1.0. Outline from a
  growth of 30%: core 101.196 x 133.92 um, die 105.516 x 138.24 um
  (14,586 um2, against 15,589 um2 in 1.0).
- Placement: 44.2% utilization, 29,577 cells.
- Clock tree: 997 hold buffers.
- Global route: overflow 0, 209 more hold buffers; setup WNS -2.9 ps only
  on ``scan_en`` into clock-gate ``SE`` pins, which the functional mode
  holds at 0 and does not count.
- Detailed route: 13,382, 2,405, 1,912, 81, 6, 6 and 0 violations.
- Final report: 31,790 cells, setup +4.9 ps, hold +6.5 ps; the flow's
  worst slew 295.9 ps (24.1 ps under the library's 320 ps), ports
  included.
- Hold buffers (``hold_breakdown.tcl`` on 6_final): 1,206, 116.8 um2
  (against 9,033 and 658.5 um2 in run H1): SRAM pins 295, scan-in hops 321
  (48 of them on hops across clock roots), port inputs 507
  (``tcm_ld_data`` 286, ``perm_res`` 130, issue ports about 60), register
  pairs 83.
- Setup ECO (``eco_setup.tcl``, functional mode with ``scan_en`` at 0):
  SLVT share 0.78% to 0.48%, 96 cells SLVT to LVT and 5,263 LVT to RVT;
  leakage of the standard cells at the typical corner 32.71 to 26.23 uW
  (1,063.91 to 1,057.43 uW with the SRAMs); setup +5.2 ps after it.
- Slew ECO: found pins up to 308.6 ps in its own report and resized their
  drivers; it was rerouting when the machine stopped.

Permute unit
------------

- Outline from a growth of 13% at the lanes' height: die 66.204 x 138.24
  um (9,152 um2 against 9,392).
- Clock tree: the branch balance delayed 10 branches (one buffer each) to
  a mean arrival of 258.2 ps at the slow corner. The port-register skew,
  read with the flow's own parasitics at 4_1_cts, was at most 14.8 ps
  early at the slow corner and 16.3 ps late at the fast one, against the
  plan's 30 ps (32.0 ps in 1.0).
- Global route: timing repair took 19 minutes; setup +0.118 ns, 100 hold
  buffers, overflow 0.
- Detailed route: 18,416, 5,105, 5,048, 212, 1, 1 and 0 violations.
- Hold buffers (6_final): 857, 84.4 um2 (1,460 and 136.8 um2 in release
  1.0): scan-in hops 198, port inputs 659 (``perm_vs1`` 450, ``perm_vs2``
  192).
- Its setup ECO, which now also gives back threshold swaps, was running
  (about 21 minutes for this unit) when the machine stopped.

What this run decided
---------------------

Both partitions routed with no violation and without naming a net. The
lane's hold buffers fell to 13% of 1.0's, within the issue's 3,000, with
hold met in the flow's report; the permute unit's port-register skew at the
clock tree lay within the plan's 30 ps. Sign-off was not reached, so none of
these figures is signed off; the release run RL2 builds them again.
