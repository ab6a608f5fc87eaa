F11: setup margin on the permute unit's scan inputs
===================================================

Flat timing of run F10 (``scripts/flat_timing.tcl``, the three levels'
final netlists and extracted parasitics together) missed setup in the
functional mode at the slow corner on two scan inputs of the permute unit,
while the unit's own sign-off and the top's sign-off passed both paths.

Cause
-----

The two failing paths, flat, and the same paths in the unit alone (the
unit's final database with sign-off's slow-corner parasitics and its own
constraints):

==================  =====================================  ==========  ===========
Top port            Endpoint in the permute unit            Unit alone  Flat (F10)
==================  =====================================  ==========  ===========
``scan_in[36]``     ``maximum_source_q[194]`` SI            +11.8 ps    -29.6 ps
``scan_in[37]``     ``result_q[136]`` SI                    +42.3 ps    -17.3 ps
==================  =====================================  ==========  ===========

The unit's scan inputs have a budget of 722 ps after its mean clock arrival.
At the top the input's budget is half a period, 555.5 ps after the top's
own mean arrival, which is 167 ps later than the unit's flop here, so the
two budgets meet; but the top's input buffer and port wire (86 ps on
``scan_in[36]``) come on top, and the unit's budget does not hold them.
The unit alone reads 41 and 60 ps more slack than flat timing.

On both paths the unit's hold repair had put an RVT ``HB4xp67`` hold cell
(``hold8868``, 214.8 ps at the slow corner; ``hold8597``, 198.4 ps), and
the unit alone has 91 and 74 ps of hold slack on them at the fast corner,
far above the 10 ps margin that its hold repair aims at.

Fix
---

A scripted stage at the end of the routed layout's ECOs,
``flow/scripts/eco_input.tcl`` (``make eco-LEVEL``), keeps a setup margin
on the inputs that a level lists in ``ECO_INPUT_MARGIN``. The permute unit
lists ``scan_in*`` with 80 ps: flat timing's 60 ps and 20 ps more. On each
listed port with less slack, a cell of its worst path takes the next faster
threshold flavour, the hold cells first, and a swap stands only if the
paths through the cell keep the flow's hold margin at the fast corner.
Flavours share footprint and pin shapes, so no wire moves and only the
database, the netlist and the GDS are written again. The lane and the top
list nothing, so the stage leaves them as they were.

On the permute unit of runs F7 and R1 (the flow's own timing, with the
flow's extraction):

.. code-block:: text

   ECO input: before, setup WNS 2.2 ps (slow), hold WNS 7.0 ps (fast); margin 80 ps on scan_in*
   ECO input: scan_in[3] to result_q[247]$_DFF_P_/SI, setup slack 123.3 ps
   ECO input: scan_in[2] to result_q[136]$_DFF_P_/SI, setup slack 41.8 ps, hold8597 HB4xp67_ASAP7_75t_R -> HB4xp67_ASAP7_75t_L, hold slack 55.5 ps
   ECO input: scan_in[2] to result_q[136]$_DFF_P_/SI, setup slack 89.2 ps
   ECO input: scan_in[1] to maximum_source_q[194]$_DFF_P_/SI, setup slack 11.3 ps, hold8868 HB4xp67_ASAP7_75t_R -> HB4xp67_ASAP7_75t_L, hold slack 72.4 ps
   ECO input: scan_in[1] to maximum_source_q[194]$_DFF_P_/SI, setup slack 62.7 ps, hold8868 HB4xp67_ASAP7_75t_L -> HB4xp67_ASAP7_75t_SL, hold slack 63.3 ps
   ECO input: scan_in[1] to maximum_source_q[194]$_DFF_P_/SI, setup slack 93.6 ps
   ECO input: scan_in[0] to spare_46_00_SDFHx1/SI, setup slack 150.7 ps
   ECO input: after, setup WNS 2.2 ps (slow), hold WNS 7.0 ps (fast), 3 swaps

The unit's GDS and its three timing views (one corner a session) were
written again, and the top's GDS merged again with the new unit.

Flat timing after the fix
-------------------------

A0, run F10's top and run R1's lanes with the new permute unit:

=====  ======  ==================  ==================  ======
Mode   Corner  Setup (ps)          Hold (ps)           Result
=====  ======  ==================  ==================  ======
func   slow    -29.6 to +0.7       +29                 PASS
func   fast    +195                +7                  PASS
shift  slow    +4,187              +29                 PASS
shift  fast    +4,422              +7                  PASS
=====  ======  ==================  ==================  ======

The worst functional path at the slow corner is now ``tcm_ld_valid`` to
``u_lane3/u_load_buffer/valid_q`` at +0.7 ps (it was second at F10, with
the same figure), and ``tcm_st_ready`` to ``u_lane3/u_store_fifo/count_q[3]``
follows at +1.3 ps: both pass, with less than 2 ps to spare, on the lane's
input budget. The two scan inputs of the permute unit, reported by name in
a second run of the same script:

.. code-block:: text

   u_permute/result_q[136]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L) 1394.26 1359.16   35.10 (MET)
   u_permute/maximum_source_q[194]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L) 1386.75 1328.08   58.67 (MET)

Flat timing thus reads 88 ps more than at F10 on ``scan_in[36]`` and 52 ps
more on ``scan_in[37]``, against 82 and 47 ps that the swaps gave the unit
alone in the flow's timing. The small differences were not traced; the
cell delay depends on the input slew, which flat timing takes from the
top's net.

Sign-off of the permute unit after the fix
------------------------------------------

``signoff run signoff/vpu_permute.toml --record`` on the changed unit:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 220 s
   PASS  drc          3 of 3 items passed, 734 s
   figures: synth_cells=31108 die_area_um2=9391.9 core_area_um2=8510.1 cell_area_um2=4222 wire_length_um=3.1883e+05 power_mw=13.955 period_ns=1.111 setup_slack_ns=0.0022 hold_slack_ns=0.006858 timed_endpoints=8118 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS vpu_permute: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Every recorded figure equals run R1's, so runs/signoff.csv did not change:
the worst setup and hold paths are elsewhere in the unit. The top's own
sign-off was not repeated on this unit in the working build; the release
run from a clean checkout builds and signs off the top on it.
