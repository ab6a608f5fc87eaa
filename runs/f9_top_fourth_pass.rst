F9: top, fourth pass
====================

Run F8 routed clean, but its final report and a sign-off run of its timing
and electrical checks (``--only slack,electrical,clocks``) showed three
problems, each with its own cause.

Slew at the partitions' pins. The slew stage read 988 pins over 320 ps,
up to 1,037 ps at the lanes' issue inputs and 880 ps at the permute unit's
inputs from lane 3, while sign-off's electrical check passed them all. The
partitions' timing views carry no transition limit on their input pins, and
the constraints set none on the design, so neither ``repair_design`` nor
sign-off judged those pins. With a limit on F8's global-route database,
``repair_design`` found 590 slew violations and left 4 with 1,265 buffers.
Extraction then read slews up to 1.36 times the global route's estimate on
the nets between partitions (``u_permute/perm_vs1[409]``: 645 ps estimated,
880 ps extracted).

Hold after routing. Sign-off missed hold at the fast corner on 12
endpoints, by up to 5.6 ps (``scan_in`` ports into the lanes' scan inputs,
and counter bits into ``u_axil.rdata_q``), after the flow had met hold with
10 ps to spare at the global route.

The pair-conflict reserve. The plan keeps 80 ps of setup slack on the paths
through the six pair-conflict nets for B0's change; run B1 measured 21.9 to
34.4 ps there.

Fixes
-----

- ``set_max_transition 320`` on the design in both modes' constraints, so
  that repair and sign-off judge the partitions' pins.
- A slew margin of 35% (was 20%), from the ratio of 1.36.
- A hold margin of 25 ps (was 10), from the loss of 15.6 ps.
- In the flow alone, the repair from the clock tree on times the paths
  through the pair-conflict nets 80 ps short of the period
  (``flow/vpu_top/flow.sdc``, ``set_max_delay`` through the six nets).

The run started from synthesis at commit 49274c9 with ``make eco-vpu_top``
at 6 threads, from a copy of the checkout. A first start was stopped after
placement, when the slew margin was raised; a restamp of the partitions
during that start had also dated their views newer than the top's
synthesis, so make had begun the top again.

Result
------

.. code-block:: text

   [INFO RSZ-0032] Inserted 1467 hold buffers.          (clock tree; F8: 435)
   [INFO RSZ-0034] Found 284 slew violations.            (global route)
   [INFO RSZ-0038] Inserted 314 buffers in 283 nets.
   [INFO RSZ-0032] Inserted 598 hold buffers.           (global route)

Global routing used at most 4.7% of a layer (M6), with no overflow.
Detailed routing took 80 minutes and 18.7 GB: 3,237, 686, 320, 14, 1, 1
and 0 violations. The flow's final report showed no slew, capacitance or
fanout violation; its setup misses are the ``scan_en`` paths, which the
flow leaves free and sign-off holds constant, and the pair-conflict paths
against the flow's 80 ps reserve.

The setup ECO swapped 273 cells to SLVT, and the paths through the six
pair-conflict nets then had 94.6 to 110.5 ps of setup slack at the slow
corner (the flow's 80 ps reserve met by 14.6 to 30.5 ps). The slew ECO found
three pins above its 85% share, the worst (314.9 ps) driven by a lane
output, which a resize at the top cannot reach; it was stopped before its
full reroute, and the top now takes the limit itself
(``ECO_SLEW_SHARE = 1.0``), at which it finds nothing to resize.

A first sign-off of this layout missed hold by 6.2, 4.5 and 3.6 ps on
``scan_in[4]``, ``[8]`` and ``[9]`` into lane 0's scan inputs, whose views
ask for 117 ps of hold. A new stage, ``eco_hold.tcl``, swapped the eight
LVT port buffers on the ``scan_in`` paths to RVT and lane 0's clock-pin
buffer from LVT to SLVT; no wire moved:

.. code-block:: text

   ECO hold: before, setup WNS 13.5 ps (slow), hold WNS -9.1 ps (fast)
   ECO hold: round 1, 8 cells slowed, hold WNS -5.5 ps
   ECO hold: block_clock_20155_buffer on u_lane0/clk BUFx24_ASAP7_75t_L -> BUFx24_ASAP7_75t_SL
   ECO hold: after, setup WNS 13.5 ps (slow), hold WNS 0.8 ps (fast), 9 cells swapped

(the flow's own timing of the routed layout, about 3 ps more pessimistic
than sign-off's on these paths).

==============================  ===================  ===================
Figure                          F8                   F9
==============================  ===================  ===================
hold buffers, tree + route      435 + not counted    1,467 + 598
top cells (without taps)        not counted          10,716
top cell area                   not counted          1,657.6 um2
detailed route                  70 min, 7 iter.      80 min, 7 iter.
slew over 320 ps, flow's view   988 pins             0
pair-conflict slack, A0         21.9 - 34.4 ps (B1)  94.6 - 110.5 ps
==============================  ===================  ===================

Sign-off
--------

A run before the hold ECO (``signoff run signoff/vpu_top.toml --record``)
passed everything it reached but hold, which gave the ECO above, and the
rows of ``signoff/pending`` that no longer failed (IR drop, slew, gate-level
simulation, the mutant step's ``tool:`` row), which were removed. Its LVS
and routing checks passed on the layout with the hold ECO's GDS already in
place of the old; it was stopped during DRC.

The run on the final layout (``--record --out build/signoff_top_final``)
passed 24 checks, slack and electrical among them, and was then ended by
the machine running out of memory (the kernel's OOM killer, at 14.3 GB)
while a B0 sign-off and flat timing ran beside it, before its LVS, routing,
DRC, ``levels`` and ``record``:

==========================  =================  ==================
Figure                      F6                 F9
==========================  =================  ==================
setup, slow corner          +21.9 ps           +13.5 ps
hold, fast corner           -2.3 ps            +3.8 ps
slew over 320 ps            23 pins            none
IR drop VDD / VSS           7.79% / 7.45%      1.04% / 1.11%
gate-level tests            8 of 12 pass       12 of 12 pass
mutants                     ``tool:`` row      2 of 2 items pass
==========================  =================  ==================

A full run was started again alone; its result is not part of this record.
The DRC of the top's new grid, ``levels`` and ``record`` stay unjudged until
it finishes.

Flat timing
-----------

The project's flat timing (``scripts/flat_timing.tcl``) of this layout,
with the final netlists and extracted parasitics of all three levels:

==========  ======  =================  ================  ======
Mode        Corner  Setup (ps)         Hold (ps)         Result
==========  ======  =================  ================  ======
functional  slow    -42.6              +31               FAIL
functional  fast    +200               +7                PASS
shift       slow    +4,167             +31               PASS
shift       fast    +4,406             +7                PASS
==========  ======  =================  ================  ======

The hold misses into the lanes that run H2 found are gone (+7 ps at the fast
corner, against -8.9 ps on F6). The one miss is new: ``scan_in[37]`` into
``u_permute/result_q[136]`` SI, through a 233 ps ``HB4xp67`` that the permute
unit's hold repair put on that scan input. The top's sign-off, which times
the unit by its view, gives the same input 117 ps or more, so the view is at
least 160 ps optimistic there; why was not traced. In the functional mode
``scan_en`` is 0 and no scan flop selects SI, and shift mode passes flat. It
stands in ``signoff/pending`` as ``flat-func-slow``. The B0 top's flat
timing misses setup by 75 ps in the functional mode at the slow corner, the
pair-conflict miss of run B2.
