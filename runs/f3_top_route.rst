F3: top, scan to detailed routing (stopped)
===========================================

The first pass of the top, at commit cb174eb with the AXI4-Lite response
reset of the four-state check, on partition views written from the
partitions' clock-tree databases (``ABSTRACT_STAGE=4_cts``), since neither
partition was routed when the top's tree was due. Run with ``make
orfs-vpu_top TARGET="do-cts do-route do-finish"`` at 6 threads.

Scan and spares: the top stitched only its own flops, two ``clk`` chains of
323 and 322 and one ``aclk`` chain of 134, and left ``scan_in[37:3]`` and
``scan_out[37:3]`` on the partitions' chains. 28 spare groups (336 cells,
3.8% of the placed cells) cover the issue and control regions, each with
``XNOR2``, ``NAND2`` and ``OA21`` gates for the bank-conflict change. A first
placement had stitched all 38 scan ports into its own chains and laid no
spare group (its region span was narrowed by the partitions); both were
fixed in the scripts before this run.

Clock tree:

.. code-block:: text

   Clock balance: aclk mean 104.6 ps, clk mean 534.5 ps
   ...
   Clock balance: aclk mean 532.2 ps, clk mean 534.5 ps
   Clock balance: 18 buffers ahead of the aclk tree

The top's own ``clk`` registers follow the partitions' pins plus the clock
tree path delays of their views, so their mean arrival is 534.5 ps at the slow
corner, and the ``aclk`` tree took 18 buffers to match it. Setup repair left
five endpoints, all on ``scan_en`` into the partitions (-208 ps). The flow
times ``scan_en`` at the functional clock on purpose, so that shift paths get
hold repair, while sign-off holds it at 0 in the functional mode; these
endpoints are therefore no functional miss. Hold repair took 1,417 buffers at
the tree and 115 after global routing.

Global routing used 3.8% of M2 to M7, with no overflow. Detailed routing did
not converge:

=========  ==========
Iteration  Violations
=========  ==========
0          3,813
1          621
2          438
3          123
4 to 12    115 down to 86
=========  ==========

In iteration 10, 97 violations remained, every one on a permute-port net at
the west edge of a mirrored lane (``u_lane2`` at x = 295.272 um, ``u_lane3``
at x = 403.272 um): shorts and spacing against the lane's obstruction and
against the top's ``VDD`` on M4 to M6. The unmirrored lanes' ports, on their
east edges, routed clean. Mirroring puts those pins where the lane's east
edge was, and the top's tracks and straps there do not give them the access
that the unmirrored copies get. The run was stopped after iteration 12; the
top has no routed database, GDS or sign-off report from this pass.

What follows: check the mirrored lane's abstract against the top's track and
strap grid at the west edge (pin offsets after ``MY``, the width of the
lane's obstruction at the edge, the top's M5 and M6 straps beside the
channel), and route again from the global route.
