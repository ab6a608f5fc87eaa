T1: permute unit, skew behind the clock gates
=============================================

After the clock tree, the permute unit's worst setup path fell from -0.3 ps at
placement to -58.6 ps (487 endpoints, all ``result_q``), and the stage's setup
repair ran at about 10 s an iteration, 80 iterations for 10 ps. The path runs
from a ``source_q`` flop through the add tree into ``result_q``. Both banks of
flops sit behind their own clock gate (``u_operand_gate``, ``u_result_gate``),
and the tree builder gives each gate a tree of its own:

.. code-block:: text

   269.9 ^ source_q[226]$_DFF_P_/CLK   (launch: operand_clock, three levels)
   202.7 ^ result_q[127]$_DFF_P_/CLK   (capture: result_clock, three levels)
   -58.6   slack (VIOLATED)
   latency 201.5 to 270.2 ps, skew 68.7 ps (slow corner, placement parasitics)

The two trees have nearly equal means (``result_q`` 233.7 ps, ``source_q`` and
``control_q`` 237.2 ps), so balancing the branches' means does nothing: the
loss is the spread inside each tree. The fix tried here is useful skew.
``finish_clock_tree.tcl`` now inserts buffers on a gate's output net until its
registers' mean arrival reaches another group's mean plus an offset
(``CLOCK_BRANCH_EARLY``, ``CLOCK_BRANCH_FOLLOW``, ``CLOCK_BRANCH_OFFSET``).

The trial ran on a copy of the placed permute unit (``build/perm_try``,
``make orfs-vpu_permute BUILD=... TARGET=do-4_1_cts``, 4 threads) with an
offset of 40 ps.

=====================================  ==============  ==============
Figure (slow corner, before repair)    Stock tree      +2 x BUFx4_L
=====================================  ==============  ==============
``result_q`` mean clock arrival        233.7 ps        268.2 ps
worst setup slack                      -58.0 ps        -23.8 ps
setup endpoints below zero             487             119
setup TNS                              -12,900 ps      -1,267 ps
worst hold slack                       -45.6 ps        -70.3 ps
=====================================  ==============  ==============

Setup repair on the trial still ran at about 18 s an iteration (-16 ps after
30), so it was stopped; the run used for the first routed pass (F2) skips
setup repair at this stage. The offset moves the result registers, which are
port registers, toward the 30 ps bound on port-register skew, so it is taken
into the next pass only together with a shorter reduction path in the RTL.
What was not checked: the trial's hold repair, its routed timing and its port
skew.
