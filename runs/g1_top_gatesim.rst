G1: top, gate-level simulation of load writes
=============================================

Four tests of the top-level bench failed on the top's synthesized netlist and
on its final netlist of run F6, with the lanes and the permute unit simulated
as their RTL, from every start. The same tests pass on the RTL, and the
``rtl`` check proves the final netlist equal to it. ``signoff run
signoff/vpu_top.toml --only gatesim`` printed:

.. code-block:: text

   fail synth/test=loadstore: fails from seed1, seed2, seed3, ones: BENCH FAIL: 24 errors, after: ERROR loadstore cycle 1531: segment 6 store 3 (bundle 36) data 1a270aafdfe1572f...
   fail synth/test=reset_clk: fails from seed1, seed2, seed3, ones: BENCH FAIL: 2 errors, after: ERROR reset_clk cycle 1001: segment 8 store 2 (bundle 5) data bec49ab46fc820d2...
   fail synth/test=random,seed=1: fails from seed1, seed2, seed3, ones: BENCH FAIL: 57 errors, after: ERROR random cycle 526: segment 1 store 8 (bundle 44) data 60e0204040c00020...
   fail synth/test=random,seed=2: fails from seed1, seed2, seed3, ones: BENCH FAIL: 60 errors, after: ERROR random cycle 524: segment 1 store 14 (bundle 38) data 5cf75cfec7ffff26...

The final netlist gave the same four lines, word for word. The loadstore run
also reported ``WRITE_STALLS counted 9, expected 12`` in segment 12.

Trace
-----

The check's own simulation was built again from its scripts (the flattened
netlist, the cell models and the Verilator command beside each log), once on
the netlist and once on the RTL, with two monitors added outside the project:
one printed every top output port and every lane input port, the other every
named register of the top, each 0.4 ns after every falling edge of ``clk``.
Cycle numbers are the bench's count of rising edges.

In ``+test=loadstore`` the first top output that differs is ``tcm_ld_ready``
at cycle 1474, 1 on the RTL and 0 on the netlist. Every register of the top
that has a reset is equal in both runs up to edge 1471. At edge 1472 the RTL
grants the head load its write (``head_q`` 8 to 9, ``ldw_valid`` 1) and the
netlist does not. The load buffers then fill one beat earlier in the netlist,
the two streams part, and the store data follow. In the other three tests the
first difference is also a load write grant, at cycles 397 (reset_clk), 460
(random seed 1) and 448 (random seed 2), and in the random tests the netlist
grants where the RTL holds.

After edge 1471 the head load's register is in bank 0, whose reservation
bits 3 and 4 are set and bit 2 is clear (it holds bit 3 of the cycle before).
The RTL, which tests bit 2, grants, so the netlist, which holds, must be
reading bit 3.

Diagnosis
---------

The fault is a functional difference between the netlist and the RTL. It is
neither a race nor an unknown value:

- Race. In both simulated netlists every register of the top hangs directly
  on the net of its clock port, as does the ``clk`` pin of every partition.
  The synthesized netlist has no clock gate or clock buffer, and the check
  flattens the final netlist's clock buffers into those nets. The bench
  drives and samples every port at the falling edge.
- Unknown value. The errors are the same from all four starts. The RTL
  passes from random and from all-ones starts (``+verilator+rand+reset+2`` and
  ``+1``).

The grant is written in the RTL as follows:

.. code-block:: verilog

   reg [7:1] reserve_q [0:3];
   assign load_grant = head_ready & !reserve_q[head_bank][2] & !head_late;

Yosys 0.69 turns ``reserve_q`` into registers (``Warning: Replacing memory
\reserve_q with list of registers``), because its loop writes words at
constant addresses. It then takes the bit select on a word picked by a
variable index as an offset from 0, so ``[2]`` becomes declared bit 3. The
synthesized netlist keeps only bits 3 to 7 of each word, and the fan-in of
``load_grant`` reaches ``reserve_q[0][3]`` to ``reserve_q[3][3]``. The netlist
therefore grants a load write while the bank's slot two edges ahead is
reserved, so a result and the load write fall in one bank slot, and a bank
takes one write a cycle. It also holds a grant when only the slot three
edges ahead is reserved. A small module with the same declaration and loop,
simulated in Icarus against its own Yosys output, shows the bit read one
cycle early.

The ``rtl`` check proved the netlist equal to the RTL because it reads the
RTL through the same Yosys front end. Its ``read.log`` carries the same
warning, so both sides had bit 3. ``equiv`` compares the final netlist with
the synthesized one, and both have the fault. No other array in the RTL has
a word range that does not start at 0.

Fix
---

The RTL is frozen at bdb7f8a, and this failure is the reason for the one
change made to it in ``rtl/vpu_issue.v``. The word is read whole into a wire
with the declared range, and the bit is taken from that wire, as
``vd_reserved`` already does for the write-port check:

.. code-block:: diff

   -    assign load_grant = head_ready & !reserve_q[head_bank][2] & !head_late;
   +    // Read the whole word first. Yosys 0.69 takes a bit select on a variable-indexed
   +    // word of an array converted to registers as 0-based, so [2] became [3].
   +    wire [7:1] head_reserved = reserve_q[head_bank];
   +
   +    assign load_grant = head_ready & !head_reserved[2] & !head_late;

The RTL's meaning is unchanged, so the bench and its expected results stay
as they are. The netlist changes: the top must be synthesized and laid out
again, which also changes the A0 database that the ECOs start from.

To test the change, the top was synthesized twice from scratch copies of the
RTL with ``PARTITION_VIEWS=0`` (partitions as black boxes, as in
``ci-synth-vpu_top``), once unchanged and once with the change. The changed
netlist has 754 flip-flops, four more than the unchanged one
(``reserve_q[0][2]`` to ``reserve_q[3][2]``). Both were run through the
``gatesim`` check:

.. code-block:: text

   FAIL  gatesim      8 of 13 items passed, 99 s        (unchanged RTL)
   ERROR gatesim      12 of 13 items passed, 112 s      (changed RTL)
           error final/build: files.odb: there is no file .../6_eco.odb
   PASS  bench        16 of 16 items passed, 87 s       (project RTL)
   PASS  bench        16 of 16 items passed, 96 s       (changed RTL)

The error item is the final netlist, which these synthesis runs do not make.

==============================  ==========  ==========  ===============  ===============
Test, from four starts          F6 synth    F6 final    resynthesized    resynthesized
                                                        unchanged RTL    changed RTL
==============================  ==========  ==========  ===============  ===============
loadstore                       24 errors   24 errors   24 errors        pass
reset_clk                       2 errors    2 errors    2 errors         pass
random, seed 1                  57 errors   57 errors   57 errors        pass
random, seed 2                  60 errors   60 errors   60 errors        pass
other eight runs                pass        pass        pass             pass
==============================  ==========  ==========  ===============  ===============

What was run and what was not
-----------------------------

The permute unit was being rebuilt during this work, and its Liberty views
were missing, so ``signoff run signoff/vpu_top.toml --only gatesim`` stopped at
the build (``corner SS: there is no file .../vpu_permute_slow.lib``). The
runs above used a scratch copy of ``signoff/vpu_top.toml`` that leaves out the
permute unit's views, which ``gatesim`` does not use, since the unit is
simulated as its RTL. With that copy the F6 netlists gave the failures in the
table, 16 of 24 items passed. The bench on the project's RTL was run with the
project's own configuration, and on the changed RTL with a scratch design
file that lists the changed copy.

The change is now in the project's RTL. Not run yet: a new top layout and
therefore ``gatesim`` on a changed final netlist, and ``equiv`` and ``rtl`` on
the changed netlist. The ``vpu_top:gatesim`` row in ``signoff/pending`` stays
until the top is built again.

The ``rtl`` check could not see this fault, since it reads the RTL through
the Yosys front end that made it. Only the simulation of the netlist against
the bench found it.
