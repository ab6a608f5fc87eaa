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

![vpu_top after placement](runs/img/vpu_top_place.png)

*`vpu_top` after placement (run P3): lanes 0 to 3 and the permute unit along
the south edge, the top's own logic above the permute unit.*

**Status: not signed off.** This is the trial netlist: the specification,
reference model, RTL, testbench and constraints are complete, and every level
is placed at full size. The partitions' clock-tree stage is written and closes
on the lane. Scan insertion, the remaining clock trees, routing, GDS and the
full `signoff run` come next.

## Targets and results

Each figure names the run that produced it (records in [runs/](runs/README.rst)).

| Target | Specified | Measured | Run |
|---|---|---|---|
| Clock | 900 MHz (1.111 ns) at SS, 0.63 V, 100 C | placed worst setup slack: lane +72 ps, permute -0.9 ps, top +8 ps; with scan flops +60.4, -15.3 and -3.9 ps; estimates before the clock tree | P1 to P4 |
| Placed timing at this stage | WNS no worse than -56 ps with scan flops, clock gates, 5% OCV, 33 ps | met at every level (worst -15.3 ps, permute) | P4 |
| Uncertainty | setup 33 ps, hold 8 ps | in every SDC; 5% derates | constraints |
| Port budgets | bundle 500, ready 555, TCM 445, AXI4-Lite 1,000 ps | in the SDC of every level; `signoff --early` passes at every level | E1 |
| Cells (estimate) | lane 22,000, permute 19,000, top 10,000 | lane 27,007 (+23%), permute 31,959 (+68%), top 5,664 (-43%); 145,651 in all (+24%) | S1 |
| MULTS_PER_LANE | 8 or 16, nearest the lane estimate | 8: lane 24,927 cells, against 27,143 with 16 | S1 |
| Sustained INT8 MACs per cycle | at least 30.4 (locked goal) | 31.43 | bench `+test=workload` |
| MAC utilization | at least 95% | 98.21% | bench `+test=workload` |
| Utilization | lanes 48%, permute 50% | lane 48.0%, permute 51.2% | P1, P2 |
| Channels between partitions | at most 12 um | 12 um; trial global route with no overflow | P3 |
| Aspect | top about 2:1, lanes 1:1.3 portrait | top 503.1 x 254.9 um (1.97:1), lane 96.3 x 127.4 um (1:1.32) | P1, P3 |
| Routing layers | partitions M6, top M7, M8 and M9 power | set in the flow; not routed yet | open |
| SLVT | at most 28% of cells | lane 0%, permute 1.6%, top 0.2% | P1, P2, P3 |
| Static IR drop | 3% per rail (1.0% + 2.0%) | not run yet | open |
| Scan chains | at most 600 flops | ports for 8, 3 and 3 own chains for 4,183, 1,233 and 751 flops; not stitched yet | P4, open |
| Spares | 3% of cell area, groups 15 um apart | not placed yet | open |
| Coverage | 90% lines and branches | top 99.6% lines, 99.2% branches | B1 |
| Mutants | 26 of 30 and 14 of 20 | top 30/30 and 20/20; lane 30/30 and 19/20; permute 30/30 and 6/6 with its own bench | B1 |

## What is closed and what is open

Closed in this pass:

- The specification ([doc/plan.rst](doc/plan.rst)), the interface
  ([doc/interface.rst](doc/interface.rst)) and the review table
  ([doc/design_review.rst](doc/design_review.rst)), with a test or run for every
  serious finding.
- The reference model (`model/`), the RTL of all three levels (`rtl/`), and the
  self-checking testbench (`tb/vpu_tb.sv`), whose twelve runs pass at every
  level under `signoff run --only lock,design,bench`.
- Constraints by level and mode (`constraints/`), the flow through placement
  (`flow/`), and placement of all three levels at full size.

Open, each listed in `signoff/pending` once a full sign-off run shows it:

- Scan stitching, clock trees, routing, GDS, and every layout, timing and deck
  check of `signoff run`. No full `signoff run` has been made yet, so
  `signoff/pending` is still empty.
- Spare cells, IR drop, and the B0 metal-only stepping.
- Cell counts: the lane is 23% and the permute unit 68% over the estimates with
  the sizing parameter set, and the top 43% under (run S1). No function was
  padded or cut.
- Placed timing leans on thin margins: the permute unit's cycle-7 add tree
  meets only after 386 SLVT swaps (-0.9 ps), and hold is not repaired yet
  (-5 ps at the fast corner in both partitions, ideal clocks).
- The partitions' timing views come from placement, with 0 fF on their input
  pins, so the top's figures are estimates.
- At a release, extra benches do not count, and the top-level bench alone
  catches 4 of 6 of the permute unit's control mutants (run B1).
- One lane control mutant survives (run B1).
- The partitions' clock-tree stage is written and closes on the lane (run C1:
  setup and hold met after 4,500 hold buffers, 36 ps of flop skew), after a
  stock trial had failed (run X1). It is not yet closed on the permute unit,
  and the top's tree is not written.

## Using the repository

You need the tools on this machine: OpenROAD-flow-scripts (`$FLOW_HOME`) with
its asap7 platform, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout,
Python 3, and the `signoff` command, which is the project's sign-off. The
repository holds no kit file, netlist or database; everything is built under
`build/`.

The test command, which CI runs, is:

    make ci

It runs the project's own tests (the exhaustive read-scheduler test, the
rounding-net and floorplan checks and their deliberately bad inputs, and a check
that the generated test cases are current), `signoff run --only
lock,design,bench,mutants` at every level, the lane's flow through global
placement with its constraint, macro and supply checks, and `signoff run
--early` at every level. Its last line counts the steps that passed and
failed. Runs from a clean clone took 13 to 18 minutes on this machine's 15
cores.

Other targets:

| Command | Result |
|---|---|
| `make results` | every result of this stage from committed files: all three levels placed, their trial global routes and their timing with scan flops (about an hour on 4 threads) |
| `make place-vpu_lane`, `make place-vpu_permute`, `make place-vpu_top` | a placed database of that level under `build/LEVEL/` |
| `make abstract-vpu_lane`, `make abstract-vpu_permute` | the partitions' LEF and Liberty views for the top |
| `python3 model/gen_cases.py` | the test cases in `tests/cases/`, from the reference model |
| `signoff run signoff/vpu_top.toml --only lock,design,bench` | the testbench's twelve runs |

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | Verilog, one module per file; `rtl/macros/` holds the SRAM model |
| `tb/` | the top-level testbench |
| `model/` | the reference model and the test-case generator |
| `tests/` | the project's own tests; `tests/cases/` holds generated cases and bad inputs |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configuration and the project's Tcl hooks, by level |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design descriptions for sign-off |
| `runs/` | the table of runs, their records and layout pictures |
