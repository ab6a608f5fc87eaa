Lherzolite-VPU plan
===================

The Lherzolite-VPU is the 512-bit vector execution cluster of the inference
core. It accepts one decoded bundle per cycle from the front end, reads up to
four vector registers from a banked register file, executes one vector
operation in four 128-bit lanes or in the permute/reduce unit, writes results
and load data back, and streams store data to the vector TCM.

It is built in ASAP7 at 900 MHz as three hardened levels. This document is the
specification. Ports, registers and the outcome of colliding requests are
given in the interface document (*Lherzolite-VPU interface*).

Levels
------

======================  ===========================  =====================================================
Level                   Instances                    Contents
======================  ===========================  =====================================================
``vpu_top``             one                          bundle skid buffer, decode, issue checks, write
                                                     reservation table, load queue, store credits,
                                                     AXI4-Lite slave and registers, reset stages
``vpu_lane``            ``u_lane0`` to ``u_lane3``   register file slice (8 SRAMs), operand holds,
                                                     five-source bypass, ALU, dot-product unit,
                                                     narrowing, write-back, load buffer, store FIFO,
                                                     permute port
``vpu_permute``         ``u_permute``                word crossbar with byte shuffle, add and max
                                                     reduction trees
======================  ===========================  =====================================================

Lane ``i`` holds bits ``128i+127`` to ``128i`` of every vector register and of
both TCM buses. The sizing parameter ``MULTS_PER_LANE`` (8 or 16) sets the INT8
multipliers of each lane's dot-product unit. It is set in ``rtl/vpu_config.vh``
and read by the top and the lanes.

Steppings
---------

The design is delivered in two steppings. B0 is a metal-only respin of A0 and
differs from it in two rules. Two operation sources that name one register are
no bank conflict in B0 (section Read steps), and NARROW rounds an exact half to
even in B0 (section Operations). Everything else is the same in both
steppings, including the ports, the registers and their reset values, and the
pipeline timing. Where this document gives a rule without naming a stepping,
it holds for both.

Architectural state
-------------------

There are four threads. Each thread has 64 vector registers of 512 bits
(``v0`` to ``v63``). A bundle names one thread, and every register it names
belongs to that thread. Registers are not reset.

A bundle carries one operation (``bnd_op``, with destination ``bnd_vd`` and up
to three sources ``bnd_vs1`` to ``bnd_vs3``), an optional load (``bnd_ld_en``,
``bnd_ld_vd``) and an optional store (``bnd_st_en``, ``bnd_st_vs``).

Bundles take effect in the order they are accepted. Within one bundle, every
read (operation sources and store source) sees the state left by all older
bundles. The operation result is written to ``vd``, and the load data is then
written to ``ld_vd``, so when both name one register, the load data is the
final value. The store sends the value of ``st_vs`` before the bundle's own
writes.

Load data arrives on ``tcm_ld`` in bundle order: the n-th accepted beat
belongs to the n-th bundle with ``ld_en`` set. Store beats leave on ``tcm_st``
in bundle order.

Operations
----------

``bnd_imm[1:0]`` gives the element width of ALU operations (0: 8 bits,
1: 16 bits, 2 and 3: 32 bits). ``bnd_imm[6:2]`` is the shift amount, of which
only the low 3, 4 or 5 bits are used for 8, 16 or 32-bit elements.
``bnd_imm[7]`` is ignored. Word ``i`` of a register is bits ``32i+31`` to
``32i``, and byte ``j`` is bits ``8j+7`` to ``8j``.

=======  ==========  =========  =================================================================
Code     Name        Sources    Result
=======  ==========  =========  =================================================================
0x00     NOP         none       nothing is written
0x01     ADD         vs1 vs2    element sum, wrapping
0x02     SUB         vs1 vs2    vs1 minus vs2 per element, wrapping
0x03     MIN         vs1 vs2    signed minimum per element
0x04     MAX         vs1 vs2    signed maximum per element
0x05     AND         vs1 vs2    bitwise
0x06     OR          vs1 vs2    bitwise
0x07     XOR         vs1 vs2    bitwise
0x08     SEL         all three  bitwise ``(vs1 & vs3) | (vs2 & ~vs3)``
0x09     SLL         vs1        logical left shift of each element by the immediate
0x0A     SRL         vs1        logical right shift of each element
0x0B     SRA         vs1        arithmetic right shift of each element
0x10     DOT         all three  word ``i`` is ``vs3.w[i]`` plus the four signed products
                                ``vs1.b[4i+k] * vs2.b[4i+k]``, ``k`` = 0 to 3, wrapping at 32 bits
0x11     NARROW      vs3        see below
0x18     PERM        vs1 vs2    word ``i`` takes word ``vs2.w[i][3:0]`` of vs1, then byte ``j`` of
                                the result is byte ``vs2.w[i][5+2j:4+2j]`` of that word
0x19     REDADD      vs1        every word is the sum of the sixteen words of vs1, wrapping
0x1A     REDMAX      vs1        every word is the signed maximum of the sixteen words of vs1
=======  ==========  =========  =================================================================

Every other code is executed as NOP: it reads and writes nothing, but its
bundle's load and store still take place.

NARROW rounds each 32-bit word of vs3 at bit 16 and saturates it to 16 bits.
The sum ``vs3.w + 0x8000`` is formed with 33 bits and shifted right
arithmetically by 16, which rounds half up. In B0 a word whose bits 15 to 0
are exactly 0x8000 (an exact half) rounds to even instead, because bit 0 of
the shifted sum is then cleared. That bit is set only when the truncated high
half of the word is even, so the result is the even neighbour. The result is
then clamped to -32768 to 32767. Lane ``l`` packs its four results into bits
63 to 0 of its slice (halfword ``e`` from its word ``e``) and writes zeros to
bits 127 to 64. So halfwords ``8l`` to ``8l+3`` of the register hold results
and halfwords ``8l+4`` to ``8l+7`` are zero.

The ties below show both steppings. A tie whose truncated high half is odd
(0x00018000, 0xFFFD8000) gives the same result in both. The clamp follows the
rounding, so 0x7FFF8000 rounds to 32768 in both steppings and saturates.

============  ===============  =========  =========
vs3 word      word / 65536     A0         B0
============  ===============  =========  =========
0x00028000    2.5              0x0003     0x0002
0x00018000    1.5              0x0002     0x0002
0xFFFE8000    -1.5             0xFFFF     0xFFFE
0xFFFD8000    -2.5             0xFFFE     0xFFFE
0x7FFE8000    32766.5          0x7FFF     0x7FFE
0x7FFF8000    32767.5          0x7FFF     0x7FFF
0x80008000    -32767.5         0x8001     0x8000
============  ===============  =========  =========

Pipeline
--------

Cycles count from acceptance (cycle 0, the edge at which ``bnd_valid`` and
``bnd_ready`` are both high). "Edge n" is the rising edge that ends cycle n.

=====  ==============================================================================
Cycle  Work
=====  ==============================================================================
0      bundle accepted into the skid buffer
1      issue: decode, pair conflicts, read steps, hazard checks, bypass selects, write
       reservation; the issue controls are registered at the top's outputs
2      the controls cross to the partitions and are registered at their inputs
3      each lane drives its bank read addresses, which the SRAMs latch at edge 3
4      SRAM data is steered into the operand holds (vs1, vs2, vs3) and the store hold
5      five-source bypass feeds the ALU, the multipliers and the permute port, which
       registers the permute operands at the lane outputs; store data is pushed into
       the lane's store FIFO
6      ALU result written at edge 6; products summed; permute unit registers operands
7      accumulate adder (DOT adds vs3, NARROW adds 0x8000 and narrows); permute
       unit computes and registers its result
8      MAC result written at edge 8; permute result registered at the lane input
9      permute result written at edge 9
=====  ==============================================================================

With 8 multipliers a DOT multiplies in cycles 5 and 6 and is written at edge 9.
A bundle held in issue for n cycles moves every later cycle by n.

The write offset ``w`` of an operation is the number of cycles from its issue
cycle to its write edge: 5 for ALU operations, 7 for DOT and NARROW (8 with
8 multipliers) and 8 for PERM, REDADD and REDMAX. An operation issued in cycle
``s`` writes at edge ``s+w``. A bundle issued in cycle ``t`` latches its bank
reads at edge ``t+2``. The register file returns unknown data for a read of an
address written at the same edge, so a bank read of a register sees a write only
if ``t+2 > s+w``.

Bypass
------

Each operand slot (vs1, vs2, vs3) selects one of five sources in cycle 5:

======  ===============================  ===================================
Select  Source                           Serves a producer issued ``d``
                                         cycles before the consumer
======  ===============================  ===================================
0       operand hold (register file)     any write done before the read
1       ALU result, age 1                ALU, ``d`` = 1
2       ALU result, age 2                ALU, ``d`` = 2
3       ALU result, age 3                ALU, ``d`` = 3
4       MAC result register              DOT or NARROW, ``d = w - 4``
                                         (3, or 4 with 8 multipliers)
======  ===============================  ===================================

The bypass serves the operand slots of every operation. A PERM, REDADD or
REDMAX takes vs1 and vs2 through the same selects as an ALU operation, and
the permute port registers the selected values at edge 5, so a permute reads
an ALU or MAC result at the same distances as an ALU operation does. A slot
that takes a bypass source does not read its bank. The store slot never takes
a bypass source, and permute results and load data are never bypass sources.
So a DOT that reads an accumulator written by a DOT 1, 2, 4 or 5 bundles
earlier is held with 16 multipliers, and one written 1, 2, 3, 5 or 6 bundles
earlier with 8. A register-blocked kernel therefore keeps at least two
accumulators per thread.

Register file
-------------

Each lane holds a 128-bit slice of 256 registers in four banks. Register ``n``
of thread ``t`` sits in bank ``n mod 4`` at address ``{t, n[5:2]}``. A bank is
two ``fakeregfile_64x64`` SRAMs (bits 63 to 0 and 127 to 64) behind the wrapper
``rf_sram``, with the write mask tied to all ones. Each bank gives one read and
one write per cycle.

Issue rules
-----------

The issue stage holds the oldest accepted bundle. The reads of a bundle are
its operation's sources (see the operations table) and its store source.
Each read is a slot: 0 is vs1, 1 is vs2, 2 is vs3 and 3 is the store source.

Read steps
~~~~~~~~~~

One conflict net is formed for each pair of active slots (six nets) by the
module ``vpu_pair_conflict``. In A0 a pair conflicts when both slots are
active and name the same bank. In B0 two operation sources (slots 0 to 2) that
name the same register do not conflict, so the register is read once and both
slots take its value. The store slot still conflicts with every other slot in
its bank, even one that names its register. Only the three nets between
source slots differ between the steppings. The read scheduler gives slot 0
step 0, and each later slot the lowest step that no earlier slot in conflict
with it holds, for every combination of the six nets. The bundle takes as many
read cycles as its highest step plus one. In each read cycle the top sends the
read enables of the slots with that step. Only the last read cycle carries the
operation, the load and the store, and it is the bundle's issue cycle. The
holds of slots read earlier keep their data.

The table gives the read cycles of some bundles in each stepping, with the
count that they add to BANK_STALLS in parentheses. Every register named lies
in bank 1 except v4, which lies in bank 0.

===========  ====  ====  ====  =====  ========  ========
Operation    vs1   vs2   vs3   store  A0        B0
===========  ====  ====  ====  =====  ========  ========
ADD          v1    v1                 2 (1)     1 (0)
ADD          v1    v5                 2 (1)     2 (1)
DOT          v4    v1    v1           2 (1)     1 (0)
DOT          v1    v1    v1           3 (2)     1 (0)
SEL          v1    v1    v5           3 (2)     2 (1)
DOT          v1    v1    v5    v9     4 (3)     3 (2)
ADD          v1    v1          v1     3 (2)     2 (1)
===========  ====  ====  ====  =====  ========  ========

Hold conditions
~~~~~~~~~~~~~~~

In its first read cycle a bundle is held while any of these is true:

1. Read after write. For each active slot, take the youngest in-flight
   operation that writes the slot's register. The slot needs no bypass if that
   write is done before the read (``d >= w - 1``). Otherwise, for a bundle with
   one read cycle and an operand slot, it takes the bypass source of the table
   above if one matches. Any other case holds the bundle: a store slot, a
   bundle with several read cycles, a DOT or NARROW at another distance, or any
   permute result. A load waiting in the load queue to write the slot's
   register also holds the bundle.
2. Write after write. An in-flight operation to the same destination would
   write at or after the new write (``w_old - d >= w_new``), or a load waiting
   in the load queue names the destination.

In its last read cycle (the only one, if there is one), a bundle is held while
any of these is true:

3. Write port. The reservation table already holds the destination bank at
   the edge ``w`` cycles ahead. The table holds a bit for each bank and each of
   the next 8 write edges. Issue sets the bit of its operation and the table
   shifts every cycle. An operation with ``w`` = 8 finds its edge free, since no
   earlier operation can reach it.
4. Load priority. The operation writes the bank of the oldest load, from the
   fifth cycle in which that load is the oldest with its data.
5. Resources. With 8 multipliers, the bundle's operation is a DOT or NARROW
   and a DOT or NARROW was issued in the previous cycle (the multipliers are
   in their second pass). The load queue holds 16
   loads and the bundle has a load. The store credits are used up (8 stores
   issued whose beats have not left) and the bundle has a store.

A held cycle counts in one counter: HAZARD_STALLS for conditions 1 and 2,
else WRITE_STALLS for 3 and 4, else none for 5. Each read cycle before the
last counts in BANK_STALLS. Hazards are checked only in the first read cycle,
because no other bundle issues while one is in its read cycles, so an older
write can only finish earlier. A bundle held in its only read cycle is checked
again in every held cycle, with ``d`` counted to the cycle in which it issues.
A bundle with several read cycles takes no bypass source at all, so its first
read cycle waits until every register it reads can be read from the banks.

Loads
~~~~~

Issue puts each load in the load queue (16 entries, in bundle order) in its
issue cycle. The top accepts beats for queued loads that have no data yet while
the lanes' load buffers have space (interface, section Load and store beats).
Each lane registers its 128-bit slice of the beat and pushes it into its load
buffer (4 entries) one edge later. A load has its data from the cycle after
the edge that accepts its beat.

The oldest load with data is written when its bank is free at the edge two
cycles ahead and no in-flight operation writes its register at or after that
edge. The top decides in cycle ``c``, the lane registers the command at edge
``c+1`` and writes the bank at edge ``c+2`` from its buffer head. The load stays
in the queue (and holds readers and writers of its register) until the end of
cycle ``c``. Condition 4 holds new bundles whose operation writes its bank, so
the load is decided at most 10 cycles after the first cycle in which it is the
oldest with its data, and written two edges later.

Stores
~~~~~~

The top counts store credits at issue (stores issued minus beats sent, at
most 8). A store is read with the operands, pushed into each lane's FIFO at
edge 4 after its issue cycle, and sent from the FIFO heads, so all four slices
of one store leave in one beat. The top keeps a copy of the FIFO depth from
which ``tcm_st_valid`` is registered. ``tcm_st_ready`` goes unregistered into
each lane's FIFO pop, so a head advances at every beat.

Resets
------

``rst_n`` and ``aresetn`` are active low and sampled at the rising edge of
their own clock. Edge R is the first edge that samples ``rst_n`` low.

* At edge R the skid buffer is cleared, and ``bnd_ready``, ``tcm_ld_ready`` and
  ``tcm_st_valid`` are 0 from the cycle after it. A handshake at edge R is
  discarded.
* The top registers ``rst_n`` at edge R and resets its own ``clk`` logic at
  edge R+1. The partitions register that stage and reset at edge R+2. All
  in-flight work of the ``clk`` domain is dropped, including the load queue,
  the load buffers and the store FIFOs.
* The register file is not reset. Every register write at edge R or earlier
  takes place. A register that an operation or load of a bundle accepted
  before edge R was due to write after edge R holds an undefined value until
  it is written again, and every other register keeps its contents. The lanes
  stop writing only from edge R+2, so a write due at edge R+1 can still land.
* Edge E is the first edge that samples ``rst_n`` high again. Every partition
  has released by edge E+2, and ``bnd_ready`` is 1 from the cycle after edge
  E+2 unless CTRL.HOLD is 1.
* An AXI4-Lite access to STATUS or a counter that is carried out at edges R+1
  to E+2 completes with SLVERR and no effect.

While ``aresetn`` is sampled low, ``s_axil_awready``, ``s_axil_wready`` and
``s_axil_arready`` are 0 from the cycle after that ``aclk`` edge, pending
responses are dropped and CTRL and SCRATCH return to 0. The ``clk`` domain keeps
running.

Clocks
------

``clk`` runs at 1.111 ns. ``aclk`` is ``clk`` divided by two in the core's
clock divider, so every rising edge of ``aclk`` coincides with a rising edge of
``clk``. Paths between them are timed as synchronous paths and need no
synchronizer. In scan shift (mode ``shift``), ``scan_en`` is 1 and both clocks
run at 10 ns.

``clk`` enters the top on its north edge and its tree feeds the partitions'
clock pins (north edge, centre) and the top's own registers. The top's
registers are balanced to the partitions' internal insertion delay. The
``aclk`` tree reaches only the AXI4-Lite slave and is balanced to ``clk`` at
the crossing registers. SRAM clock pins hang on the register tree. Clock gates
are ``ICGx1_ASAP7_75t_R`` behind the wrapper ``clock_gate``, with ``scan_en``
on the test enable.

The two clocks reach their pins through separate branches of the core's clock
network, which the block's trees cannot balance. The core must deliver every
rising edge of ``aclk`` to its pin within 30 ps of the coinciding ``clk`` edge
at the ``clk`` pin, early or late, at every corner. The top's functional
constraints add these 30 ps to the uncertainty of every path between the two
clocks, in both directions, so crossings are timed with 63 ps for setup and
38 ps for hold. Without this budget, an ``aclk`` edge that arrives 25 ps late
takes 25 ps from the hold slack of every ``clk`` to ``aclk`` path, and one
that arrives early takes it from the ``aclk`` to ``clk`` paths (CTRL.HOLD into
the skid buffer, CLEAR into the counters), while block sign-off, which starts
both clocks at time zero, cannot see it.

Floorplan
---------

The outlines are derived from synthesis (``flow/scripts/outline.tcl`` writes
them into the build). Each lane is portrait at 1:1.3 and 48% utilization, the
permute unit takes the lanes' height at 50%, and the top holds the five
partitions in its south row with 12 um channels. Utilization counts the
routed cell area, so the outline allows for the area that scan flops, spares,
taps, the clock tree and repair add after synthesis: 30% in the lane and 13%
in the permute unit. Release 1.0 measured 40.7% and 15.1% (run RL1), and
release 1.1 returns most of the hold buffers in that growth (18.5 and 3.7
points).

===============  ==================  ============  ==============================
Level            Outline (um)        Utilization   Cells (synthesis)
===============  ==================  ============  ==============================
``vpu_lane``     105.516 x 138.240   47.8%         26,999 and 8 SRAMs (estimate
                                     routed        22,000)
``vpu_permute``  66.204 x 138.240    51.0%         31,107 (estimate 19,000)
                                     routed
``vpu_top``      540.594 x 274.320   47.5%         5,567 of its own (estimate
                                     placed        10,000)
===============  ==================  ============  ==============================

The outlines are those of releases 1.1 and 1.2 (runs RL3, RL4 and RL6);
release 1.0's were 109.35 x 142.56, 65.88 x 142.56 and 555.61 x 280.80 um.
Runs RL3 and RL6 measured 27.9% of growth in the lane and 14.1% in the
permute unit, against the 30% and 13% that sized it.

The lane is taller than the SRAM column (four 28 um SRAMs, 112 um), so the
SRAMs sit flush with the south corners of the core and leave a band of rows
above them. In each lane the west column holds bits 63 to 0 of banks 0 to 3
from south to north and is mirrored so that its pins face east, and the east
column holds bits 127 to 64 with its pins facing west. The datapath lies
between them. Lane pins are the issue controls, clock, reset and scan on the
north edge, the TCM slices on the south edge, and the permute port on the
upper half of the east edge.

The top's south row holds, from west to east, lane 0, lane 1, the permute
unit, lane 2 and lane 3. Lanes 2 and 3 are mirrored about the vertical axis so
that every permute port faces the permute unit. Lanes 1 and 2 connect straight
across their channels to the permute unit's side edges, and lanes 0 and 3 run
up the channels beside their neighbours into its north edge. The top's own
logic lies in two fenced regions of about 50 x 45 um above the permute unit,
the issue logic nearest the row and the queues, counters and AXI4-Lite slave
above it. The keep-out (20 x 20 um with a 2 um halo) is centred at 35% of the
width and 75% of the height. It holds no row, cell, tap or M1 to M4 shape.

The TCM data pins lie on the top's south edge, each under its lane's own pins,
and the bundle, AXI4-Lite, clock, reset and scan pins on the north edge.

Power
~~~~~

Static IR drop adds along the path from the bumps to a cell: the top's mesh
(M8 and M9, fed at points 40 um apart for each rail, the assumed bump pitch)
and its M5 and M6 grid carry the current to the partitions' M6 supply pins,
and each partition's own M5 and M6 straps carry it on to the rows. The 3%
budget per rail is therefore shared as 2.0% in the top and 1.0% in each
partition, with 1.5 mW for each SRAM. The partitions' M5 straps cross the
SRAMs' supply pins on M4.

Port budgets
------------

Port budgets count from the mean clock arrival at the registers. Every
register on a port path of a level must lie within 30 ps of that mean at
every corner, so that the budget holds at each of them.

=================================================  ================  =========
Ports                                              Delay             Clock
=================================================  ================  =========
``bnd_*`` inputs                                   500 ps            ``clk``
``bnd_ready``, ``tcm_ld_ready``, ``tcm_st_ready``  555 ps            ``clk``
``tcm_ld_*``, ``tcm_st_*`` data and valid          445 ps            ``clk``
``s_axil_*``                                       1,000 ps          ``aclk``
resets, scan, other                                half the period   own clock
every port in ``shift``                            5,000 ps          10 ns
=================================================  ================  =========

Minimum delays at the top's ports are 0. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs
carry 10 fF.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

A path between two partitions runs from a register in one, through its output
pin, the top's wires and repeaters, and the other's input pin, to a register.
Each partition gets 35% of the period (389 ps) for its side of a registered
port, so every registered partition port is constrained with 722 ps (65%) of
outside delay. That leaves the top 1,111 - 33 - 2 x 389 = 300 ps for the wire
between them, enough for about 400 um of repeated M5 and M6 routing, while the
longest partition-to-partition run (lane 0 to the permute unit's north edge) is
about 250 um.

The top times these paths with the partitions' timing views, which hold
nominal delays. Its constraints therefore give paths captured in a partition
27 ps of setup uncertainty beyond the 33 ps, for the 5% derates that the
views leave out (run U1), and 21 ps beyond the 8 ps of hold uncertainty, for
the derates and the clock edge at the partition's pin (run H2).

Ports that meet a top-level pin take the top's budget plus 100 ps for the
wire from the pin, or 200 ps where one centre pin feeds all four lanes.

==============================  =====  ==============  ====================
Lane port                       Dir    Outside delay   Inside the lane
==============================  =====  ==============  ====================
issue controls, ``ldw_*``,      in     722 ps          389 ps
``rst_n``, ``tcm_ld_ready``
``perm_res``                    in     722 ps          389 ps
``perm_vs1``, ``perm_vs2``      out    722 ps          389 ps
``tcm_ld_data``                 in     545 ps          566 ps
``tcm_ld_valid``                in     645 ps          466 ps
``tcm_st_data``                 out    545 ps          566 ps
``tcm_st_ready``                in     755 ps          356 ps, to the FIFO pop
``scan_en``                     in     555 ps          556 ps
==============================  =====  ==============  ====================

Every port of the permute unit but ``scan_en`` is registered and gets
722 ps. The 33 ps of setup uncertainty comes out of the inside share.
``scan_en`` is not registered and gets half the period, as at the top. In ``shift`` every
partition port gets half of the 10 ns period.

A partition's minimum input delay is what the top itself guarantees at the
pin: the top's shortest path to it at the fast corner, from a top port, from
the clock pin of the top register that launches it, or from the launching
partition's output pin, less a 40 ps guard and rounded down to 5 ps. The
top's hold buffers on the path do not count, since they exist only to meet
the partition's earlier requirement. Where the path gives nothing, the
minimum delay stays 0. Clock skew between the levels does not count either,
because the top's tree balances the partitions to its own registers and no
budget holds it. The guard covers the top's hold margin at a partition pin
(its constraints add 21 ps of view pessimism to the 8 ps of hold
uncertainty, and its repair keeps 25 ps) less the partition's own 10 ps, so
that the top does not pad what the partition no longer pads. The top's own
port budgets are not changed by this. Both modes use the same minimum
delays, since the paths and the clock tree are the same in both (the top's
shortest paths read equal in both modes). Measured on the routed top of
release 1.0 with the partitions' timing views (run RL1):

==============================  ======================  ==============
Partition input                 Shortest path (ps)      Minimum delay
==============================  ======================  ==============
lane ``iss_*``, ``ldw_*``,      93.8 (``iss_rd_reg``)   50 ps
``rst_n``
lane ``tcm_ld_valid``           161.4                   120 ps
lane ``tcm_ld_ready``           114.7                   70 ps
lane ``tcm_st_ready``           61.5                    120 ps (set above)
lane ``tcm_ld_data``            9.7                     0
lane ``perm_res``               0.4                     0
lane ``scan_in``                17.8                    0
permute ``rst_n``,              50.7                    10 ps
``perm_valid``, ``perm_op``
permute ``perm_vs1``,           0.2                     0
``perm_vs2``
permute ``scan_in``             27.4                    0
==============================  ======================  ==============

``tcm_st_ready`` is the one minimum set above the shortest path. It runs
unregistered into the store FIFO pop, and the top's wire to the far lane
takes most of its cycle, so the lane carries no hold delay on it: the top
pads its branches to the near lanes instead. With 20 ps, the lane padded
the pop path with a 119 ps delay cell, and flat timing of release 1.1's
first layout missed setup into lane 3 by 30.9 ps (run RL2).

A guarantee that the top cannot keep in a later layout shows as a hold miss
at the partition's pin in the top's own timing, which the top's hold repair
then pads, and in flat timing.

The partitions' sign-off configurations hold their constraints to these
minimums (``[[timing.port]]`` entries for the ports above, in both modes), so
that a constraint with a larger minimum delay than this table fails
sign-off's constraint check.

Scan and test
-------------

Scan is full, with chains of at most 600 flops, each in one clock domain and
one level. Each level declares its scan ports in RTL (``scan_en``,
``scan_in``, ``scan_out``), with the outputs tied low until the chains are
stitched. The top joins partition chains to its own scan ports.

===============  ======  ==========================================
Level            Chains  Ports
===============  ======  ==========================================
``vpu_lane``     8       ``scan_in[7:0]``, ``scan_out[7:0]``
``vpu_permute``  4       ``scan_in[3:0]``, ``scan_out[3:0]``
``vpu_top``      39      3 of its own (2 ``clk``, 1 ``aclk``), then
                         lanes 0 to 3 and the permute unit
===============  ======  ==========================================

Targets
-------

============================  ===========================================
Target                        Value
============================  ===========================================
clock                         900 MHz at SS, 0.63 V, 100 C
uncertainty                   setup 33 ps, hold 8 ps; derates 5%
utilization                   lanes 48%, permute/reduce 50%
channels between partitions   at most 12 um
aspect                        top about 2:1, lanes portrait 1:1.3
routing                       partitions to M6, top to M7, M8 and M9 power
SLVT                          at most 28% of cells at every level
static IR drop                3% per rail: 1.0% in each partition, 2.0% in
                              the top, 1.5 mW per SRAM
scan chains                   at most 600 flops
spares                        3% of cell area, groups at most 15 um apart
============================  ===========================================
