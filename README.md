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
spares, its clock tree, routing and GDS in a second pass (runs F4 to F6). The
lane routes clean and passes every sign-off check but slew on one 64-load
buffer net (2% over); the top routes clean; the permute unit's detailed route
does not converge and was stopped after three iterations, so its layout and
the top's merged GDS still carry its routing faults. Each miss stands in
`signoff/pending` with its figure. RTL freeze is declared below.

## RTL freeze

The RTL is frozen at commit bdb7f8a. From here on an RTL change needs a reason
from a report, a review or a failing test. The outlines below follow from the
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
| Clock | 900 MHz (1.111 ns) at SS, 0.63 V, 100 C | lane routed: setup -13.4 ps (15 endpoints), then +16.4 ps after 142 threshold swaps, hold +6.4 ps; permute after its tree -58.6 ps (no repair); top after its tree: met but for `scan_en`, which sign-off holds at 0 | F1, F1e, F2, F3 |
| Uncertainty | setup 33 ps, hold 8 ps | in every SDC, with 5% derates; clk-aclk crossings add 30 ps of pin skew (63 and 38 ps) | constraints |
| Port budgets | bundle 500, ready 555, TCM 445, AXI4-Lite 1,000 ps | in the SDC of every level; lane port-register skew 21.7 ps (at most 30) | E1, F1e |
| Cells (estimate) | lane 22,000, permute 19,000, top 10,000 | synthesis: lane 27,007 (+23%), permute 31,959 (+68%), top 5,664 (-43%); routed lane 39,707 placed cells with scan, spares, tree and hold buffers | S1, F1 |
| MULTS_PER_LANE | 8 or 16, nearest the lane estimate | 8: lane 24,927 cells, against 27,143 with 16 | S1 |
| Sustained INT8 MACs per cycle | at least 30.4 (locked goal) | 31.43 | bench `+test=workload` |
| MAC utilization | at least 95% | 98.21% | bench `+test=workload` |
| Utilization | lanes 48%, permute 50% | missed: lane 61.5% routed (52.1% placed), permute 56% after its tree; the outlines were sized before scan, spares and hold buffers | F1, F2 |
| Channels between partitions | at most 12 um | 11.7 um; global route with no overflow | P3, F3 |
| Aspect | top about 2:1, lanes 1:1.3 portrait | top 503.1 x 254.9 um (1.97:1), lane 96.3 x 127.4 um (1:1.32) | P1, P3 |
| Routing layers | partitions M6, top M7, M8 and M9 power | lane routed on M2 to M6; top routed globally on M2 to M7 | F1, F3 |
| SLVT | at most 28% of cells | lane 0.7% routed (0.3% before the swaps); permute 3.0%, top 0.4% placed | F1, F1e |
| Static IR drop | 3% per rail (1.0% + 2.0%) | lane 0.48%; top not run | F1 |
| Scan chains | at most 600 flops | lane 8 chains of 529 and 525, shift simulation passes on the routed netlist; permute 3 (longest 426); top 3 own (323, 322, 134 on `aclk`) | F1, F2, F3 |
| Spares | 3% of cell area, groups 15 um apart | lane 2.56% of the routed cell area, 48 groups at most 14.0 um apart (missed; now sized at 4% of the placed area); top 3.8% placed | F1, F3 |
| DRC, LVS | no error | lane: router 0, DRC and LVS pass | F1 |
| Coverage | 90% lines and branches | top 99.6% / 99.2%, lane 100% / 100%, permute 100% / 100% | B1, CI |
| Mutants | 26 of 30 and 14 of 20 | top 30/30 and 20/20; lane 30/30 and 19/20; permute 30/30 and 6/6 with its own bench, now the level's bench | B1 |

## What is closed and what is open

Closed:

- The specification ([doc/plan.rst](doc/plan.rst)), the interface
  ([doc/interface.rst](doc/interface.rst)), the integration notes
  ([doc/integration.rst](doc/integration.rst)) and the review table
  ([doc/design_review.rst](doc/design_review.rst)), with a test or run for every
  serious finding, including a second review's three cases (R13: the clk to
  aclk pin skew budget).
- The reference model (`model/`), the RTL of all three levels (`rtl/`), and the
  self-checking testbench (`tb/vpu_tb.sv`), which passes at every level.
- Scan replacement and stitching, spare groups, the clock-tree stage, routing
  and GDS in the flow (`flow/`), and `make signoff` with the project's own
  checks (`scripts/signoff.sh`).
- The lane through GDS, a setup ECO on the routed layout and a full sign-off
  run (F1, F1e): timing, DRC, LVS, routing, IR drop, power, clocks,
  equivalence, gate-level simulation, crossings and 16 more checks pass.

Open (listed in `signoff/pending`, or here where no sign-off run exists):

- Lane: `scan_out[6]` meets logic without a buffer (the stitcher now adds
  one, which takes a new layout); utilization 61.5% and spares 2.56%, because
  the outline and the spare share did not allow for the cell area that scan,
  the tree and hold repair add (29% from global placement).
- Permute unit: its cycle-7 reduction misses by 58.6 ps after the tree, from
  69 ps of skew between its two gated clock trees (run T1), and its detailed
  routing did not converge at 56% utilization (F2). No GDS or sign-off report.
- Top: detailed routing stopped at 86 violations at the mirrored lanes'
  permute-port pins (F3). No GDS or sign-off report. Its views of the
  partitions came from their clock-tree databases.
- Flat timing, the target check and the four-state and scan checks of the
  permute unit and the top wait for their routed netlists. On the lane, the
  scan shift and four-state checks pass on the routed netlist.
- Cell counts: the lane is 23% and the permute unit 68% over the estimates with
  the sizing parameter set, and the top 43% under (run S1). No function was
  padded or cut.
- One lane control mutant survives (`lane_dot.v:81`): no legal input sequence
  reaches it, since the top never issues that order of operations.
- The B0 metal-only stepping and RTL freeze.

## Using the repository

You need the tools on this machine: OpenROAD-flow-scripts (`$FLOW_HOME`) with
its asap7 platform, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout,
Python 3, and the `signoff` command, which is the project's sign-off. The
repository holds no kit file, netlist or database; everything is built under
`build/`.

The test command, which CI runs, is:

    make ci

It runs the project's own tests (the exhaustive read-scheduler test, the
rounding-net, floorplan, scan shift and four-state reset checks with their
deliberately bad inputs, and a check that the generated test cases are
current), `signoff run --only lock,design,bench,mutants` and `--only coverage`
at every level, the lane's flow through global placement with its
constraint, macro and supply checks, and `signoff run --early` at every level.
Its last line counts the steps that passed and failed. A miss of the
project's own checks that stands in `signoff/pending` (keys without a colon)
is reported as open. Runs from a clean clone took 16 to 20 minutes on this
machine's 15 cores.

Other targets:

| Command | Result |
|---|---|
| `make signoff` | every level from this checkout to GDS, sign-off at each level (partitions first) and the project's own checks; hours |
| `make final-LEVEL` | clock tree, routing and GDS of one level under `build/LEVEL/` |
| `make eco-LEVEL` | setup repair of the routed level by threshold swaps, written as `6_eco` with its GDS |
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
