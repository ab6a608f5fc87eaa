Lherzolite-VPU design review
============================

The plan was reviewed before design work, against the requirements alone, by
working concrete cases through it. The recovery plan of release 1.1 was
reviewed the same way before its first run (rows R14 and R15). Each finding below gives the failing case,
its severity, the fix in the specification (or the reason for none) and the
test or run that covers it. Bench runs are named by their plusargs
(``+test=NAME``) and belong to the top-level testbench. Flow runs are recorded
under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - With ``tcm_st_ready`` low, stores issued in consecutive cycles pass a
       "FIFO full" check made at issue, because a store reaches the lane FIFO
       four cycles later, and overflow it. A load buffer whose space is read
       from the lanes fails the same way.
     - The top counts store credits at issue (stores issued minus beats sent)
       and load-buffer entries (beats accepted minus loads written). The store
       FIFOs hold 8 entries, which covers the credit loop at one store per
       cycle.
     - ``+test=loadstore`` (handshakes held off and released under a load and
       a store in every bundle, every beat and register checked)
   * - R2
     - serious
     - A lane that learns of a store handshake one cycle late drives the beat
       just taken again, so the TCM takes it twice or stores run at half rate.
     - ``tcm_st_ready`` goes unregistered into each lane's FIFO pop, the one
       exception to registered partition ports, with an input budget of 755 ps
       at the lane.
     - ``+test=loadstore`` (one store per cycle with ``tcm_st_ready``
       toggling); the lane's placed timing of the pop path
   * - R3
     - serious
     - ``add v4 = v1 + v2`` with a load of v4 in the same bundle: if the TCM
       answers at once, the load lands before the add's write and v4 ends as
       the sum. Write after write at issue cannot see it, because the load's
       slot is chosen when its data arrives.
     - A load is written only after every older write to its register, its
       own bundle's operation included, and after its bundle's reads. When one
       bundle's operation and load name one register, the load is the final
       value.
     - ``+test=loadstore`` (ALU, MAC and permute destinations equal to the
       load destination, same and earlier bundles, TCM answering at once and
       late); ``+test=random``
   * - R4
     - serious
     - ``bnd_ready`` from a register leaves no path from ``rst_n``, so a
       bundle is handshaken at the edge that resets the skid buffer and is
       lost, and reset stages stretch this over several cycles.
     - Resets are specified in sampled terms: a handshake at the edge that
       samples ``rst_n`` low is discarded, the partitions reset two edges later,
       and the readies rise only after every partition has released.
     - ``+test=reset_clk``, ``+test=reset_aclk`` (mid-traffic, valid high at
       the reset edge, an access in the first cycle after each reset)
   * - R5
     - serious
     - Half-to-even rounding in B0 needs the accumulator's bits 14 to 0 where
       narrowing rounds. If A0 does not read them there, synthesis removes
       them and B0 cannot rebuild them from 30 spare gates.
     - NARROW takes its accumulator through the vs3 slot and rounds in the
       shared accumulate adder, so the bits are live. The rounding decision is
       the kept module ``lane_round``, whose inputs include those bits.
     - ``+test=mac`` (exact halves of both parities and signs, saturation) on
       A0 and on B0 (``signoff/vpu_top_b0.toml``); ``tests/narrow`` (every
       half and every value that saturates, both steppings); the netlist
       check ``scripts/check_round_nets.py`` on the lane's synthesized netlist
   * - R6
     - serious
     - B0 makes conflict patterns that A0 never shows (vs1 and vs2 both v4, vs3
       v8: pair 1-2 clear, 1-3 and 2-3 set). A scheduler right for every A0
       pattern can give slot 3 a second read step but only one extra cycle.
     - The six pair nets come from the kept module ``vpu_pair_conflict``. The
       scheduler gives each slot a step and takes the highest step plus one
       read cycles, for every combination of the nets.
     - ``tests/read_sched`` (all 1,024 net and slot patterns, then the
       scheduler behind each stepping's ``vpu_pair_conflict``, and a
       deliberately wrong scheduler that it must reject); ``+test=bank`` on
       A0 and B0 (two sources on one register in every bank and thread)
   * - R7
     - serious
     - Four threads in round robin, each reusing one accumulator, make every
       DOT depend on the one four bundles earlier, which no bypass source
       serves, so four DOTs take six cycles.
     - No hardware change: the bypass has five sources. The reuse rule is
       specified (a DOT reading an accumulator written by a DOT 1, 2, 4 or 5
       bundles earlier is held), and register-blocked kernels keep at least
       two accumulators per thread.
     - ``+test=workload`` (figures ``macs_per_cycle`` and
       ``mac_utilization_pct``); ``+test=hazard`` (held cycles measured against
       the rule)
   * - R8
     - serious
     - A lane 112 um tall holds exactly a column of four 28 um SRAMs, which is
       not a whole number of rows and leaves no margin, so the macros cannot be
       placed legally.
     - The lane outline follows from the SRAM column and the first synthesis
       (plan, section Floorplan), and the permute unit matches its height.
     - First synthesis cell counts against the outline (``runs/``); the
       floorplan check ``scripts/check_floorplan.py``; placement of every
       level
   * - R9
     - serious
     - Lane 0's permute port must run up a 10 um channel beside lane 1, about
       480 vertical tracks for at least 384 wires, with two turns.
     - The port carries only 12 bits of each vs2 word (304 wires), channels are
       12 um, and lanes 0 and 3 enter the permute unit's north edge.
     - Trial global route of the placed top with no overflow (``make
       trial-route-vpu_top``, run P3 in ``runs/``)
   * - R10
     - minor
     - At distance 3 a dependent ALU operation takes age 3 from the bypass,
       yet its bank read falls on the producer's write edge and returns
       unknown data.
     - A slot that takes a bypass source does not read its bank.
     - The project's SRAM model reports a read of an address written at the
       same edge as an error, in every bench run and gate-level simulation,
       from the first edge at which both its ports are idle (before the
       lane's reset arrives its enables come from flops of any start value)
   * - R11
     - minor
     - Narrowing moves elements 2 and 3 across bit 64, against the claim that
       nothing crosses it.
     - The claim names narrowing and the permute port; the narrowing logic and
       its spares sit at the lane centre.
     - Lane placement picture (run P1 in ``runs/``); the spare groups at the
       lane centre are not placed yet
   * - R12
     - minor
     - The top's 3% of spares spread thinly over a wide band leaves too few
       gates near issue for change (a), and far spares cost delay against the
       80 ps reserve.
     - The top's own logic is one compact region above the permute unit.
     - Top placement picture (run P3 in ``runs/``) and the target check's
       spare groups; the B0 change on the routed top uses spares 0.4 to
       15.4 um from their anchors and leaves +51.0 ps on the changed paths
       (runs F10 and B4), after run B2 showed that the first 80 ps reserve
       was too small
   * - R13
     - serious
     - ``clk`` and ``aclk`` reach their pins through separate branches of the
       core's clock network, yet the plan took their edges as coincident
       there. With ``aclk`` 25 ps late at the fast corner, a ``clk`` to
       ``aclk`` counter path signed off at 0 ps of hold slack misses by
       17 ps, and an early ``aclk`` does the same to ``aclk`` to ``clk``
       paths such as CTRL.HOLD. Block sign-off starts both clocks at time
       zero and cannot see it.
     - The core keeps the pin skew within 30 ps either way (plan, section
       Clocks). The top's functional constraints add it to the setup and
       hold uncertainty of the crossing paths in both directions.
     - Sign-off timing of the top with those constraints; on the placed top
       the worst fast-corner hold slack from ``aclk`` to ``clk`` fell from
       21.7 to -8.3 ps, left to hold repair after the clock tree
   * - R14
     - serious
     - Every partition input had a minimum delay of 0, although the top's
       own shortest path to a lane's issue inputs takes at least 93.8 ps at
       the fast corner (run RL1), so each lane padded them for a path that
       cannot occur (279 hold buffers a lane). A first derivation in flat
       timing also counted the skew between the levels' clock trees and the
       lanes' own clock-to-output delay, which no budget holds: the permute
       unit's operand inputs read 134 ps, of which 64 ps were tree skew and
       70 ps the lanes' own path, and a rebuilt top tree could take 35 ps of
       it from all 704 pins. With a 25 ps guard the top would also have
       padded pins with less than 36 ps to spare.
     - A partition's minimum input delay is the top's own shortest path to
       the pin, from a top port, a top register's clock pin or the
       launching partition's pin, less 40 ps (plan, section Partition port
       budgets), the same in both modes. The permute unit's operand inputs
       stay at 0. The top's own port budgets stay as they are. The
       partitions' sign-off configurations hold the constraints to these
       minimums, since sign-off's constraint check held them to 0 and
       failed the new constraints (seen in the early check in CI).
     - Sign-off's constraint check at the partitions (early in CI and at
       sign-off); flat timing in both modes at both corners; the top's hold repair at
       the partitions' pins and the count of the top's hold buffers at those
       pins in the run record of release 1.1
   * - R15
     - minor
     - Balancing only the permute unit's gated branches to the latest one
       moves its mean arrival to about 260.5 ps at the slow corner, while
       its ungated registers, among them the reset register behind
       ``rst_n``, a port register, stay as early as 233.6 ps, 26.9 ps from
       the mean against the 30 ps bound.
     - The balance takes the ungated tree's leaf nets that drive only
       registers as branches of their own, so that they are delayed with
       the gated branches.
     - The port-register skew in sign-off and the target check at every
       corner on the rebuilt permute unit; the branch means in the clock
       tree stage's log
