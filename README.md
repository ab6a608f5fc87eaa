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

![vpu_top after routing](runs/img/vpu_top_rl6.png)

*`vpu_top` routed (run RL6): lanes 0 to 3 and the permute unit along the
south edge, the lanes' permute ports in the channels and along the row's
north edge, the top's own logic above the permute unit, and the keep-out
west of it. The partitions show as their abstracts.*

**Status.** Release 1.2 is the current release. Its layout is run RL6's,
which built every level of both steppings with the top's present
constraints, and every level of both steppings signs off under `signoff run
--release` on those databases (run RL7), from which `make handoff` writes
the views of both steppings. One item of the project's own target check is
open: the lane's port registers lie up to 30.2 ps from the mean clock
arrival, against the plan's 30 ps. Timing figures of the lane, the top and
flat timing rest on the SRAM's typical view, scaled to the kit's corners,
and are estimates.

## Releases

| Release | Commit | Runs | What changed |
|---|---|---|---|
| 1.0 | feb91b5 | RL1 | first release: every level of both steppings signed off under `--release`, the permute unit's port-register skew open (32.0 ps against 30) |
| 1.1 | cc34f12 | RL3, RL4, RL5 | CTRL.CLEAR loses only the event at its own edge; shift constraints time the registers behind clock gates; the SRAM's slow and fast corners follow the kit's own spread; new layout of every level and both steppings; the lane's port-register skew open (30.2 ps against 30) |
| 1.2 | db6c742 | RL6, RL7 | the top's constraints give the partitions' clock pins 60 ps of setup uncertainty beside their 29 ps of hold (release 1.1's gave them hold alone, so its tops timed every setup check into a partition without the 33 ps, run U1); the top laid out again with them, and its input ECO may take a routed `HB2xp67` to `BUFx2`; the partitions and the B0 lane built again, equal to release 1.1's; the lane's port-register skew open (30.2 ps against 30) |

A checkout of a release's commit rebuilds it with `make signoff`. Release
1.2's databases are run RL6's. The partitions and the B0 lane were built
from the inputs of commit b446b86, the A0 top was routed at 23093cf and its
ECO chain run again at 6b18f96, and the B0 top was made at 6b18f96. From
those commits to the release's, the flow's inputs changed in two places
only: the input ECO at 6b18f96, whose change acts on an `HB2xp67` cell
alone and so on neither partition, which has none, and a comment in the
top's constraints at b0f4afb. No clean `make signoff` has run at the
release's commit, and none ran to its end for release 1.1.

## Release 1.2 against release 1.1

Release 1.2 builds every level again at release 1.1's outlines. The
partitions and the B0 lane give release 1.1's figures again, every one of
them (run RL6), so the table compares the tops. Figures are sign-off's
unless the row says otherwise. Release 1.1 is runs RL4 and RL5, release
1.2 runs RL6 and RL7 (records in [runs/rl6_top_uncertainty.rst](runs/rl6_top_uncertainty.rst)
and [runs/rl7_release.rst](runs/rl7_release.rst)). Timing figures rest on
the SRAM's stand-in corners and are estimates.

| Figure | `vpu_top` 1.1 | `vpu_top` 1.2 | B0 `vpu_top` 1.1 | B0 `vpu_top` 1.2 |
|---|---|---|---|---|
| uncertainty at the partitions' clock pins (setup / hold) | 0 / 29 ps | 60 / 29 ps | 0 / 29 ps | 60 / 29 ps |
| placed cells, without taps | 13,481 | 10,489 | 13,481 | 10,489 |
| hold buffers (cells named `hold*`) | 4,729 | 1,727 | 4,729 | 1,727 |
| cell area | 1,515.8 um2 | 1,299.9 um2 | 1,515.8 um2 | 1,299.9 um2 |
| setup / hold slack | +24.0 / +10.3 ps | +8.3 / +2.2 ps | +17.0 / +10.3 ps | +7.9 / +2.2 ps |
| port-register skew (plan: 30 ps) | 20.4 ps | 15.4 ps | | |
| static IR drop (VDD) | 1.22% | 1.22% | | |
| total power | 254.72 mW | 254.31 mW | 254.79 mW | 254.39 mW |
| input ECO swaps (flow) | 143 | 7 | | |
| spares used by the B0 change | | | 22 | 21 |
| changed pair-conflict paths from the period (B0 ECO) | | | 17.0 ps | 14.3 ps |
| sign-off under `--release` | PASS, 30 checks (RL5) | PASS, 30 checks (RL7) | PASS, 31 checks (RL5) | PASS, 31 checks (RL7) |

The top's hold repair pads the TCM load data against the lanes' minimum
input delays: 698 of its 1,727 hold buffers lie on those inputs. An input
ECO then swaps thresholds on the `tcm_*` and `scan_in*` inputs toward 80 ps
of setup slack, keeping 10 ps of hold, for the part of those paths that
only flat timing sees. In release 1.2 it made 7 swaps. Five of them took
the hold cell at lane 0's `tcm_st_ready` pin from an RVT `HB2xp67` to an
SLVT `BUFx2`, which shares its outline and pin bars, and that input stops at
3.6 ps in the flow's timing with no cell left to swap.

B0 is made from the A0 layouts by its ECO scripts. The B0 lane uses 26
spares (7 `NOR4xp75`, 8 `AND4`, 4 `NAND3`, 4 `OA21`, 3 `AND2`), with its
changed paths at least 60.6 ps from the period, and the B0 top 21 (12
`XNOR2`, 6 `NAND2`, 3 `OA21`), with 14.3 ps. The B0 lane gives setup +3.4
ps and hold +0.4 ps, the B0 top +7.9 ps and +2.2 ps. Both steppings' base layers
are equal at M1 and below at both levels.

## RTL freeze

The RTL is frozen at commit bdb7f8a. From here on an RTL change needs a reason
from a report, a review or a failing test. Four have been made since:

| Commit | Change | Reason |
|---|---|---|
| afd890c | a fourth scan chain in the permute unit, joined to top scan port 38 | its three chains held 599 of 600 flops (run F5) |
| 7d5d45c | `vpu_issue` reads the load's reservation word whole before taking its bit | Yosys took the bit select from 0, so the top's netlists granted load writes one slot early and four gate-level tests failed (run G1) |
| b1dc03f | `vpu_counters` loads each counter with its own event at the first `clk` edge of a CLEAR, and counts from the second | the slave's clear register lasts a whole `aclk` cycle, so the counters were cleared at the two `clk` edges after the write's edge and lost those events; the testbench's `axil` phase "CLEAR loses only the event at its own edge" failed in both steppings |
| 28bb68a | `vpu_counters` makes each counter's increment from the counter alone, and its event selects it | the late MAC event ran through the increment's carry and the CLEAR select, and the A0 top missed setup by 70.5 ps at `u_counters/mac_ops` in the flow's timing (run RL3); a Yosys miter of the old and new module, from all registers at zero, was proven by induction (run once at this commit, not kept as a test), and the testbench passes in both steppings |

## Outlines

The outlines follow from the utilization targets and the growth between
synthesis and the routed layout. Releases 1.1 and 1.2 size them from
release 1.0's measured growth (40.7% in the lane, 15.1% in the permute unit,
run RL1) less the hold buffers that release 1.1 returns: 30% and 13%. Runs
RL3 and RL6 measured 27.9% and 14.1%, and their routed utilizations lie
within the targets' 3 points.

| Level | Cells (synthesis) | Cell area | SRAM area | Outline (die), releases 1.1 and 1.2 | Release 1.0 | From |
|---|---|---|---|---|---|---|
| `vpu_lane` | 26,999 and 8 SRAMs | 3,563.0 um2 | 1,872.6 um2 | 105.516 x 138.240 um | 109.35 x 142.56 um | 48% of 130% of the cells plus the SRAMs, at 1:1.3 |
| `vpu_permute` | 31,107 | 3,666.8 um2 | none | 66.204 x 138.240 um | 65.88 x 142.56 um | 50% of 113% of the cells, at the lanes' height |
| `vpu_top` | 5,567 of its own | 726.7 um2 | inside the lanes | 540.594 x 274.320 um | 555.61 x 280.80 um | the partition row with 12 um channels, at 2:1 |

## Targets and results

Release 1.2's figures. Each figure names the run that produced it (records in [runs/](runs/README.rst)): RL6 for the layout of every level and RL7 for its release sign-off. RL6's partitions and B0 lane repeat run RL3's figures exactly. Timing figures of the lane and the top, and flat timing, rest on the SRAM's typical view, scaled to the kit's corners, and are estimates.

| Target | Specified | Measured | Run |
|---|---|---|---|
| Clock | 900 MHz (1.111 ns) at SS, 0.63 V, 100 C | estimates, on the SRAM's stand-in corners: sign-off setup / hold: lane +8.2 / +0.4 ps, permute +5.8 / +4.2 ps, top +8.3 / +2.2 ps; B0 lane +3.4 / +0.4 ps, B0 top +7.9 / +2.2 ps; flat timing of the three levels together passes in both modes at both corners for both steppings (functional mode at SS: A0 +6 ps, B0 +3 ps; hold at FF +0.000 ns, so with no margin; shift +4.04 ns) | RL6, RL7 |
| Uncertainty | setup 33 ps, hold 8 ps | in every SDC, with 5% derates; clk-aclk crossings add 30 ps of pin skew (63 and 38 ps); at the top, paths captured in a partition carry 60 and 29 ps for what the partitions' timing views leave out; every object list has both values (`scripts/check_uncertainty.tcl`) | constraints, U1 |
| Port budgets | bundle 500, ready 555, TCM 445, AXI4-Lite 1,000 ps | in the SDC of every level; port-register skew lane 30.2 ps, permute 27.7 ps, top 15.4 ps (plan: at most 30; the lane's missed) | E1, RL6, RL7 |
| Cells (estimate) | lane 22,000, permute 19,000, top 10,000 | synthesis: lane 26,999 (+23%), permute 31,108 (+64%), top 5,567 (-44%); routed: lane 32,025, permute 34,665, top 10,489 cells with scan, spares, tree and hold buffers (taps not counted at the top) | S1, RL6 |
| MULTS_PER_LANE | 8 or 16, nearest the lane estimate | 8: lane 24,927 cells, against 27,143 with 16 | S1 |
| Sustained INT8 MACs per cycle | at least 30.4 (locked goal) | 31.43 | bench `+test=workload` |
| MAC utilization | at least 95% | 98.21% | bench `+test=workload` |
| Utilization | lanes 48%, permute 50% | lane 47.8%, permute 51.0% routed | RL6 |
| Channels between partitions | at most 12 um | 11.664 to 11.988 um | RL6 |
| Aspect | top about 2:1, lanes 1:1.3 portrait | top 540.59 x 274.32 um (1.97:1), lane 105.52 x 138.24 um (1:1.31) | RL6 |
| Outline (locked goal) | lane at most 15,600, permute 9,700, top 157,000 um2 | lane 14,587, permute 9,152, top 148,296 um2 | RL6 |
| Routing layers | partitions M6, top M7, M8 and M9 power | lane and permute routed on M2 to M6, top on M2 to M7, M8 and M9 only in the grid | RL6 |
| SLVT | at most 28% of cells | lane 0.4%, permute 0.7%, top 2.9% routed, after their setup ECOs | RL6 |
| Static IR drop | 3% per rail (1.0% + 2.0%) | lane 0.48% VDD and 0.47% VSS, permute 0.32% and 0.31%, top 1.22% and 1.12% at sign-off with the bumps' feed points (with the worst partition's own drop, 1.70% VDD and 1.59% VSS against 3%) | RL6, RL7 |
| Scan chains | at most 600 flops | lane 8 (longest 531), permute 4 (448), top 3 of its own (longest 325, one on `aclk`); the shift simulation passes through every chain of each routed level, all 39 at the top, in both steppings | RL6 |
| Spares | 3% of cell area, groups 15 um apart | lane 3.57%, permute 3.81%, top 3.93% of the routed cell area, groups at most 14.5 um apart (the top's over its own logic area only); B0 uses 26 in each lane and 21 in the top, against 30 | RL6 |
| DRC, LVS | no error | every level of both steppings: router 0, DRC and LVS pass (the deck runs on a sample of windows: 36 of the lane's 154, 36 of the permute unit's 98, 308 of the top's 1,540) | RL6, RL7 |
| Coverage | 90% lines and branches | top 99.6% / 99.3%, lane 100% / 100%, permute 100% / 100% | RL7 |
| Mutants | 26 of 30 and 14 of 20 | top 29/30 and 20/20 under `--release`, which takes the locked bench alone (survivor 18, `hazard_stalls[13]` stuck at 0, is caught only by the counters bench that CI adds), with mutant 95 set aside by rule; lane 30/30 and 19/20; permute 30/30 and 6/6 | RL7 |

## What is closed and what is open

Closed:

- The specification ([doc/plan.rst](doc/plan.rst)) and the interface
  ([doc/interface.rst](doc/interface.rst)) for both steppings, the integration
  notes ([doc/integration.rst](doc/integration.rst)) and the review table
  ([doc/design_review.rst](doc/design_review.rst)).
- The reference model (`model/`, both steppings), the RTL (`rtl/`, frozen at
  bdb7f8a with the four changes above) and the self-checking testbench
  (`tb/vpu_tb.sv`, `+stepping=B0` for B0), which passes at every level, the
  locked `axil` phase on CTRL.CLEAR included.
- Constraints: the shift mode of every level holds the scan flops' `SE` pins
  at 1 and leaves `scan_en`, the clock gates' test enable, free, so that the
  registers behind clock gates are timed in `shift`. The SRAM's slow and fast
  corners stand on the kit's own spread between corners, for delays and for
  checks (`scripts/sram_corners.py`, checked in CI against every file that
  times the lane). Timing figures of the lane, the top and flat timing rest
  on that stand-in and are estimates.
- Release 1.2 (runs RL6 and RL7): every level of both steppings gives
  `SIGNOFF PASS` under `--release`, and `make handoff` writes the views of
  both steppings from those databases. The top's hand-off constraints of
  both steppings and both modes give the partitions' clock pins 60 ps of
  setup and 29 ps of hold uncertainty. Flat timing passes in all eight runs
  (A0 and B0, both modes, both corners). Release 1.0 (run RL1): `make
  signoff` from a clean checkout of feb91b5 took 3 h 59 min.
- B0 is built by make from A0's routed databases (`make eco-b0-vpu_lane`,
  `make eco-b0-vpu_top`): only the changed nets are routed, with every other
  net held, and no cell is moved or resized. In release 1.2 the XOR at M1
  and below finds no difference in either level (run RL6). The spare count
  and GDS XOR checks have their bad-input runs (`tests/eco_checks/`, run on
  RL6's lane in run RL7, all cases as expected).
- The project's own checks: scan shift through every chain, the four-state
  reset check, the target check and the check that every clock uncertainty
  of the constraints has both a setup and a hold value, each with a run on
  a bad input.

Open (each in `signoff/pending` with its figure, where sign-off or an own
check judges it):

- No release has been rebuilt whole from a clean checkout since release
  1.0. Release 1.2's databases come from run RL6, built in steps at the
  commits given under Releases, and release 1.1's clean rebuild (run RL5)
  was stopped after the lane's routed layout, which equalled run RL3's byte
  for byte.
- The lane's port registers lie up to 30.2 ps from the mean clock arrival at
  the slow corner (runs RL3 and RL6, `u_load_buffer/data_q[113]`), against the plan's
  30 ps; sign-off's own bar (55.6 ps) passes it. Two attempts have missed:
  run RL2's tree gave 44.4 ps, and a branch balance that delayed the gated
  branches to the ungated port registers raised the mean from 279 to
  371 ps, so that the clock gates, which stay early, missed setup from
  `tcm_st_ready` by 16.5 ps.
- The B0 change leaves 14.3 ps of setup on the changed pair-conflict paths
  (`registers_01` and `registers_12`, run RL6), less than the 80 ps that the
  top's flow constraints name for it (`flow/vpu_top/flow.sdc`). Before the
  change A0 had 66.8 and 50.4 ps on those paths.
- The top's input ECO aims at 80 ps of setup slack on `tcm_*` and
  `scan_in*`, a margin set from run RL4's gap between the top's timing and
  flat timing, before the partitions' clock pins had their setup
  uncertainty. With it most of that margin is spare. It was kept, not
  derived again.
- The lane signs off with +0.4 ps of hold at the fast corner (an internal
  path into the dot product), and the top with +2.2 ps. Flat timing of run
  RL6 prints hold as +0.000 ns at the fast corner in both steppings, so it
  passes with no margin.
- The counters still spend 240 ps after the MAC event, since synthesis maps
  their module on its own and takes the event to arrive at time zero (run
  RL4).
- Cell counts: the lane is 23% and the permute unit 64% over the estimates
  with the sizing parameter set. No function was padded or cut.
- Two control mutants survive where sign-off's analysis cannot set them
  aside, and no legal input sequence shows either at the ports. The lane's
  `lane_dot.v:81` changes the dot product's second pass only when two MAC
  bundles issue back to back, which the top never does. The top's mutant 95
  (`vpu_issue.v:341`, `iss_imm` loaded at every edge and not only with an
  issued bundle) changes only values that the lanes do not use, since a
  lane takes the immediate in the cycle of `iss_op_valid` and its ALU result
  register loads only for a valid operation (with `scan_en` at 1 the
  result's clock gate opens at every edge). In RL7's sign-off the second was
  set aside by rule, and in CI at 0c5275e its analysis did not finish. Each
  claim is checked by an assertion bound into every bench run of
  `tests/survivors/` in CI, and `tests/survivors/run_bad.sh` (outside CI)
  shows each assertion stopping a broken copy of the RTL. Sign-off's own
  bench cannot hold them, since sign-off refuses a bench that reaches inside
  the design.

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
four-state reset checks and the clock-uncertainty check of every constraint
file with their deliberately bad inputs, the
assertions behind the two surviving mutants in every bench run, and a check that the
generated test cases of both steppings are current), `signoff run --only
lock,design,bench,mutants` and `--only coverage` at every level and on B0's
top (`make rtl-b0`; at the top the mutants and coverage also run the
counters testbench `tests/counters/counters_tb.sv`, which holds a counted
event past bit 14 of the counters), the lane's flow through global placement with its
constraint, macro and supply checks, and `signoff run --early` at every
level. The spare-count and GDS XOR checks of the B0 stepping run outside CI
(`bash tests/eco_checks/run_bad.sh`), since they need a routed lane.
Its last line counts the steps that passed and failed. A miss of the
project's own checks that stands in `signoff/pending` (keys without a colon)
is reported as open. Runs from a clean clone took 16 to 20 minutes on this
machine's 15 cores, 54 minutes while a sign-off run's DRC shared it, 7
minutes at commit 76bdce4 beside the placement of two levels, and 23 minutes
at commit e09ab2a (36 steps) beside two partitions' layout.

Other targets:

| Command | Result |
|---|---|
| `make signoff` | every level from this checkout to GDS (the two partitions side by side, then the top beside the B0 lane and the partitions' sign-off and checks), then the B0 top, the tops' sign-off and the checks across the hierarchy; 3 h 59 min from a clean checkout of release 1.0 on this machine's 15 cores (the release check in the record of run RL1). A level whose inputs' content matches the record of its last complete build in `build/` is not built again (`scripts/restamp.sh`) |
| `make final-LEVEL` | clock tree, routing and GDS of one level under `build/LEVEL/` |
| `make eco-LEVEL` | setup repair of the routed level by threshold swaps, hold swaps where the level asks for them, slew repair by resizing the drivers of pins near their limit and routing again, grid strap ends drawn out to the kit's enclosure, and setup margin by threshold swaps on the inputs that the level lists (the permute unit's scan inputs, the top's TCM and scan inputs), written as `6_eco` with its GDS |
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
