B5: corner-spacing repair with the neighbours as regular wires, a trial
=======================================================================

Run B2 left the B0 lane with 36 corner-to-corner spacing conflicts between
new wires and held A0 wires, and run B3's repair rounds did not converge.
This run tried to let the router see the held neighbours with every rule.
The nets near a changed net stay regular wires without route guides, which
the router does not route, and only the changed net of each conflict is
routed again. The method did not
converge on the lane and is not in the scripts, so the B0 lane is still
made by run B2's method.

Every trial started from run B2's B0 layout, in a scratch session at 3
threads, with the layout outside the changed nets cut away and blocked, so
that the router's sweeps stay short. The router's own checker, with every
net as a regular wire, judged each result over the changed area
(50 x 74 um).

What the router does with regular wires that have no guides
------------------------------------------------------------

On the flow's ``gcd`` example, 70 nets were stripped and routed again with
the 361 other nets left as regular wires. The router changed none of the
361, and the only corner-spacing marker left was one that the A0 ``gcd``
layout already has, between ``_126_`` and ``_128_``. The router counts such
a marker as its own violation and cannot repair it, so the route never
reaches 0 while those nets are shown.

On the lane, the checker marks 40 places in A0's own wiring near the
changes (M2 end-of-line keep-out 30, M2 spacing 9, M2 corner spacing 1, on
12 nets). Sign-off passes them on A0, and these 12 nets stayed special
wiring in every trial.

Why the lane does not converge
------------------------------

Three things stopped the method on the lane:

- Pins of other nets on the 398 changed instances have no access point
  once their nets are regular wires, because the V1 obstructions that fix
  the changed pins' via places lie within cut spacing of them (91 pins in
  the first route, then more as those nets were held). These nets, 350 in
  the second round, must stay special wiring, and they are the changed
  nets' nearest neighbours.
- Showing every net near a changed net is too slow at 3 threads: with
  15,510 nets shown, pin access took 6 min 17 s and iteration 0 stood at
  10% after 5 minutes; with 5,867, pin access took 7 min 50 s and iteration
  0 passed 7 GB. Both were stopped.
- With only the 30 A0 nets of the conflicts shown as regular wires, the
  router could not reach 0. It routed 36 nets again along their own wires,
  with the route guides one grid square wider. These were the 30 changed
  nets of the conflicts and 6 A0 nets whose pins had no access point when
  shown.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 102.
   [INFO DRT-0199]   Number of violations = 102.
   [INFO DRT-0199]   Number of violations = 102.
   [INFO DRT-0199]   Number of violations = 69.

Every one of the 69 lies between a shown A0 net and a net held as special
wiring (end-of-line keep-out 54, end-of-line spacing 9, metal spacing 4),
apart from 2 cut-spacing markers against a changed instance's V1
obstruction. The checker marks none of these pairs when both nets are
regular wires, so they come from the held wiring itself: a held net is
drawn box by box, and each box end is a line end to the end-of-line rules.
The router cannot repair a marker whose other side is fixed, and it
rewrote 26 of the 30 shown nets while trying. The nets routed again
cleared their own 33 markers against held nets by the last iteration. Run
B3's second round, which released 66 nets next to held wiring, most likely
stalled on the same markers, but that was not reproduced here. An earlier
route of the same round ran on into the router's stubborn-tile iteration,
which passed 14 GB, and was stopped there.

Result of that round
--------------------

The checker's markers over the changed area, on run B2's layout and after
the round above (4 iterations, 15 min 29 s, 5.7 GB peak, 3 threads):

===========================================  ========  ==========
Markers                                      Run B2    This run
===========================================  ========  ==========
corner spacing with a changed net, M2        11        2
corner spacing with a changed net, M3        24        1
corner spacing with a changed net, M4        1         0
corner spacing, rewritten A0 net, M3         0         4
end-of-line keep-out and min width, M4       2         2
A0's own markers (12 nets)                   40        40
router violations left                       0         69
===========================================  ========  ==========

The corner-spacing conflicts fall from 36 to 7, but the layout does not
route clean and A0 nets were rewritten, so it is no B0 candidate. Read
back from both layouts, the 30 shown A0 nets kept every VIA12 place, and 3
of the 588 VIA12 places of the 66 nets moved, all on changed nets and
within the places that the ECO allows their pins. The same round, run a
second time, repeated these figures exactly.

Not checked
-----------

Sign-off, the GDS XOR and the spare count were not run on any result of
this run. The route was not run through ``make eco-b0-vpu_lane``.

Open
----

The router repairs corner spacing only between regular wires, and it
reports false end-of-line markers between regular wires and held special
wiring. In these trials no mix of held and shown nets gave it a layout that
it could finish. A repair outside the router was not tried. Each conflict
is a new line end on the track next to a held line end, less than 8.7 nm
from it along the track, so the new wire's end could be extended past the
held one or pulled back, and the checker run again. The rows
``vpu_lane_b0:drc`` and ``vpu_lane_b0:routing`` stay in
``signoff/pending`` with run B2's figures.
