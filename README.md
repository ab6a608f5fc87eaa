# Lherzolite-VPU

The Lherzolite-VPU is the 512-bit vector execution cluster of the inference
core, with one instance per core. It takes one decoded bundle per cycle from
the front end, reads up to four vector registers from a banked register file,
executes one vector operation in four 128-bit lanes or in the permute/reduce
unit, and loads from and stores to the vector TCM over 512-bit valid/ready
buses. It is built in ASAP7 at 900 MHz as three hardened levels: four copies of
the lane partition `vpu_lane` (each with eight 64x64 register-file SRAMs, the
bypass network, the ALU and an INT8 dot-product unit), the permute/reduce
partition `vpu_permute`, and the top `vpu_top` with issue and the AXI4-Lite
registers.

![vpu_top after routing](runs/img/vpu_top_final.png)

*`vpu_top` routed (run F10, drawn pixel for pixel the same from the release run RL1): lanes 0 to 3 and the permute unit along the
south edge, the lanes' permute ports in the channels and along the row's
north edge, the top's own logic above the permute unit, and the keep-out
west of it. The partitions show as their abstracts.*

**Status.** Release 1.0 (run RL1, commit feb91b5) is the current release:
every level of both steppings signs off under `signoff run --release`, with
one item of the project's own target check open (the permute unit's port
registers up to 32.0 ps from the mean clock arrival, against the plan's
30 ps). Release 1.1, the first recovery pass after it, is in work on `main`.
Its release run RL2 has built every A0 level from a clean checkout: the
lane, the permute unit and the top give `SIGNOFF PASS` under `--release`
(29, 28 and 30 checks), with the lane's hold buffers down from 9,033 to 1,109, the
permute unit's port-register skew closed (27.7 ps) and both outlines
smaller. The B0 stepping is not finished: the
B0 lane's ECO leaves 6 pins of one spare-to-spare net over the 320 ps slew
limit, and the B0 top has not been made from the new databases. Two target
items of the rebuilt lane miss (port-register skew 44.4 ps, one hold buffer
13.9 um from a spare group), and flat timing of the A0 levels misses setup
by 30.9 ps in the functional mode at the slow corner (`tcm_st_ready` into
lane 3); these stand in `signoff/pending`, as does the B0 lane's slew. The section on run RL2 below and its record give the figures.

## Releases

| Release | Commit | Run | What changed |
|---|---|---|---|
| 1.0 | feb91b5 | RL1 | first release: every level of both steppings signed off under `--release`, the permute unit's port-register skew open (32.0 ps against 30) |

A checkout of a release's commit rebuilds it with `make signoff`. Release 1.1
(hold-buffer, leakage and area recovery, and the permute unit's port-register
skew) is in work on `main`. Its release run RL2 (below) has built every A0
level and signed it off under `--release`, but not yet the B0 stepping, so release 1.0 stays the current release, and the targets table
further down gives release 1.0's figures.

## Release 1.1 in work: run RL2 against release 1.0

Run RL2 is `make signoff` from a clean checkout of `main` (record in
[runs/rl2_release.rst](runs/rl2_release.rst)), with scripted fixes made
during the run and the stages after them run again by hand, as the record
says. Figures are sign-off's unless the row says otherwise; "1.0" is run
RL1 (hold buffers from run H1 for the lane).

| Figure | `vpu_lane` 1.0 | `vpu_lane` RL2 | `vpu_permute` 1.0 | `vpu_permute` RL2 |
|---|---|---|---|---|
| placed cells | 39,103 | 31,629 | 34,989 | 34,665 |
| hold buffers (`hold_breakdown.tcl`) | 9,033 (658.5 um2) | 1,109 (108.6 um2) | 1,460 (136.8 um2) | 886 (86.3 um2) |
| SLVT share (target check) | 1.0% | 0.6% | 3.0% | 0.7% |
| leakage at the typical corner | 1.068 mW (with the SRAMs) | 1.061 mW (standard cells 27.07 uW, flow's figure) | 0.0314 mW | 0.0205 mW |
| total power | 59.59 mW | 59.04 mW | 13.95 mW | 13.67 mW |
| cell area | 5,014 um2 | 4,507 um2 | 4,222 um2 | 4,185 um2 |
| die area | 15,589 um2 (109.35 x 142.56) | 14,587 um2 (105.52 x 138.24) | 9,392 um2 (65.88 x 142.56) | 9,152 um2 (66.20 x 138.24) |
| utilization | 47.8% | 47.5% | 50.1% | 51.0% |
| setup / hold slack | +6.9 / +11.0 ps | +0.9 / +2.8 ps | +2.2 / +6.9 ps | +5.8 / +4.2 ps |
| port-register skew (plan: 30 ps) | 22.6 ps | 44.4 ps (open) | 32.0 ps (open) | 27.7 ps |
| static IR drop | 0.48% | 0.48% | 0.89% | 0.32% |
| detailed-route iterations | 7 (13,779 to 0) | 7 (12,933 to 0) | 5 (17,936 to 0) | 6 (17,723 to 0) |
| detailed-route time | 37.4 min | 46.9 min | 32.9 min | 37.9 min |
| `--release` | PASS, 29 checks | PASS, 29 checks | PASS, 28 checks | PASS, 28 checks |

| Figure | `vpu_top` 1.0 | `vpu_top` RL2 |
|---|---|---|
| placed cells (its own) | 10,818 | 10,503 |
| hold buffers (`hold_breakdown.tcl`) | 2,232 (205.0 um2) | 1,813 (165.4 um2), and 5 hold-delay cells of the hold ECO |
| SLVT share (target check) | 7.0% | 2.2% |
| leakage at the typical corner (its own cells) | 0.0204 mW | 0.0090 mW |
| total power (with the partitions) | 256.45 mW | 253.85 mW |
| cell area (its own) | 1,323 um2 | 1,300 um2 |
| die area | 156,014 um2 (555.61 x 280.80) | 148,296 um2 (540.594 x 274.320) |
| setup / hold slack | +24.8 / +5.2 ps | +19.9 / +6.3 ps |
| port-register skew | 17.7 ps | 21.6 ps |
| static IR drop, top alone | 1.04% VDD, 1.11% VSS | 1.21% VDD, 1.12% VSS |
| detailed-route iterations, time | 7 (3,381 to 0), 32.0 min | 5 (3,609 to 0), 31.8 min |
| flat timing, A0, functional mode, slow corner | +0.68 ps | -30.9 ps (`tcm_st_ready` into lane 3; open) |
| flat timing, A0, hold at the fast corner | +7 ps | +3 ps |
| sign-off | PASS, 30 checks (`--release`) | PASS, 30 checks (`--release`) |

The lane's hold buffers fell to 12% of release 1.0's, within the aim of
3,000 (the four lanes, the permute unit and the top together: from 39,824
to 7,135). The permute unit's port-register skew, open in release 1.0, now
passes (27.7 ps), and the top passes all nine items of the target check.
Still open on `main`, each listed below and in `signoff/pending` where a
check judges it: two target items at the lane (port-register skew 44.4 ps,
cause not yet traced; one hold buffer 13.9 um from the nearest spare group
against 10.6 um), flat timing of the A0 levels in the functional mode at
the slow corner (-30.9 ps from `tcm_st_ready` into lane 3), and the B0
stepping (the B0 lane's slew on one spare-to-spare net; the B0 top not
made).

## RTL freeze

The RTL is frozen at commit bdb7f8a. From here on an RTL change needs a reason
from a report, a review or a failing test. Three have been made since:

| Commit | Change | Reason |
|---|---|---|
| afd890c | a fourth scan chain in the permute unit, joined to top scan port 38 | its three chains held 599 of 600 flops (run F5) |
| 7d5d45c | `vpu_issue` reads the load's reservation word whole before taking its bit | Yosys took the bit select from 0, so the top's netlists granted load writes one slot early and four gate-level tests failed (run G1) |
| b1dc03f | `vpu_counters` loads each counter with its own event at the first `clk` edge of a CLEAR, and counts from the second | the slave's clear register lasts a whole `aclk` cycle, so the counters were cleared at the two `clk` edges after the write's edge and lost those events; the testbench's `axil` phase "CLEAR loses only the event at its own edge" failed in both steppings |

## Outlines

The outlines follow from the utilization targets and the growth between
synthesis and the routed layout. Release 1.1 sizes them from release 1.0's
measured growth (40.7% in the lane, 15.1% in the permute unit, run RL1) less
the hold buffers that it returns: 30% and 13%. Run RL2 measured 26.5% and
14.1%, and its routed utilizations lie within the targets' 3 points.

| Level | Cells (synthesis) | Cell area | SRAM area | Outline (die), release 1.1 | Release 1.0 | From |
|---|---|---|---|---|---|---|
| `vpu_lane` | 26,999 and 8 SRAMs | 3,563.0 um2 | 1,872.6 um2 | 105.516 x 138.240 um | 109.35 x 142.56 um | 48% of 130% of the cells plus the SRAMs, at 1:1.3 |
| `vpu_permute` | 31,107 | 3,666.8 um2 | none | 66.204 x 138.240 um | 65.88 x 142.56 um | 50% of 113% of the cells, at the lanes' height |
| `vpu_top` | 5,563 of its own | 726.3 um2 | inside the lanes | 540.594 x 274.320 um | 555.61 x 280.80 um | the partition row with 12 um channels, at 2:1 |

## Targets and results

Release 1.0's figures. Each figure names the run that produced it (records in [runs/](runs/README.rst)). The release run RL1 repeated the figures of runs F4s, F11, F10 and B8 where it measured them. Release 1.1's run RL2 is compared with them in the section above.

| Target | Specified | Measured | Run |
|---|---|---|---|
| Clock | 900 MHz (1.111 ns) at SS, 0.63 V, 100 C | sign-off setup / hold: lane +6.9 / +11.0 ps, permute +2.2 / +6.9 ps, top +24.8 / +5.2 ps; B0 lane +7.1 / +11.2 ps, B0 top +25.3 / +5.0 ps; flat timing of the three levels together passes in both modes at both corners for both steppings (A0 functional mode at SS +0.68 ps, B0 +1.5 ps; hold at FF +7 ps) | RL1 (as F4s, F11, F10, B8) |
| Uncertainty | setup 33 ps, hold 8 ps | in every SDC, with 5% derates; clk-aclk crossings add 30 ps of pin skew (63 and 38 ps) | constraints |
| Port budgets | bundle 500, ready 555, TCM 445, AXI4-Lite 1,000 ps | in the SDC of every level; port-register skew lane 22.6 ps, permute 32.0 ps, top 17.7 ps (plan: at most 30; the permute unit's missed) | E1, RL1 |
| Cells (estimate) | lane 22,000, permute 19,000, top 10,000 | synthesis: lane 26,999 (+23%), permute 31,108 (+64%), top 5,563 (-44%); routed: lane 39,103, permute 34,989, top 10,818 cells with scan, spares, tree and hold buffers (taps not counted at the top) | S1, F4s, F7, F10 |
| MULTS_PER_LANE | 8 or 16, nearest the lane estimate | 8: lane 24,927 cells, against 27,143 with 16 | S1 |
| Sustained INT8 MACs per cycle | at least 30.4 (locked goal) | 31.43 | bench `+test=workload` |
| MAC utilization | at least 95% | 98.21% | bench `+test=workload` |
| Utilization | lanes 48%, permute 50% | lane 47.8%, permute 50.1% routed | RL1 |
| Channels between partitions | at most 12 um | 11.6 um; global route with no overflow | F6 |
| Aspect | top about 2:1, lanes 1:1.3 portrait | top 555.6 x 280.8 um (1.98:1), lane 109.35 x 142.56 um (1:1.30) | F4, F6 |
| Outline (locked goal) | lane at most 15,600, permute 9,700, top 157,000 um2 | lane 15,589, permute 9,392, top 156,014 um2 | F4s, F7, F10 |
| Routing layers | partitions M6, top M7, M8 and M9 power | lane and permute routed on M2 to M6, top on M2 to M7, M8 and M9 only in the grid | F4s, F7, F6 |
| SLVT | at most 28% of cells | lane 1.0%, permute 3.0%, top 7.0% routed, after their setup ECOs | RL1 |
| Static IR drop | 3% per rail (1.0% + 2.0%) | lane 0.48%, permute 0.89%, top 1.04% VDD and 1.11% VSS at sign-off with the bumps' feed points (with the worst partition's own drop, 1.93% VDD and 1.79% VSS against 3%) | RL1 (as F4s, F7, F10) |
| Scan chains | at most 600 flops | lane 8 (longest 531), permute 4 (449), top 3 of its own (longest 325, one on `aclk`); the shift simulation passes through every chain of each routed level, all 39 at the top, in both steppings | RL1 |
| Spares | 3% of cell area, groups 15 um apart | lane 3.20%, permute 3.76%, top 3.98% of the routed cell area, groups at most 13.4 um apart (the top's over its own logic area only); B0 uses 26 in each lane and 22 in the top, against 30 | RL1 |
| DRC, LVS | no error | every level of both steppings: router 0, DRC and LVS pass (the deck runs on a sample of windows; the top's 325 of 1,624); the B0 top's corner-spacing conflicts are gone | RL1 |
| Coverage | 90% lines and branches | top 99.6% / 99.2%, lane 100% / 100%, permute 100% / 100% | B1, CI |
| Mutants | 26 of 30 and 14 of 20 | top 30/30 and 20/20; lane 30/30 and 19/20; permute 30/30 and 6/6 with its own bench, now the level's bench | B1 |

## What is closed and what is open

Closed:

- Release 1.1 on `main` (run RL2): the lane takes the closure settings
  (hold margin 10 ps with the kit's hold-delay cells, slew and capacitance
  margins, fanout limit 32, no named-net slew ECO), scan chains ordered by
  clock-gating group within each slice, the SRAMs' clock fed from the
  register tree, and the partitions' minimum input delays derived from the
  top's own paths (review row R14), which their sign-off configurations now
  hold. The lane routes without naming a net, with 1,109 hold buffers; the
  permute unit's branch balance (review row R15) brings its port registers
  within 27.7 ps of the mean at every corner. The partitions' constraints set
  the library's 320 ps slew limit on the whole design, so sign-off now
  judges the ports too: the lane's scan outputs at 402 ps in F4s were seen
  only by the flow's report because a port has no Liberty limit. The setup
  ECO times the functional mode as sign-off does and gives back SLVT and LVT
  cells that the counted paths do not need (SLVT lane 0.6%, permute 0.7%,
  top 2.2%). The slew ECO buffers any input port left on a cell other than a
  buffer, and the top's hold ECO puts hold-delay cells where swaps cannot
  mend a path. The A0 lane, permute unit and top give `SIGNOFF PASS` under
  `--release`.

- The specification ([doc/plan.rst](doc/plan.rst)) and the interface
  ([doc/interface.rst](doc/interface.rst)) for both steppings, the integration
  notes ([doc/integration.rst](doc/integration.rst)) and the review table
  ([doc/design_review.rst](doc/design_review.rst)).
- The reference model (`model/`, both steppings), the RTL (`rtl/`, frozen at
  bdb7f8a with the two changes above) and the self-checking testbench
  (`tb/vpu_tb.sv`, `+stepping=B0` for B0), which passes at every level.
- The release run (RL1): `make signoff` from an empty build folder, then
  `signoff run --release` for each configuration, gives `SIGNOFF PASS` at
  the lane (29 checks), the permute unit (28), the top (30), the B0 lane
  (30) and the B0 top (31). Every level repeated its earlier figures:
  the lane's run F4s, the permute unit's F11, the top's F10 and the B0
  lane's B8. The lane's slew ECO is part of `make eco-LEVEL` and routes
  through the router's missing access points by clearing the nets it
  names.
- The permute unit's detailed route converges in five iterations (17,936,
  4,993, 4,349, 157, 0) at a placement density near its utilization with a
  thinner grid (P5), and its hold repair took 5 minutes and 1,460 buffers
  instead of 72 minutes and 4,599 (H1).
- The top's sign-off covers setup (+24.8 ps), hold (+5.2 ps), slew at every
  pin, static IR drop (1.04% VDD, 1.11% VSS against 2.0%), gate-level
  simulation of all 12 tests, equivalence, the RTL match, mutants, DRC,
  LVS, routing and `levels`. The pair-conflict paths keep their 160 ps
  reserve for B0.
- The project's own checks on the release build: the scan shift through
  every chain of each level (all 39 at the top) and the four-state reset
  check, in both steppings, and the target check, which passes every item
  at every level but the permute unit's port-register skew (open, below).
- Flat timing of the three levels (F11, RL1): passes in both modes at both
  corners, for both steppings. Its last miss, 29.6 ps of setup on two scan inputs of
  the permute unit, came from the top's port buffer and wire, which the
  unit's input budget does not hold, behind 200 ps hold cells with 74 to
  91 ps of hold slack; a scripted stage (`eco_input.tcl`, part of `make
  eco-LEVEL`) now keeps 80 ps of setup slack on those inputs by threshold
  swaps, and the unit still signs off with the same figures.
- Causes of the top's earlier failures, each fixed in the repository: the
  grid (T3), a Yosys fault on a bit select of a register-array word, which
  made the netlists grant load writes one slot early (G1), the partition
  views' lost derate and clock slew (H2), the partitions' input pins, which
  no transition limit covered, and the hold lost after routing (F9).
- B0 is built by make from A0's routed databases (`make eco-b0-vpu_lane`,
  `make eco-b0-vpu_top`): only the changed nets are routed, with every other
  net held (B2). The lane uses 26 spares and the top 22, no cell is moved or
  resized, and the XOR at M1 and below finds no difference in the lane or
  the top (RL1; the top's in 32 minutes). Both B0
  layouts pass equivalence with a netlist synthesised from B0's RTL and the
  B0 bench at gate level; the B0 top meets setup on the changed paths
  (B4), where the top's earlier settings left it 75.4 ps short (B2, F10).
  The ECO finds copies of a conflict gate that timing repair cloned and
  changes them too (B4).
- B0 lane (B8): `SIGNOFF PASS`, 29 checks, among them equivalence, the B0
  bench at gate level, `frozen`, DRC and routing. After routing, the ECO
  draws each new line end that the router's checker finds in a
  corner-spacing conflict with an A0 wire out past the other end, in rounds
  of the checker, and takes back any that brings a new marker (36 conflicts
  to 0 in three rounds; the top's 19 to 0 in one). Pins whose A0 via stood
  out of them are routed with their shapes above M1 as obstructions, so
  that via comes back. The B0 top was made the same way, and signs off in
  the release run with `drc`, `routing` and `levels` passing.
- B0: the patches in `eco/`, `make rtl-b0`, B0 test cases and the exhaustive
  narrowing and read-step tests for both steppings, run in CI; the spare
  count and GDS XOR checks with their bad-input runs (`tests/eco_checks/`).
- `make handoff` writes the views of both steppings; it was run on the
  release run's databases (9 files for each stepping and level).
- A whole `make signoff` in the new order from a clean checkout of
  feb91b5 ended with exit 0 in 3 h 59 min, with the permute unit's
  port-register skew open as listed (release check in the record of run
  RL1). `scripts/signoff.sh` counts a step whose only misses are rows of
  `signoff/pending` as passed, and its summary line says how many passed
  with an open row.

Open (each in `signoff/pending` with its figure, where sign-off or an own
check judges it):

- Flat timing passed with less than 2 ps on two lane inputs in the
  functional mode at the slow corner in release 1.0 (`tcm_ld_valid` into
  lane 3, +0.68 ps in RL1; `tcm_st_ready`, +1.3 ps in F11). In run RL2 it
  fails there: `tcm_st_ready` into lane 3's store FIFO count misses setup
  by 30.9 ps (into lanes 2 and 1: +7 and +18 ps). The top's wire from the
  centre pin to lane 3 takes 262 ps through four buffers, the clock's last
  stage, through lane 3's pin buffer, 127 ps, and inside the lane the path
  carries a hold-delay cell of 119 ps at the slow corner. The other three
  flat runs of A0 pass (functional hold +3 ps at the fast corner; shift
  mode +4.0 ns setup and +3 ps hold); the B0 runs were not made.
- Release 1.0 only: the permute unit's port registers lie up to 32.0 ps from
  the mean clock arrival, over the plan's 30 ps (27.7 ps in run RL2, so the
  row has left `signoff/pending` on `main`).
- Release 1.1 (run RL2): the rebuilt lane's port registers lie up to 44.4 ps
  from the mean clock arrival (22.6 ps in 1.0): the ungated load-buffer and
  issue registers arrive 35 to 45 ps after the mean that the gated
  registers set. Sign-off's own bar (55.6 ps) passes it. The cause within
  release 1.1's changes is not traced yet.
- Release 1.1 (run RL2): one hold buffer of the lane (`perm_res[66]`, on the
  east edge of the band above the SRAMs) lies 13.9 um from the nearest spare
  group, against the 10.6 um that groups 15 um apart give.
- Release 1.1 (run RL2): the B0 lane's ECO leaves one net from a `NOR4xp25`
  spare to an `AND4` spare about 25 um away at 365 ps of slew at the slow
  corner (6 pins over 320 ps), so the B0 lane does not sign off; the B0 top
  was not made from the new databases, and `make handoff` was not run on
  them.
- Release 1.1 (run RL2): the lane signs off with little margin (setup +0.9
  ps, hold +2.8 ps, both on internal paths), against +6.9 and +11.0 ps in
  1.0. Flat timing across the levels reads hold +3 ps at the fast corner
  in run RL2, in both modes.
- Release 1.1: the SRAM clock feed of the lane's bank 3 climbs two levels
  and reaches its SRAMs 49 to 56 ps before the registers' mean at the slow
  corner (banks 0 to 2 within 23 ps); the lane's SRAM write-data pins take
  221 hold buffers.
- Release 1.0's note that most of the top's 509 SLVT swaps (F10) served
  paths that sign-off does not count is withdrawn: timed with `scan_en` at
  0, as sign-off times it, the setup ECO still made 522 swaps in a trial on
  F10's database, and 262 on run RL2's top, where it then gave 312 SLVT
  cells back to LVT.
- Cell counts: the lane is 23% and the permute unit 64% over the estimates
  with the sizing parameter set. No function was padded or cut.
- One lane control mutant survives (`lane_dot.v:81`). The claim that no legal
  sequence reaches its condition is checked by an assertion bound into every
  bench run of `tests/dot_pass/` in CI; sign-off's own bench cannot hold it,
  since sign-off refuses a bench that reaches inside the design.

## Using the repository

You need the tools on this machine: OpenROAD-flow-scripts (`$FLOW_HOME`) with
its asap7 platform, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout,
Python 3, and the `signoff` command, which is the project's sign-off. The
repository holds no kit file, netlist or database; everything is built under
`build/`.

The test command, which CI runs, is:

    make ci

It runs the project's own tests (the exhaustive read-scheduler and narrowing
tests for both steppings, the rounding-net, floorplan, scan shift and
four-state reset checks with their deliberately bad inputs, the lane's
dot-product second-pass assertion in every bench run, and a check that the
generated test cases of both steppings are current), `signoff run --only
lock,design,bench,mutants` and `--only coverage` at every level and on B0's
top (`make rtl-b0`), the lane's flow through global placement with its
constraint, macro and supply checks, and `signoff run --early` at every
level. The spare-count and GDS XOR checks of the B0 stepping run outside CI
(`bash tests/eco_checks/run_bad.sh`), since they need a routed lane.
Its last line counts the steps that passed and failed. A miss of the
project's own checks that stands in `signoff/pending` (keys without a colon)
is reported as open. Runs from a clean clone took 16 to 20 minutes on this
machine's 15 cores, 54 minutes while a sign-off run's DRC shared it, and 7
minutes at commit 76bdce4 beside the placement of two levels.

Other targets:

| Command | Result |
|---|---|
| `make signoff` | every level from this checkout to GDS (the two partitions side by side, then the top beside the B0 lane and the partitions' sign-off and checks), then the B0 top, the tops' sign-off and the checks across the hierarchy; 3 h 59 min from a clean checkout of release 1.0 on this machine's 15 cores (the release check in the record of run RL1). A level whose inputs' content matches the record of its last complete build in `build/` is not built again (`scripts/restamp.sh`) |
| `make final-LEVEL` | clock tree, routing and GDS of one level under `build/LEVEL/` |
| `make eco-LEVEL` | setup repair of the routed level by threshold swaps, hold swaps where the level asks for them, slew repair by resizing the drivers of pins near their limit and routing again, grid strap ends drawn out to the kit's enclosure, and setup margin on the inputs that the level lists, written as `6_eco` with its GDS |
| `make rtl-b0` | B0's RTL in `build/b0/rtl`: the frozen RTL with the patches in `eco/` |
| `make eco-slew-LEVEL` | the slew repair alone, on `6_eco` |
| `make eco-b0-vpu_lane`, `make eco-b0-vpu_top` | B0's metal-only change as a script on the routed A0 database, written to the flow variant `b0` with its GDS |
| `make handoff` | the views that core integration takes, for each stepping and level, under `build/handoff/` |
| `make abstract-LEVEL` | LEF and slow, fast and typical Liberty views of a routed level |
| `make place-LEVEL` | a placed database of that level |
| `make scan-check-LEVEL`, `make xstate-LEVEL` | scan shift and four-state reset checks on the final netlists |
| `make picture-LEVEL PICTURE_FILE=...` | a picture of the final layout |
| `python3 model/gen_cases.py` | the test cases in `tests/cases/`, from the reference model |
| `signoff run signoff/vpu_top.toml --only lock,design,bench` | the testbench's runs |

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | Verilog, one module per file; `rtl/macros/` holds the SRAM model |
| `tb/` | the top-level testbench and the permute unit's own bench |
| `model/` | the reference model and the test-case generator |
| `tests/` | the project's own tests; `tests/cases/` holds generated cases and bad inputs |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configuration and the project's Tcl hooks, by level |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design descriptions for sign-off |
| `runs/` | the table of runs, their records and layout pictures |
