B1: function checks
===================

``signoff run signoff/LEVEL.toml --only lock,design,bench,mutants`` at every
level, as CI runs it, and coverage at the top. The partitions are tested where
they stand, as ``dut.u_lane0`` to ``dut.u_lane3`` and ``dut.u_permute`` of the
top-level bench. The permute unit also has its own bench at its ports
(``tb/permute_tb.sv``), run as an extra bench of that level.

=============  =====  ======  ===============  ===================  =====================
Level          lock   design  bench            mutants (all)        mutants (control)
=============  =====  ======  ===============  ===================  =====================
vpu_top        PASS   PASS    12 runs pass     30 of 30             20 of 20
vpu_lane       PASS   PASS    12 runs pass     30 of 30             19 of 20
vpu_permute    PASS   PASS    12 runs pass     30 of 30             6 of 6
=============  =====  ======  ===============  ===================  =====================

Coverage at the top, all runs together: lines 99.6% (492 of 494) and branches
99.2% (258 of 260). The two lines not reached are the ``default`` arms of the
write-offset and readiness functions in ``rtl/vpu_issue.v``, which no valid
in-flight entry can reach.

The workload run prints ``FIGURE macs_per_cycle 31.43`` and ``FIGURE
mac_utilization_pct 98.21`` with 8 multipliers a lane: 192 DOT bundles over four
threads with four accumulators each, each DOT followed by a bundle that loads
the next operands or stores a finished result, over 391 cycles from the first
kernel acceptance to the last DOT's write.

Survivors and their answers
---------------------------

=================================================  ==============================================
Survivor                                           Answer
=================================================  ==============================================
``vpu_load_queue.v``: the head's wait counter      New ``+test=loadstore`` cases starve a load's
never counts, so the load-priority rule never      bank with a write every cycle and check
fires                                              WRITE_STALLS exactly (12, 21, 21); caught
``vpu_issue.v``: a write-after-write tag compare   No input can show it: at ages 4 to 6 no
stuck at 0                                         write-after-write hold can arise (the oldest
                                                   offset, 8, minus the age is below 5). A later
                                                   draw proved it equivalent
``vpu_issue.v``: ``iss_imm`` loaded every cycle    No input can show it: the lanes read it only
                                                   with a valid operation; set aside by signoff
clock-gate test enable stuck at 0                  Scan mode only; set aside by signoff
permute reset stage stuck at 1, result clock       Caught by the permute unit's own bench, which
gate test enable stuck at 1, two comparator        checks ``perm_res`` at every edge and resets in
input bits of the maximum tree                     mid-operation
``lane_dot.v``: the second pass's NARROW term      Open, the lane's one control survivor (19
stuck at 1                                         of 20 caught). NARROW uses no products, so
                                                   the extra pass may change nothing visible;
                                                   not yet shown either way
=================================================  ==============================================

Weakness: at a release, extra benches do not count. With the top-level bench
alone the permute unit's control mutants were 4 of 6 caught (66.7%, below the
70% bar), so the release will need the top-level bench to reach the permute
unit's reset stage, or the unit's own bench to become its level's main bench.

Not run: gate-level simulation, which needs the routed netlists.
