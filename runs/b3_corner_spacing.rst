B3: corner-spacing repair rounds for the B0 route, a trial
===========================================================

Run B2 left 36 corner-to-corner spacing conflicts between the B0 lane's new
wires and held A0 wires, because the router does not apply the LEF58
corner-spacing rule against special wiring. This trial added repair rounds
to ``eco_route``: after the first route, the router's own checker marks the
conflicts, and the next round routes both nets of each marker again as
regular wires, each guided along its own wire, with every other net held.
The code did not converge on the lane and is not in the scripts; the B0
lane is still made by run B2's method.

Why the checker had been slow
-----------------------------

Each call of ``drt::check_drc`` builds its index over the whole design, and
its memory follows the number of shapes in the box. With the layout prepared
as the routing check reads it (route guides removed, every net routed, 17 um
tiles), one check of the B0 lane's changed area (50 x 74 um) took 140 s and
5.8 GB at 3 threads, where run B2's attempt over the same area had passed
14 GB.

Trials on the flow's small example design
-----------------------------------------

The flow's ``gcd`` design for this kit shows the same fault: with every
other net held, 113 of its nets routed again gave 8 corner-spacing markers.
Four ways of repairing them were tried, at 3 threads:

==============================================  ==============================
Repair round                                    Result
==============================================  ==============================
keep-outs at each marker, changed nets routed   4 router violations left
again                                           (shorts and end-of-line
                                                keep-out against the keep-outs)
                                                after 1,640 s
neighbours near the guides left as regular      1 router violation left,
wires, no guides                                856 s
each marker's held net released, the changed    8, 2, 2, 2 markers: the
net routed again                                released nets made new
                                                conflicts
both nets regular, each guided along its own    113 nets: 8, 2, 0 markers in
wire                                            111 s; 85 nets: 1, 0; 68 nets:
                                                4, 0
==============================================  ==============================

With the last method a check of the whole die found no marker, and every
released neighbour kept each of its VIA12 places.

The lane
--------

One trial on the lane, at 3 threads, on the lane's database after its
setup ECO (the A0 rebuild of run R1 had not finished its slew ECO then):

- The spare choice repeated run B2 (26 gates: 7 NOR4, 8 AND4, 4 NAND3,
  4 OA21, 3 AND2), with 117 pin vias kept at A0's place, 455 inside the
  pin and 16 free.
- The first round routed the 111 changed nets in 1,122 s, 718 router
  violations to 0.
- Its check found 36 conflicts with a changed net (Corner Spacing, M2 11
  and M3 25), where sign-off had counted 36 on run B2 (M2 11, M3 24,
  M4 1).
- The second round released 66 nets and held 22,767. The router went 80,
  77, 77, then 1 for seven iterations, then 4 and 5 up to iteration 24 of
  64, and was stopped there.

Peak memory was 6.2 GB for the scratch session and 1.4 GB for the ECO
session. Nothing of this trial was signed off, and neither the XOR nor the
spare count was run on it.

Open
----

The second round does not converge on the lane. Not tried: guides one grid
cell wider than the held wires, fewer nets released per round, and a capped
round whose leftovers pass to the next check. The rows
``vpu_lane_b0:drc`` and ``vpu_lane_b0:routing`` stay in signoff/pending.
