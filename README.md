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

*`vpu_top` routed (run F6): lanes 0 to 3 and the permute unit along the south
edge, the lanes' permute ports in the channels and along the row's north
edge, the top's own logic above the permute unit, and the keep-out west of
it.*

**Status: not signed off.** Every level has been taken through scan,
spares, its clock tree, routing, GDS and a full `signoff run` in a second pass
(runs F4 to F6). The lane is `SIGNOFF OPEN` with 27 checks passed and one open
(slew on one 64-load buffer net, 2% over). The permute unit's detailed route
does not converge and was ended after four iterations, so it is `SIGNOFF
FAIL` on routing, DRC, LVS and slew, with timing met. The top routes clean
and is `SIGNOFF FAIL`, mainly on static IR drop (a fault of its power grid)
and four gate-level tests. Each miss stands in `signoff/pending` with its
figure. RTL freeze is declared below.

## RTL freeze

The RTL is frozen at commit bdb7f8a. From here on an RTL change needs a reason
from a report, a review or a failing test. Two have been made since:

| Commit | Change | Reason |
|---|---|---|
| afd890c | a fourth scan chain in the permute unit, joined to top scan port 38 | its three chains held 599 of 600 flops (run F5) |
| 7d5d45c | `vpu_issue` reads the load's reservation word whole before taking its bit | Yosys took the bit select from 0, so the top's netlists granted load writes one slot early and four gate-level tests failed (run G1) | The outlines below follow from the
utilization targets and the growth measured between synthesis and the routed
layout on the first pass (43% in the lane, 16% in the permute unit).

| Level | Cells (synthesis) | Cell area | SRAM area | Outline (die) | From |
|---|---|---|---|---|---|
| `vpu_lane` | 26,999 and 8 SRAMs | 3,563.0 um2 | 1,872.6 um2 | 109.35 x 142.56 um | 48% of 143% of the cells plus the SRAMs, at 1:1.3 |
| `vpu_permute` | 31,107 | 3,666.8 um2 | none | 65.88 x 142.56 um | 50% of 116% of the cells, at the lanes' height |
| `vpu_top` | 5,563 of its own | 723.5 um2 | inside the lanes | 555.61 x 280.80 um | the partition row with 12 um channels, at 2:1 |

## Targets and results

Each figure names the run that produced it (records in [runs/](runs/README.rst)).

| Target | Specified | Measured | Run |
|---|---|---|---|
| Clock | 900 MHz (1.111 ns) at SS, 0.63 V, 100 C | sign-off setup / hold: lane +6.3 / +11.2 ps, permute +7.7 / +14.1 ps, top +21.9 / -2.3 ps (one scan input); flat timing: shift mode passes, functional mode +2 ps setup at SS and -8.9 ps hold at FF (an `aclk` register to `scan_out[0]`) | F4, F5, F6 |
| Uncertainty | setup 33 ps, hold 8 ps | in every SDC, with 5% derates; clk-aclk crossings add 30 ps of pin skew (63 and 38 ps) | constraints |
| Port budgets | bundle 500, ready 555, TCM 445, AXI4-Lite 1,000 ps | in the SDC of every level; port-register skew lane 22.8 ps, permute 24.1 ps (at most 30) | E1, F4, F5 |
| Cells (estimate) | lane 22,000, permute 19,000, top 10,000 | synthesis: lane 26,999 (+23%), permute 31,107 (+64%), top 5,563 (-44%); routed: lane 39,103, permute 37,978 placed cells with scan, spares, tree and hold buffers | S1, F4, F5 |
| MULTS_PER_LANE | 8 or 16, nearest the lane estimate | 8: lane 24,927 cells, against 27,143 with 16 | S1 |
| Sustained INT8 MACs per cycle | at least 30.4 (locked goal) | 31.43 | bench `+test=workload` |
| MAC utilization | at least 95% | 98.21% | bench `+test=workload` |
| Utilization | lanes 48%, permute 50% | lane 47.8%, permute 52.3% routed; the outlines now allow for the growth after synthesis | F4, F5 |
| Channels between partitions | at most 12 um | 11.6 um; global route with no overflow | F6 |
| Aspect | top about 2:1, lanes 1:1.3 portrait | top 555.6 x 280.8 um (1.98:1), lane 109.35 x 142.56 um (1:1.30) | F4, F6 |
| Routing layers | partitions M6, top M7, M8 and M9 power | lane and permute routed on M2 to M6, top on M2 to M7, M8 and M9 only in the grid | F4, F5, F6 |
| SLVT | at most 28% of cells | lane 1.0%, permute 3.3%, top 1.3% routed, after their setup ECOs | F4, F5, F6 |
| Static IR drop | 3% per rail (1.0% + 2.0%) | lane 0.48%, permute 0.21%; top 7.8% (missed: the grid's halo cut the first row's rail vias) | F4, F5, F6 |
| Scan chains | at most 600 flops | lane 8 (longest 531), permute 3 (599), top 3 of its own (323, 322, 134 on `aclk`); the shift simulation passes through all 38 chains of the routed top and each partition | F4, F5, F6 |
| Spares | 3% of cell area, groups 15 um apart | lane 3.20%, permute 3.61%, top 4.40% of the routed cell area, groups at most 13.4 um apart (the top's over its own logic area only) | F4, F5, F6 |
| DRC, LVS | no error | lane: router 0, DRC and LVS pass; top: router 0, LVS passes, 10 DRC markers all inside the permute unit; permute: 586 router violations, 7 DRC markers, 48 shorts (missed) | F4, F5, F6 |
| Coverage | 90% lines and branches | top 99.6% / 99.2%, lane 100% / 100%, permute 100% / 100% | B1, CI |
| Mutants | 26 of 30 and 14 of 20 | top 30/30 and 20/20; lane 30/30 and 19/20; permute 30/30 and 6/6 with its own bench, now the level's bench | B1 |

## What is closed and what is open

Closed:

- The specification ([doc/plan.rst](doc/plan.rst)), the interface
  ([doc/interface.rst](doc/interface.rst)), the integration notes
  ([doc/integration.rst](doc/integration.rst)) and the review table
  ([doc/design_review.rst](doc/design_review.rst)), with a test or run for every
  serious finding.
- The reference model (`model/`), the RTL of all three levels (`rtl/`, frozen
  at bdb7f8a), and the self-checking testbench (`tb/vpu_tb.sv`), which passes
  at every level.
- Every level through scan, spares, its clock tree, routing, a setup ECO on
  the routed layout and GDS (runs F4 to F6), with a full sign-off report of
  each.
- The lane (F4): `SIGNOFF OPEN`, 27 checks pass (timing in both modes at
  every corner, DRC, LVS, routing, IR drop, power, clocks, equivalence,
  gate-level simulation, crossings, mutants, coverage); the project's own
  target check passes every item.
- The top's detailed route converges with the power grid's halo around the
  partitions (T2, F6).
- Scan shift simulation through every chain of the routed netlists (38 at the
  top), and the four-state reset check on the RTL and the routed netlists.

Open (each in `signoff/pending` with its figure):

- Lane: slew of one 64-load buffer net, 326.6 ps against 320. The slew ECO
  (`make eco-slew-LEVEL`) resizes it but its detailed route stopped on a pin
  without access point, so it is not yet in the flow.
- Permute unit: its detailed route does not converge in time (27,253, 9,102,
  8,236, then 597 violations); it was stopped there to end the pass, so its
  layout has 586 router violations, 7 DRC markers and 48 shorts, and the
  top's merged GDS carries them. Setup (+7.7 ps) and hold (+14.1 ps) pass.
  Its scan chains hold 599 of 600 flops, which leaves no room.
- Top (F6): `SIGNOFF FAIL`, 21 checks pass. Static IR drop 7.8% against its 2% share, because the grid's
  halo around the partitions also removed the via stacks to the first row of
  rails above them (the halo belongs on their east and west edges only); four
  gate-level tests fail on the top's synthesized and final netlists while
  equivalence passes, cause not yet found; slew on 23 pins; one scan-input
  hold miss of 2.3 ps. Its views of the permute unit came from that unit's
  global route, and of the lane from its first setup ECO, so the top's tree
  was balanced to latencies a few picoseconds off the final views. Its DRC
  markers all lie inside the permute unit, and `levels` and `record` follow
  from the partitions' and the top's runs. Its mutant step did not start in
  the full run (`Text file busy` when the command launched a bench script),
  a fault of the command's run, so that row reads `tool:`; the same step run
  alone on this layout passes, and stands in.
- Flat timing (`scripts/flat_timing.tcl`, every level's final netlist with
  each copy's SPEF): the shift mode passes at both corners (setup +4.2 ns,
  hold +37 ps slow and +1 ps fast), and the functional mode meets setup and
  hold at the slow corner (+2 ps, +37 ps) but misses hold at the fast corner
  by 8.9 ps on one `aclk` register to `scan_out[0]`, a path that the top's
  own sign-off does not report. The shift mode holds `scan_en` at 1 on the
  scan flops only, because OpenSTA passes no clock edge through a clock gate
  whose test enable is held at 1.
- Cell counts: the lane is 23% and the permute unit 64% over the estimates
  with the sizing parameter set, and the top 44% under. No function was
  padded or cut.
- One lane control mutant survives (`lane_dot.v:81`): no legal input sequence
  reaches it, since the top never issues that order of operations.
- The B0 metal-only stepping: its RTL patches, model, test cases and function
  checks are done ([eco/README.rst](eco/README.rst)), and its layout is not
  signed off.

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
four-state reset checks with their deliberately bad inputs, and a check that
the generated test cases of both steppings are current), `signoff run --only
lock,design,bench,mutants` and `--only coverage` at every level, `--only
lock,design,bench` on B0's RTL (`make rtl-b0`), the lane's flow through global
placement with its constraint, macro and supply checks, and `signoff run
--early` at every level.
Its last line counts the steps that passed and failed. A miss of the
project's own checks that stands in `signoff/pending` (keys without a colon)
is reported as open. Runs from a clean clone took 16 to 20 minutes on this
machine's 15 cores.

Other targets:

| Command | Result |
|---|---|
| `make signoff` | every level from this checkout to GDS, sign-off at each level (partitions first) and the project's own checks; hours |
| `make final-LEVEL` | clock tree, routing and GDS of one level under `build/LEVEL/` |
| `make eco-LEVEL` | setup repair of the routed level by threshold swaps, then slew repair by resizing the drivers of pins near their limit and routing again, written as `6_eco` with its GDS |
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
