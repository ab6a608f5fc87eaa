P4: placed timing with scan flops
=================================

The placement runs P1 to P3 use ``DFFHQN`` flops, whose scan twins ``SDFH``
have a larger setup time. ``make scan-timing-LEVEL``
(``flow/scripts/scan_flop_timing.tcl``) replaces every ``DFFHQN`` of the
placed database by the ``SDFH`` of the same drive and flavour, at the same
origin, ties scan enable and scan input low, and times the result at the slow
corner with placement parasitics. The database is not saved: the real swap and
the chains come with scan insertion.

=============  =====  ====================  ====================
Level          Flops  Worst setup slack     With scan flops
                      at placement
=============  =====  ====================  ====================
vpu_lane       4,183  +72.0 ps              +60.4 ps
vpu_permute    1,233  -0.9 ps               -15.3 ps (TNS -1,017 ps)
vpu_top        751    +8.0 ps               -3.9 ps (TNS -3.9 ps)
=============  =====  ====================  ====================

Every level stays within the -56 ps bound for this stage with scan flops, clock
gates, 5% derates and 33 ps of uncertainty. The permute unit loses 14 ps on its
cycle-7 add tree, which makes it the first path to shorten before routing. The
swapped cells overlap their neighbours, since ``SDFH`` is wider, so wire
lengths are those of the unscanned placement.

The flop counts set the chains: the lane needs 7 chains of at most 600 flops
and has 8 ports, the permute unit 3 of 3, and the top's own 751 flops fit its
2 ``clk`` and 1 ``aclk`` chains.
