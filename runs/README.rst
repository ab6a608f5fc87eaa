Runs
====

Each run that decided something has a record beside this table. Figures at
placement use ideal clocks, the SRAM's typical-only timing view with a 10%
derate, and partition views written from placed databases, so they are
estimates until the routed sign-off runs. Timing is at the slow corner with 5%
derates and 33 ps setup uncertainty. Hold is the fast corner's worst slack
before hold repair. Overflow is that of a trial global route of the placed
database on the level's routing layers (``make trial-route-LEVEL``), before any
clock tree. DRC counts are blank until detailed routing.

===  ===========  ===================  =========  ========  =========  =========  =====  ==========  ========  ============================
Run  Level        Stage reached        WNS (ps)   TNS (ps)  Hold (ps)  Overflow   DRC    Cells       Area um2  Record
===  ===========  ===================  =========  ========  =========  =========  =====  ==========  ========  ============================
S1   all          synthesis                                                              see record            s1_first_synthesis.rst
P0a  vpu_permute  placement            -42.5      -4,452    -5.0                         23,967      3,179     p2_permute_place.rst
P0b  vpu_permute  placement            -139.6     -33,630   -5.0                         33,545                p2_permute_place.rst
P0c  vpu_lane     placement, 16 mults  -23.9      -52                                    30,469                p1_lane_place.rst
P0d  vpu_top      placement            -214.4     -53,190                                6,667                 p3_top_place.rst
P1   vpu_lane     placement            0 (+72)    0         -5.0       0 (trial)         26,896      3,525     p1_lane_place.rst
P2   vpu_permute  placement            -0.9       -2.4      -5.0       0 (trial)         32,310      3,812     p2_permute_place.rst
P3   vpu_top      placement            0 (+8)     0         +5.3       0 (trial)         6,533       792       p3_top_place.rst
P4   vpu_lane     P1, scan flops       0 (+60)    0                                                            p4_scan_flop_timing.rst
P4   vpu_permute  P2, scan flops       -15.3      -1,017                                                       p4_scan_flop_timing.rst
P4   vpu_top      P3, scan flops       -3.9       -3.9                                                         p4_scan_flop_timing.rst
X1   vpu_lane     clock tree, failed   -336       -98,182   -386                                               x1_lane_stock_clock_tree.rst
C1   vpu_lane     clock tree           0 (+3.9)   0         0 (+19)                                  +5.7%     c1_lane_clock_tree.rst
B1   all          function checks                                                                              b1_function.rst
E1   all          early checks                                                                                 e1_early.rst
T1   vpu_permute  clock tree, trial    -23.8      -1,267    -70.3                                              t1_permute_clock_skew.rst
F1   vpu_lane     GDS, sign-off        -13.4      -95       +13.8      0          0      39,707      5,053     f1_lane_route.rst
F1e  vpu_lane     setup ECO, sign-off  +16.4      0         +6.4       0          0      39,707      5,053     f1_lane_route.rst
F2   vpu_permute  detailed route,      -58.6      -12,000   -0.4       0          6,147                        f2_permute_route.rst
                  stopped
F3   vpu_top      detailed route,                           0          0          86                           f3_top_route.rst
                  stopped
T2   vpu_top      detailed route,                                      0          334                          t2_top_pin_access.rst
                  trial, 2 iterations
F4   vpu_lane     GDS, sign-off        +6.3       0         +11.2      0          0      39,103      5,014     f4_lane_second_pass.rst
B1   both         B0 ECO trial                                                                                 b1_eco_trial.rst
F4s  vpu_lane     slew ECO, sign-off   +6.9       0         +11.0      0          0      39,103      5,014     f4s_lane_slew_eco.rst
F5   vpu_permute  GDS, sign-off,       +7.7       0         +14.1      0          586    37,978      4,404     f5_permute_second_pass.rst
                  route stopped
F6   vpu_top      GDS, sign-off        +21.9      0         -2.3       0          0      9,580       1,123     f6_top_second_pass.rst
F7   vpu_permute  GDS, sign-off        +2.2       0         +6.9       0          0      34,989      4,222     f7_permute_third_pass.rst
F8   vpu_top      detailed route       -230 (a)             0          0          0                            f8_top_third_pass.rst
G1   vpu_top      gate-level tests                                                                             g1_top_gatesim.rst
H1   all          hold buffers                                                                                 h1_hold_breakdown.rst
H2   vpu_top      hold, views, flat                                                                            h2_hold_views.rst
P5   vpu_permute  placement, 4 trials                                  0 (trial)         34,814      4,054     p5_permute_floorplan.rst
T3   vpu_top      grid trials, drop                                                                            t3_top_grid.rst
F9   vpu_top      GDS, sign-off        +13.5 (b)            +0.8 (b)   0          0      10,716      1,658     f9_top_fourth_pass.rst
B2   both         B0 ECO, held nets                                                                            b2_held_net_eco.rst
R1   partitions   rebuilt, sign-off    +2.2 (c)             +6.9 (c)   0          0      34,989      4,222     r1_rebuild.rst
F10  vpu_top      clock tree, B0       +3.5 (d)                        0 (GRT)                                 f10_top_conflict_reserve.rst
                  trial
B3   vpu_lane     B0 repair rounds,                                               36                           b3_corner_spacing.rst
                  trial, stopped
F10  vpu_top      GDS, ECOs, sign-off  +24.8 (e)  0         +5.2 (e)   0          0      10,818      1,669     f10_top_conflict_reserve.rst
B4   vpu_top      B0 ECO, sign-off     +51.0 (f)                                  0                            b4_b0_top_clone.rst
B5   vpu_lane     B0 neighbours as                                                7                            b5_corner_spacing.rst
                  regular wires,
                  trial, stopped
F11  vpu_permute  scan-input margin,   +2.2 (g)             +6.9 (g)   0          0      34,989      4,222     f11_permute_input_margin.rst
                  sign-off, flat
B6   both         B0 pin vias                                                                                  b6_b0_vias_and_corners.rst
B7   vpu_lane     B0 corner repair,    +7.1                 +11.2                 0                            b6_b0_vias_and_corners.rst
                  sign-off
B8   both         B0 pin vias kept,    +7.1 (h)             +11.2 (h)             0                            b6_b0_vias_and_corners.rst
                  corner repair,
                  lane sign-off
RL1  all          release run: make    +24.8 (i)  0         +5.2 (i)   0          0      10,818      1,669     rl1_release.rst
                  signoff from an
                  empty build,
                  --release
R2   partitions   release 1.1,         +4.9 (j)             +6.5 (j)   0          0      31,790                r2_recovery_trial.rst
                  routed, ECOs, lost
RL2  all          release 1.1 run:     +0.9 (k)   0         +2.8 (k)   0          0      31,629      4,507     rl2_release.rst
                  make signoff, ECO
                  fixes, --release
                  (A0 partitions)
RL3  partitions   release 1.1, new     +8.2 (l)   0         +0.4 (l)   0          0      32,025      4,558     rl3_release.rst
                  layout: CLEAR fix,
                  shift and SRAM
                  constraints
RL4  vpu_top      release 1.1, top     -7.4 (m)   -31.1     +4.9 (m)   0          0      13,481                rl4_release.rst
                  again: counter
                  increment, TCM and
                  scan input ECO
RL5  all          release 1.1 checks:  (n)                                                                      rl5_release_checks.rst
                  --release on RL3
                  and RL4, handoff
U1   vpu_top      constraints: setup                                                                           u1_pin_uncertainty.rst
                  uncertainty at the
                  partitions' pins
RL6  all          every level again,   +8.3 (o)   0         +2.2 (o)   0          0      10,489      1,300     rl6_top_uncertainty.rst
                  the top with the
                  pins' setup
                  uncertainty
RL7  all          release 1.2 checks:  (p)                                                                      rl7_release.rst
                  --release on RL6,
                  handoff
===  ===========  ===================  =========  ========  =========  =========  =====  ==========  ========  ============================

Cells and area are the placed standard cells of the level itself (the top's
own cells, without the partitions). The layout pictures are in ``img/``.

From run F1 on, figures come from the routed layout: F1's are sign-off's,
with extracted parasitics, at the slow corner for setup and the fast corner
for hold; DRC counts the router's markers. F2's and F3's timing is that of
their clock-tree stage, with placement parasitics, before any detailed route
was finished, and their DRC column is the router's count when they were
stopped. T1's figures are before repair. F4's and F5's figures are
sign-off's after the setup ECO, and F5's DRC column counts the router's
violations left when its detailed route was stopped. F6's are sign-off's
too; the flow's own final report had -182.3 ps on ``scan_en``, which sign-off
holds at 0 in the functional mode.

(a) F8's setup figure, -230.1 ps, is its clock-tree stage's, on the ``scan_en`` paths that
sign-off holds at 0 in the functional mode; its sign-off was not run.

(b) F9's timing is the flow's own, on the routed layout after its setup and
hold ECOs, with the flow's constraints: the ``scan_en`` paths held at 0 as
sign-off holds them, and the pair-conflict paths timed 80 ps short of the
period for B0. Sign-off's figures are in the record.

(c) R1's figures are the permute unit's sign-off; the lane's, again F4s's,
are in the record. B3's DRC column counts the router checker's corner-spacing markers
after its first round.

(d) F10's figure is the worst setup slack of the B0 trial on its clock-tree
database, with placement parasitics, on the changed pair-conflict paths.

(e) F10's routed figures are sign-off's, worst over both modes and corners.
Its cell count leaves out the 11,872 tap cells and its area counts them,
as F9's row does (1,323 um2 without them). B5's DRC
column counts the router checker's corner-spacing markers left after its
repair round, where the router itself stopped at 69 violations.

(f) B4's figure is the worst changed path against the period, from the
ECO's own timing with extracted parasitics; its DRC column is the scratch
route's count.

(g) F11's figures are the permute unit's sign-off after three threshold
swaps on two hold cells of its scan inputs; flat timing of the three levels
then passes in both modes at both corners (functional, slow corner: +0.7 ps,
from -29.6 ps).

(h) B7's and B8's figures are the B0 lane's sign-off; B8's is
``SIGNOFF PASS``, the B0 lane's first. Their DRC column counts the router
checker's markers on changed nets after the corner repair.

(i) RL1's figures are the top's ``--release`` sign-off; every level of
both steppings was built again from an empty build folder and repeated the
figures of runs F4s, F11, F10 and B8 (the record is in runs/signoff.csv).
Its cells and area are counted as F10's, see (e).

(j) R2's figures are the lane's flow report on its routed database (6_final),
read while the run went on; its build folder was lost with the machine, and
sign-off never ran on it. Cells are the lane's routed cells in the flow's
final report; its cell area was not read.

(k) RL2's figures are the lane's sign-off (``--release``); the permute unit
gave setup +5.8 ps and hold +4.2 ps. Cells and area are the lane's routed
cells and cell area from sign-off. The top's and the B0 stepping's figures
are in the record.

(l) RL3's figures are the lane's sign-off, on the SRAM's stand-in corners from
the kit's spread (estimates); the permute unit gave setup +5.8 ps and hold
+4.2 ps. Cells and area are the lane's routed cells and cell area from
sign-off.

(m) RL4's figures are the top's flow timing after its setup ECO, with
``scan_en`` at 0 and with the 160 ps B0 reserve on the pair-conflict
paths, where the worst path lies (+152.6 ps against the period); its
sign-off figures are in the record. Cells are the top's own placed cells.

(n) RL5 made no layout. Its ``--release`` figures of each level equal those
of runs RL3 and RL4, and are in the record.

(o) RL6's figures are the A0 top's sign-off. Its partitions equal run
RL3's figures. Cells are from the target check, area is sign-off's cell
area.

(p) RL7 made no layout. Its ``--release`` figures of each level equal those
of run RL6, and are in the record.

Worst paths at sign-off in the functional mode (runs F4 to F6), setup at the
slow corner and hold at the fast corner, from each level's own run:

===========  =====  ===============================================================  ========
Level        Check  Path                                                             Slack
===========  =====  ===============================================================  ========
vpu_lane     setup  ``u_dot/sum_narrow_q`` to ``u_dot/result_q[29]``                 +6.3 ps
vpu_lane     hold   ``scan_in[1]`` to ``u_load_buffer/data_q[8]``                    +11.2 ps
vpu_permute  setup  ``source_q[56]`` to ``result_q[94]``                             +7.7 ps
vpu_permute  hold   ``result_q[440]`` to ``result_q[447]``                           +14.1 ps
vpu_top      setup  ``u_skid.stage_q[46]`` to ``u_counters/bank_stalls[9]``          +21.9 ps
vpu_top      hold   ``scan_in[1]`` to ``u_issue/iss_rd_reg[5]``                      -2.3 ps
===========  =====  ===============================================================  ========
