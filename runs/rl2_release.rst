RL2: release 1.1, the release run from a clean checkout
=======================================================

The release run of release 1.1 is ``make signoff`` in a checkout of its own
(a work tree of the repository under ``/var/cache``) with an empty build
folder, at 6 threads a level, with ``SIGNOFF_ARGS=--record`` so that
sign-off writes the new figures into runs/signoff.csv; then ``signoff run
--release`` for each configuration. It repeats run R2, whose databases were
lost, with the changes below.

Starts and changes during the run
----------------------------------

- A first start at commit 988851f (2026-12-23, 03:07 UTC) was stopped after
  twelve minutes, in the partitions' clock tree. The project's CI run at
  the same commit had failed sign-off's early constraint check at both
  partitions::

     input_delay/func: iss_byp[0], iss_byp[1], iss_byp[2] and 66 more: [0.05, 0.722] ns as written at SS (min at most 0, max at least 0.722)

  The partitions' minimum input delays of release 1.1 (plan, section
  Partition port budgets) were larger than the sign-off configurations'
  port budgets, which still held every minimum at 0. The configurations
  now hold the derived minimums (commit 5c7ec6c). The same start showed
  why the flow's report and sign-off disagreed on the lane's scan outputs
  in run F4s: a port has no Liberty slew limit and the partitions'
  constraints set none on the design, so an output port's slew was judged
  by no check. The partitions' constraints now set the library's 320 ps on
  the whole design, as the top's do, and every sign-off configuration
  requires it (``max_slew_ns``, commit f74f9e1).
- The run recorded here started at f74f9e1 at 03:19 UTC.
- The lane's flow final report then showed hold -15.0 ps at the slow
  corner from ``scan_in[2]`` to its chain's first ``SI``, and a timing run
  with sign-off's functional constraints at the fast corner -2.75 ps on the
  same pin: the port drove the flop directly, with no buffer. The scan
  stitch joins each ``scan_in`` to its chain's first flop, and only chains
  whose first hop took a hold buffer had one at the port (``scan_in[2]`` and
  ``scan_in[3]`` had none after placement; ``scan_in[3]`` later took a hold
  buffer). The slew ECO now buffers every input port that drives anything
  but a buffer (commit b4688e6). Its first form, one ``HB2xp67`` beside the
  port, drove the 18 fF wire at 555 ps of slew (its own report); the second
  puts a ``BUFx4`` beside the port and an ``HB1xp67`` beside the flop
  (commit 02c4cd9). The make was held (``SIGSTOP``) from 05:13 to 05:55 UTC
  while the lane's ECO stages ran again from its routed database with
  ``make abstract-vpu_lane``, then went on. The permute unit's slew ECO had
  found no unbuffered port, so its result does not depend on the change.
- The pending list changed at commits cc2e400 to f22de83 (below), before
  any target check ran. None of these commits changes an input of the
  permute unit or the top.

Partitions
----------

The two partitions were built side by side from 03:19 UTC, repeating run
R2's figures up to the routed database (the same outlines, cell counts at
placement, hold buffers at the clock tree and detailed-route iterations
within a few of R2's).

======================  ==========================  ==========================
Stage                   ``vpu_lane``                ``vpu_permute``
======================  ==========================  ==========================
outline (die)           105.516 x 138.240 um        66.204 x 138.240 um
placement               29,533 cells, 44.1%,        33,514 cells, 49.0%,
                        setup -2.5 ps               setup -7.9 ps
clock tree              3.4 min                     11.9 min; branch balance
                                                    as in R2
global route            5.3 min; overflow 0;        26.9 min; overflow 0;
                        setup -4.0 ps only on       setup -1.4 ps
                        ``scan_en`` into clock-gate
                        ``SE`` (held at 0 in
                        sign-off)
detailed route          46.9 min: 12,933, 2,732,    37.9 min: 17,723, 5,021,
                        1,900, 56, 8, 8, 0          4,640, 124, 6, 0
setup ECO               18 min: 17 cells to SLVT,   19 min: 614 to SLVT, then
                        then 101 back to LVT and    969 back to LVT and 2,770
                        4,783 LVT to RVT; SLVT      LVT to RVT; SLVT 1.74% to
                        0.90% to 0.64%; leakage     0.72%; leakage of the
                        of the standard cells at    standard cells at the
                        the typical corner 33.04    typical corner 25.23 to
                        to 27.07 uW                 21.11 uW
slew ECO                22 pins over 85% of the     11 drivers resized; no
                        limit, 18 drivers resized;  unbuffered port
                        ``scan_in[2]`` buffered
                        (above)
======================  ==========================  ==========================

The stage times are at 6 threads with the two builds, and later the top,
side by side. ``flow/scripts/hold_breakdown.tcl`` on the ``6_eco``
databases, against run H1 (lane, on F4) and RL1 (permute unit):

=================  ============================  ============================
Class              ``vpu_lane``: H1 -> RL2        ``vpu_permute``: RL1 -> RL2
=================  ============================  ============================
SRAM pins          788 -> 221                    0 -> 0
scan-in hops       6,491 -> 292 (49 of them on   198 in R2 -> 206
                   hops across clock roots)
port inputs        1,654 -> 507 (``tcm_ld_data``  659 in R2 -> 680
                   298, ``perm_res`` 128, issue  (``perm_vs1`` 465,
                   and load-write ports 62)      ``perm_vs2`` 198)
register pairs     100 -> 89                     0 -> 0
total              9,033 / 658.5 um2 ->          1,460 / 136.8 um2 ->
                   1,109 / 108.6 um2             886 / 86.3 um2
=================  ============================  ============================

The port buffer and delay cell of the lane's ``scan_in[2]`` are not named
as hold buffers and are not in the lane's count (2 cells).

Both partitions then passed sign-off with ``--record`` (27 checks at the
lane, 26 at the permute unit; ``lock`` was not applicable, since the
checkout had no lock beside it, and was put in place for the release
runs). The lane: setup +0.9 ps, hold +2.8 ps (both on internal paths: an
ALU result register at the slow corner, and a scan hop into the
dot-product unit at the fast corner). The permute unit: setup +5.8 ps, hold
+4.2 ps, and its port registers within 27.7 ps of the mean clock arrival at
the slow corner (19.5 ps typical, 14.3 ps fast), within the plan's 30 ps.

The project's target check then passed every item at the permute unit, and
found two misses at the lane that stand as open rows in
``signoff/pending``:

- port-register skew 44.4 ps at the slow corner (22.6 ps in release 1.0):
  the lane's ungated registers (the load buffer's 128 data registers and
  the issue-control registers) arrive 35 to 45 ps after the mean clock
  arrival, which the gated registers, most of the lane's, set. Sign-off's
  own bar (55.6 ps) passes it. Which change of release 1.1 moved it was not
  traced in this run.
- spare reach: the hold buffer of ``perm_res[66]`` on the east edge of the
  row band above the SRAM column lies 13.9 um from the nearest spare group,
  against the 10.6 um that groups 15 um apart give. The 47 groups stand at
  most 14.8 um apart and hold 3.50% of the cell area.

The measured growth from synthesis to the routed cell area is 26.5% at the
lane (3,563.0 to 4,507.0 um2) and 14.1% at the permute unit (3,666.8 to
4,185.0 um2), against the 30% and 13% that sized the outlines. Sized from
the measured growth, the lane's core would be 1.9% smaller and the permute
unit's 1.0% larger; both built utilizations lie within the targets'
3 points (lane 47.5% against 48%, permute unit 51.0% against 50%), and the
outlines are kept as built.

Top
---

The top was built from 05:56 UTC on the partitions' views of this run. Its
outline follows from theirs: die 540.594 x 274.320 um (148,296 um2, against
156,014 um2 in release 1.0), 12 um channels, aspect 1.97:1. Placement
8,106 cells at 47.5%; clock tree 3.5 min; global route 6.3 min, overflow 0,
671 hold buffers in its last pass with hold met by 24.4 ps at the fast
corner (the flow's margin is 25); detailed route 31.8 min, 3,609, 531, 364,
5 and 0 violations (7 iterations and 32.0 min in release 1.0).

After the detailed route the flow's final report showed hold -20.5 ps at
the fast corner from the top's ``scan_in[9]`` through its input buffer into
lane 0's ``scan_in[6]``. The clock net that feeds lane 0's pin buffer
(``clknet_1_0_0_clk``, 46 fF) reached that buffer with 257 ps of slew and
86 ps of wire delay, so lane 0's clock arrived later than the global
route's estimate, and the few hold paths into lane 0's scan inputs, which
have no cell of their own to slow, lost their margin. The setup ECO's swaps
and the hold ECO's faster pin buffer for lane 0 left -9.3 ps in the flow's
view (-5.2 ps in a timing run with the fast corner alone). The hold ECO now
puts a hold-delay cell, sized from the missing delay up to 10 ps, at each
endpoint that still misses, and the slew ECO legalizes it and routes its
nets (commit b043596): five cells on lane 0's ``scan_in[3]`` to
``scan_in[7]`` (one ``HB1xp67``, three ``HB2xp67``, one ``HB3xp67``). The
first attempt at this stage was killed by the kernel for want of memory
while the B0 lane's ECO and two partition sign-offs ran beside it
(``Out of memory: Killed process 4369 (openroad.bin) ... anon-rss:13410284kB``);
the top's ECO stages were run again from its routed database alone with
``make abstract-vpu_top``. The slew ECO's detailed route then went 83, 83,
2, 2 and 0 violations, and its report gave hold -0.4 ps at the fast corner
in the flow's view with both corners loaded.

The setup ECO, now timing the functional mode with ``scan_en`` at 0, swapped
262 cells to SLVT, then gave back 312 to LVT and 2,765 LVT to RVT: SLVT
2.64% to 2.16% of 10,498 cells (7.0% in release 1.0), leakage of the top's
standard cells at the typical corner 13.89 to 8.26 uW in the flow's figure.

``hold_breakdown.tcl`` on the top's ``6_eco``: 1,813 hold buffers, 165.4
um2 (2,232 and 205.0 um2 in run RL1): ``tcm_ld_data`` to the lanes' pins 788
(1,097 in RL1), ``perm_res`` from the permute unit into the lanes 263 (329),
scan-in hops 561 (562), the top's own ports 183 and register pairs 6. No
hold buffer stands at the lanes' issue-control or load-write pins or at the
permute unit's control pins, whose minimum input delays release 1.1 raised
(review row R14): the top's own paths to them are long enough. The five
hold-delay cells of the hold ECO are named ``hold_eco_N`` and are not in
the count.

B0 lane
-------

The B0 lane's ECO took 26 spares, as many as in release 1.0 (7 NOR4, 8
AND4, 4 NAND3, 4 OA21, 3 AND2), and its scratch route of the 111
changed nets (37 minutes at 6 threads, the A0 nets held as special wiring)
stopped with 6 end-of-line keep-out markers on M2, each between a changed
net and a held A0 net::

   [ERROR FLW-0977] ECO: 6 routing violations, listed in .../eco_b0_lane_drc.rpt

Run B5 had found that such markers come from the held wiring itself (a held
net is drawn box by box, and each box end is a line end to the rule), and
that the router's checker does not mark them once both nets are regular
wires. The ECO now goes on when every marker of the scratch route has a
held net on one side, and the corner repair's checker, with every net a
regular wire, judges them; the ECO fails if that checker leaves any marker
on a changed net (commit b34944e). The counting procedure was tried on this
run's marker report with the two neighbours taken as changed nets too, and
then counted 0 of the 6 as held, so that the ECO stops as before. With the
change, the corner repair drew out 52 line ends in one round and left 0
markers on changed nets; no instance moved, no wire below M2 was drawn,
and the changed paths kept 58.0 ps of setup slack at the least (the ECO's
own report; accumulator bit 3, 121.1 ps in A0).

Sign-off of the B0 lane (``--record``) then failed one check:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 6 pins over; worst spare_02_07_AND4x1/D 0.3651 ns (at most 0.32), spare_03_04_NOR4xp25/Y 0.365 ns (at most 0.32)
   SIGNOFF FAIL vpu_lane_b0 (not signed off): 28 passed; failed: electrical

A ``NOR4xp25`` spare drives an ``AND4`` spare about 25 um away: the ECO takes
for each new gate the free spare nearest to its own inputs and loads, and in
the smaller outline the two nearest lie apart. This stands in
``signoff/pending``; its fix (a stronger spare, or the second gate chosen
near the first) was not made in this run. The B0 lane's own checks pass:
the spare count (26 against 30), the GDS XOR at M1 and below (23 layers in
62 s), the scan shift through its eight chains and the four-state reset
check on its netlist.

Top sign-off and the checks across the hierarchy
-------------------------------------------------

The A0 top's sign-off with ``--record``, alone on the machine but for the
flat-timing runs:

.. code-block:: text

   SIGNOFF PASS vpu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... power_mw=253.85 period_ns=1.111 setup_slack_ns=0.019896 hold_slack_ns=0.006297 timed_endpoints=8378 ...

Its ``--release`` run on the same databases, with the lock in place beside
the checkout, then passed::

   SIGNOFF PASS vpu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

as had the lane's and the permute unit's (``SIGNOFF PASS vpu_lane: 29
passed``, ``SIGNOFF PASS vpu_permute: 28 passed``).

Static IR drop of the top 1.213% VDD and 1.117% VSS, with the worst
partition's own 1.697% and 1.588% against 3%; its port registers within
21.6 ps of the mean. The target check passes all nine items at the top.

Flat timing of the A0 levels (``scripts/flat_timing.tcl``):

=======  ======  ==============  =============  ===================================
Mode     Corner  Setup (ns)      Hold (ns)      Worst setup path
=======  ======  ==============  =============  ===================================
func     slow    -0.031 (FAIL)   +0.029         ``tcm_st_ready`` into lane 3
func     fast    +0.228          +0.003
shift    slow    +3.999          +0.029
shift    fast    +4.378          +0.003
=======  ======  ==============  =============  ===================================

The failing path: the top's port budget puts ``tcm_st_ready`` at 555 ps
after the mean clock arrival; the top's input buffer and three repeaters
take it to lane 3's pin in another 262 ps, and inside the lane an input
buffer, an ``OR3``, a 119 ps ``HB4xp67`` hold-delay cell, an ``OAI21`` and
an ``AND4`` take it to the store FIFO's ``count_q[3]``, while the clock's
last stage to lane 3 (through its pin buffer) takes 127 ps. Into lanes 2
and 1 the same path passes by 7 and 18 ps. Each level passes alone against
its own budget, so the miss lies in how the lane's 755 ps outside budget and
the top's wire to the far lane add up; it stands in ``signoff/pending``.

The scan shift through all 39 chains of the top with the partitions, and the
four-state reset check on the top's RTL and netlist, pass.

Not run in RL2
--------------

- The B0 top (``make eco-b0-vpu_top``), its sign-off, its flat timing in
  both modes at both corners, its scan and reset checks, the top's spare
  count and GDS XOR, and ``make handoff``: the B0 top is made from the B0
  lane, which does not sign off.
- ``scripts/signoff.sh top`` as a whole: its A0 steps were run one by one
  as listed above, with the same commands, beside the top's sign-off.
- The bad-input runs of the project's checks (``tests/*/run_bad.sh``) were
  not repeated on this build.
- ``make signoff`` itself ran from 03:19 to 06:59 UTC and ended with exit 2
  once the top was built, since the B0 lane's ECO had failed; the later
  stages of its rule were run by hand as above.
