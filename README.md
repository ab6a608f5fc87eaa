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

**Status.** Release 1.1 is the current release. Its layout comes from runs
RL3 (the partitions and the B0 lane) and RL4 (the A0 and B0 tops), and
every level of both steppings signs off under `signoff run --release` on
those databases (run RL5). One item of the project's own target check is
open: the lane's port registers lie up to 30.2 ps from the mean clock
arrival, against the plan's 30 ps. Release 1.1's tops were signed off with
constraints that gave the partitions' clock pins no setup uncertainty (run
U1). Run RL6 built every level again with the corrected constraints, and its
A0 and B0 tops give `SIGNOFF PASS` in full `signoff run`s; no release has
been cut from them. Timing figures of the lane, the top and
flat timing rest on the SRAM's typical view, scaled to the kit's corners,
and are estimates.

## Releases

| Release | Commit | Runs | What changed |
|---|---|---|---|
| 1.0 | feb91b5 | RL1 | first release: every level of both steppings signed off under `--release`, the permute unit's port-register skew open (32.0 ps against 30) |
| 1.1 | cc34f12 | RL3, RL4, RL5 | CTRL.CLEAR loses only the event at its own edge; shift constraints time the registers behind clock gates; the SRAM's slow and fast corners follow the kit's own spread; new layout of every level and both steppings; the lane's port-register skew open (30.2 ps against 30) |

A checkout of a release's commit rebuilds it with `make signoff`. For
release 1.1 a clean `make signoff` at commit d022a84 rebuilt the lane's
routed layout (`6_final`) byte for byte equal to run RL3's, and was then
stopped to free the machine for the release checks (run RL5); the rest of
that rebuild has not run.

## Release 1.1 against release 1.0

Figures are sign-off's unless the row says otherwise. Release 1.0 is run
RL1, and release 1.1 is runs RL3 and RL4 (records in
[runs/rl3_release.rst](runs/rl3_release.rst) and
[runs/rl4_release.rst](runs/rl4_release.rst)). Timing figures of the lane
and the top rest on the SRAM's stand-in corners and are estimates.

| Figure | `vpu_lane` 1.0 | `vpu_lane` 1.1 | `vpu_permute` 1.0 | `vpu_permute` 1.1 | `vpu_top` 1.0 | `vpu_top` 1.1 |
|---|---|---|---|---|---|---|
| placed cells | 39,103 | 32,025 | 34,989 | 34,665 | 10,818 | 13,481 |
| hold buffers (cells named `hold*`) | 9,033 | 809 | 1,460 | 886 | | 4,729 |
| cell area (the top without taps) | 5,014 um2 | 4,558 um2 | 4,222 um2 | 4,185 um2 | 1,323 um2 | 1,516 um2 |
| die area | 15,589 um2 (109.35 x 142.56) | 14,587 um2 (105.52 x 138.24) | 9,392 um2 (65.88 x 142.56) | 9,152 um2 (66.20 x 138.24) | 156,014 um2 (555.61 x 280.80) | 148,296 um2 (540.59 x 274.32) |
| utilization | 47.8% | 47.8% | 50.1% | 51.0% | | |
| setup / hold slack | +6.9 / +11.0 ps | +8.2 / +0.4 ps | +2.2 / +6.9 ps | +5.8 / +4.2 ps | +24.8 / +5.2 ps | +24.0 / +10.3 ps |
| port-register skew (plan: 30 ps) | 22.6 ps | 30.2 ps (open) | 32.0 ps (open) | 27.7 ps | 17.7 ps | 20.4 ps |
| static IR drop (VDD) | 0.48% | 0.48% | 0.89% | 0.32% | 1.04% | 1.22% |
| total power | 59.59 mW | 59.16 mW | 13.95 mW | 13.67 mW | 256.45 mW | 254.72 mW |
| sign-off under `--release` | PASS, 29 checks | PASS, 29 checks (RL5) | PASS, 28 checks | PASS, 28 checks (RL5) | PASS, 30 checks | PASS, 30 checks (RL5); B0 top PASS, 31 checks |

Both modes are timed at every corner. In `shift` the registers behind clock
gates now have a clock, and the lane's and the permute unit's shift-mode
hold equals their functional hold (+0.4 and +4.2 ps at the fast corner).
The top's hold buffers sit mostly on lane 3's TCM load data and scan
inputs, which the top's hold repair padded against the lanes' minimum input
delays. An input ECO then keeps 80 ps of setup slack on every `tcm_*` and
`scan_in*` input by threshold swaps (143 swaps), with 10 ps of hold, for
the part of those paths that only flat timing sees.

B0 is made from the A0 layouts by its ECO scripts. The B0 lane uses 26
spares (7 `NOR4xp75`, 8 `AND4`, 4 `NAND3`, 4 `OA21`, 3 `AND2`), with its
changed paths at least 60.6 ps from the period, and the B0 top 22 (12
`XNOR2`, 6 `NAND2`, 4 `OA21`), with 17.0 ps. The B0 lane gives setup +3.4
ps and hold +0.4 ps, the B0 top +17.0 ps and +10.3 ps. Both steppings'
base layers are equal at M1 and below at both levels.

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
synthesis and the routed layout. Release 1.1 sizes them from release 1.0's
measured growth (40.7% in the lane, 15.1% in the permute unit, run RL1) less
the hold buffers that it returns: 30% and 13%. Run RL3 measured 27.9% and
14.1%, and its routed utilizations lie within the targets' 3 points.

| Level | Cells (synthesis) | Cell area | SRAM area | Outline (die), release 1.1 | Release 1.0 | From |
|---|---|---|---|---|---|---|
| `vpu_lane` | 26,999 and 8 SRAMs | 3,563.0 um2 | 1,872.6 um2 | 105.516 x 138.240 um | 109.35 x 142.56 um | 48% of 130% of the cells plus the SRAMs, at 1:1.3 |
| `vpu_permute` | 31,107 | 3,666.8 um2 | none | 66.204 x 138.240 um | 65.88 x 142.56 um | 50% of 113% of the cells, at the lanes' height |
| `vpu_top` | 5,567 of its own | 726.7 um2 | inside the lanes | 540.594 x 274.320 um | 555.61 x 280.80 um | the partition row with 12 um channels, at 2:1 |

## Targets and results

Release 1.1's figures, with the tops of run RL6 where a row names it, which were laid out again with the corrected constraints. Each figure names the run that produced it (records in [runs/](runs/README.rst)): RL3 for the partitions and the B0 lane, RL4 and RL6 for the tops. Timing figures of the lane and the top, and flat timing, rest on the SRAM's typical view, scaled to the kit's corners, and are estimates.

| Target | Specified | Measured | Run |
|---|---|---|---|
| Clock | 900 MHz (1.111 ns) at SS, 0.63 V, 100 C | estimates, on the SRAM's stand-in corners: sign-off setup / hold: lane +8.2 / +0.4 ps, permute +5.8 / +4.2 ps, top +8.3 / +2.2 ps (RL6; +24.0 / +10.3 ps in RL4 without setup uncertainty into the partitions); B0 lane +3.4 / +0.4 ps, B0 top +7.9 / +2.2 ps (RL6); flat timing of the three levels together passes in both modes at both corners for both steppings (functional mode at SS: A0 +6 ps, B0 +3 ps; hold at FF +0.000 ns, so with no margin; shift +4.04 ns) | RL3, RL4, RL6 |
| Uncertainty | setup 33 ps, hold 8 ps | in every SDC, with 5% derates; clk-aclk crossings add 30 ps of pin skew (63 and 38 ps); at the top, paths captured in a partition carry 60 and 29 ps for what the partitions' timing views leave out; every object list has both values (`scripts/check_uncertainty.tcl`) | constraints, U1 |
| Port budgets | bundle 500, ready 555, TCM 445, AXI4-Lite 1,000 ps | in the SDC of every level; port-register skew lane 30.2 ps, permute 27.7 ps, top 15.4 ps (plan: at most 30; the lane's missed) | E1, RL3, RL6 |
| Cells (estimate) | lane 22,000, permute 19,000, top 10,000 | synthesis: lane 26,999 (+23%), permute 31,108 (+64%), top 5,567 (-44%); routed: lane 32,025, permute 34,665, top 13,481 cells with scan, spares, tree and hold buffers (taps not counted at the top) | S1, RL3, RL4 |
| MULTS_PER_LANE | 8 or 16, nearest the lane estimate | 8: lane 24,927 cells, against 27,143 with 16 | S1 |
| Sustained INT8 MACs per cycle | at least 30.4 (locked goal) | 31.43 | bench `+test=workload` |
| MAC utilization | at least 95% | 98.21% | bench `+test=workload` |
| Utilization | lanes 48%, permute 50% | lane 47.8%, permute 51.0% routed | RL3 |
| Channels between partitions | at most 12 um | 11.664 to 11.988 um | RL4 |
| Aspect | top about 2:1, lanes 1:1.3 portrait | top 540.59 x 274.32 um (1.97:1), lane 105.52 x 138.24 um (1:1.31) | RL3, RL4 |
| Outline (locked goal) | lane at most 15,600, permute 9,700, top 157,000 um2 | lane 14,587, permute 9,152, top 148,296 um2 | RL3, RL4 |
| Routing layers | partitions M6, top M7, M8 and M9 power | lane and permute routed on M2 to M6, top on M2 to M7, M8 and M9 only in the grid | RL3, RL4 |
| SLVT | at most 28% of cells | lane 0.4%, permute 0.7%, top 2.9% routed, after their setup ECOs | RL3, RL6 |
| Static IR drop | 3% per rail (1.0% + 2.0%) | lane 0.48% VDD and 0.47% VSS, permute 0.32% and 0.31%, top 1.22% and 1.12% at sign-off with the bumps' feed points (with the worst partition's own drop, 1.70% VDD and 1.59% VSS against 3%) | RL3, RL6 |
| Scan chains | at most 600 flops | lane 8 (longest 531), permute 4 (448), top 3 of its own (longest 325, one on `aclk`); the shift simulation passes through every chain of each routed level, all 39 at the top, in both steppings | RL3, RL4 |
| Spares | 3% of cell area, groups 15 um apart | lane 3.57%, permute 3.81%, top 3.37% of the routed cell area, groups at most 14.5 um apart (the top's over its own logic area only); B0 uses 26 in each lane and 21 in the top (RL6), against 30 | RL3, RL4 |
| DRC, LVS | no error | every level of both steppings: router 0, DRC and LVS pass (the deck runs on a sample of windows: 36 of the lane's 154, 36 of the permute unit's 98, 308 of the top's 1,540) | RL3, RL4 |
| Coverage | 90% lines and branches | top 99.6% / 99.3%, lane 100% / 100%, permute 100% / 100% | CI at 0c5275e |
| Mutants | 26 of 30 and 14 of 20 | top 30/30 and 20/20 in RL4's sign-off, where mutant 95 was set aside (29/30 and 20/20 by the locked bench alone, which binds at a release), 30/30 and 19/20 in CI at 0c5275e, where that mutant's analysis did not finish; lane 30/30 and 19/20; permute 30/30 and 6/6 | RL4, CI |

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
- Release 1.1 (runs RL3, RL4 and RL5): every level of both steppings
  gives `SIGNOFF PASS` under `--release`, and `make handoff` writes the views of both
  steppings from them. Flat timing passes in all eight runs (A0 and B0,
  both modes, both corners). Release 1.0 (run RL1): `make signoff` from a
  clean checkout of feb91b5 took 3 h 59 min.
- B0 is built by make from A0's routed databases (`make eco-b0-vpu_lane`,
  `make eco-b0-vpu_top`): only the changed nets are routed, with every other
  net held, and no cell is moved or resized. In release 1.1 the XOR at M1
  and below finds no difference in either level (runs RL3 and RL4). The
  spare count and GDS XOR checks have their bad-input runs
  (`tests/eco_checks/`, run on RL3's lane, all cases as expected).
- The project's own checks: scan shift through every chain, the four-state
  reset check, the target check and the check that every clock uncertainty
  of the constraints has both a setup and a hold value, each with a run on
  a bad input.

Open (each in `signoff/pending` with its figure, where sign-off or an own
check judges it):

- Release 1.1's tops were laid out and signed off with constraints that gave
  the partitions' clock pins a hold uncertainty alone, which leaves their
  setup uncertainty at zero in OpenSTA, so every setup check into a
  partition at the top ran without the 33 ps (run U1). The constraints now
  give those pins 60 ps for setup (33 ps and 27 ps for the derates that the
  views leave out) and 29 ps for hold. Run RL6 built every level again with
  them: the partitions and the B0 lane sign off under `--release` as before,
  and the A0 top gives `SIGNOFF PASS` in a full run (setup +8.3 ps, hold
  +2.2 ps). The B0 top made from it keeps M1 and below equal to A0's (GDS
  XOR), flat timing passes for both steppings, and the B0 top gives `SIGNOFF
  PASS` in a full run (setup +7.9 ps, hold +2.2 ps). No release has been cut from RL6, and `make handoff` has not been
  run on it.
- Release 1.1 was not rebuilt whole from a clean checkout: that run (RL5)
  was stopped after the lane's routed layout, which equalled RL3's byte for
  byte.
- The lane's port registers lie up to 30.2 ps from the mean clock arrival at
  the slow corner (run RL3, `u_load_buffer/data_q[113]`), against the plan's
  30 ps; sign-off's own bar (55.6 ps) passes it. Two attempts have missed:
  run RL2's tree gave 44.4 ps, and a branch balance that delayed the gated
  branches to the ungated port registers raised the mean from 279 to
  371 ps, so that the clock gates, which stay early, missed setup from
  `tcm_st_ready` by 16.5 ps.
- The B0 change leaves 17.0 ps of setup on the changed pair-conflict paths
  in RL4 (51.0 ps in run B4), less than the 80 ps that the top's flow
  constraints name for it (`flow/vpu_top/flow.sdc`), since the flow's
  160 ps reserve read -7.4 ps on RL4's top.
- The lane signs off with +0.4 ps of hold at the fast corner (an internal
  path into the dot product). Flat timing of run RL4 prints hold as +0.000
  ns at the fast corner in both steppings, so it passes with no margin.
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
  result's clock gate opens at every edge). In RL4's sign-off the second was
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
