Lherzolite-VPU interface
========================

This document gives every port of the three levels, the AXI4-Lite registers,
and the outcome wherever two requests meet on one register, address or
resource. Timing by cycle and the issue rules are in the plan (*Lherzolite-VPU
plan*, sections Pipeline and Issue rules). It holds for both steppings, A0 and
B0, except where a row names one (plan, section Steppings).

Top ports
---------

All ``clk``-domain ports are sampled or driven at the rising edge of ``clk``.
Every output is driven from a register.

=====================  ====  ======  ======  ==========================================================
Port                   Dir   Width   Edge    Description
=====================  ====  ======  ======  ==========================================================
``clk``                in    1       north   core clock, 1.111 ns
``aclk``               in    1       north   AXI4-Lite clock, ``clk`` divided by two, rising edges aligned
``rst_n``              in    1       north   ``clk``-domain reset, active low, synchronous
``aresetn``            in    1       north   ``aclk``-domain reset, active low, synchronous
``bnd_valid``          in    1       north   bundle valid
``bnd_ready``          out   1       north   bundle ready, from a register
``bnd_thread``         in    2       north   thread 0 to 3
``bnd_op``             in    5       north   operation code
``bnd_imm``            in    8       north   element width ``[1:0]``, shift amount ``[6:2]``
``bnd_vd``             in    6       north   operation destination
``bnd_vs1``            in    6       north   source 1
``bnd_vs2``            in    6       north   source 2
``bnd_vs3``            in    6       north   source 3
``bnd_ld_en``          in    1       north   the bundle loads
``bnd_ld_vd``          in    6       north   load destination
``bnd_st_en``          in    1       north   the bundle stores
``bnd_st_vs``          in    6       north   store source
``tcm_ld_valid``       in    1       south   load beat valid
``tcm_ld_ready``       out   1       south   load beat ready
``tcm_ld_data``        in    512     south   load beat, bits ``128i+127:128i`` under lane ``i``
``tcm_st_valid``       out   1       south   store beat valid
``tcm_st_ready``       in    1       south   store beat ready
``tcm_st_data``        out   512     south   store beat, bits ``128i+127:128i`` under lane ``i``
``s_axil_awvalid``     in    1       north   write address valid
``s_axil_awready``     out   1       north   write address ready
``s_axil_awaddr``      in    12      north   write address (byte)
``s_axil_awprot``      in    3       north   ignored
``s_axil_wvalid``      in    1       north   write data valid
``s_axil_wready``      out   1       north   write data ready
``s_axil_wdata``       in    32      north   write data
``s_axil_wstrb``       in    4       north   byte strobes
``s_axil_bvalid``      out   1       north   write response valid
``s_axil_bready``      in    1       north   write response ready
``s_axil_bresp``       out   2       north   OKAY 0, SLVERR 2, DECERR 3
``s_axil_arvalid``     in    1       north   read address valid
``s_axil_arready``     out   1       north   read address ready
``s_axil_araddr``      in    12      north   read address (byte)
``s_axil_arprot``      in    3       north   ignored
``s_axil_rvalid``      out   1       north   read data valid
``s_axil_rready``      in    1       north   read data ready
``s_axil_rdata``       out   32      north   read data
``s_axil_rresp``       out   2       north   OKAY 0, SLVERR 2, DECERR 3
``scan_en``            in    1       north   scan enable, 0 in functional mode
``scan_in``            in    39      north   scan chain inputs
``scan_out``           out   39      north   scan chain outputs
=====================  ====  ======  ======  ==========================================================

The ``s_axil_`` ports belong to ``aclk``. The core must keep the skew
between the ``clk`` and ``aclk`` pins within the plan's budget (section
Clocks). ``tcm_ld_ready`` and ``tcm_st_valid`` sit at the centre of the south
edge, and the data bits lie in lane order from west to east.

Bundle handshake
~~~~~~~~~~~~~~~~

A bundle is accepted at an edge where ``bnd_valid`` and ``bnd_ready`` are both
1. ``bnd_ready`` is a register. It falls when the skid buffer (one entry
beside the issue stage) fills, or while CTRL.HOLD is 1, and it is 0 during
reset (plan, section Resets). ``bnd_valid`` may rise and fall freely, and the
other ``bnd_`` inputs are read only at an accepting edge.

A HOLD write carried out at edge X (an ``aclk`` edge) is seen at the next
``clk`` edge, X+1. A bundle can still be accepted there, and ``bnd_ready`` is 0
from the cycle after it. Clearing HOLD at edge X lets ``bnd_ready`` rise in the
cycle after edge X+1.

Load and store beats
~~~~~~~~~~~~~~~~~~~~

A load beat is accepted at an edge where ``tcm_ld_valid`` and ``tcm_ld_ready``
are both 1. ``tcm_ld_ready`` is 1 in the cycle after an edge exactly when,
after that edge, a queued load has no data and fewer than 4 beats are buffered
in the lanes. A load leaves that count at its bank write (edge ``c+2`` in the
plan, section Loads). So a beat never meets a full buffer. A beat offered while
the buffers are full, or while no load waits for its data, waits for
``tcm_ld_ready``.

A store beat leaves at an edge where ``tcm_st_valid`` and ``tcm_st_ready`` are
both 1. ``tcm_st_data`` holds its value while ``tcm_st_valid`` is 1 and
``tcm_st_ready`` is 0.

AXI4-Lite
~~~~~~~~~

The slave accepts one write and one read at a time. The address and data
channels can be accepted at different edges. The write is carried out at the
edge after both have been accepted, and ``s_axil_bvalid`` rises in the cycle
after that. The register is read at the edge after the read address is
accepted, and ``s_axil_rvalid`` rises in the cycle after that, with the data
and response held until ``s_axil_rready``.

The readies are registers. Outside ``aresetn``, ``s_axil_awready`` and
``s_axil_wready`` are 1 while the slave holds no address or data of their
channel and no write response, and ``s_axil_arready`` is 1 while it holds no
read address and no read response.

Only full-word accesses are defined. A write with ``s_axil_wstrb`` not all
ones changes only the bytes whose strobes are 1. Address bits 1 and 0 are
ignored.

Registers
---------

=======  =============  ======  =====================================================
Offset   Name           Access  Contents
=======  =============  ======  =====================================================
0x000    ID             RO      0x4C560100: block identifier 0x4C56, version 1.0
0x004    CTRL           RW      bit 0 HOLD: stop accepting bundles; bit 1 CLEAR:
                                writing 1 clears the five counters, reads 0
0x008    STATUS         RO      bit 0 IDLE; bits 12:8 load queue depth (0 to 16);
                                bits 19:16 store FIFO depth (0 to 8)
0x010    BUNDLES        RO      bundles issued
0x014    BANK_STALLS    RO      read cycles before the last read cycle of a bundle.
                                In B0 sources naming one register share a read
                                cycle (plan, section Read steps).
0x018    WRITE_STALLS   RO      cycles held for a write port or load priority
0x01C    HAZARD_STALLS  RO      cycles held for read or write after write
0x020    MAC_OPS        RO      DOT operations issued
0x030    SCRATCH        RW      32 bits, no function
=======  =============  ======  =====================================================

Every other offset below 0x1000 answers DECERR, with read data 0 and no
effect. A write to a read-only register completes with OKAY and no effect.
Bits that the table does not name read 0. CTRL and SCRATCH reset to 0 with
``aresetn``. The five counters are 32 bits wide, reset to 0 with ``rst_n``,
count in the ``clk`` domain and wrap.

IDLE is 1 when the skid buffer and the issue stage are empty, no operation is
in flight, the load queue is empty, no load write is pending and every issued
store has left on ``tcm_st``. An operation that writes a register is in flight
through cycle 9 of the plan's pipeline table (later by any cycles held in
issue), whatever its kind. NOP and undefined codes are never in flight.

STATUS and the counters belong to the ``clk`` domain. An access to them that is
carried out during a ``clk`` reset completes with SLVERR and read data 0. The
plan gives those edges (section Resets).

Partition ports
---------------

Every partition port is registered inside its partition, except the lanes'
``tcm_st_ready``, which goes straight to the store FIFO pop. Each partition
registers ``rst_n`` once more, so it is in reset from the edge after the top's
reset stage falls.

``vpu_lane``
~~~~~~~~~~~~

The issue controls are driven by the top's issue registers in cycle 2 and are
registered by the lane at edge 2. Slot 0 is vs1, slot 1 vs2, slot 2 vs3 and
slot 3 the store source. Pins: issue controls, clock, reset and scan on the
north edge; TCM slices on the south edge; permute port on the upper half of the
east edge (mirrored for lanes 2 and 3).

=================  ====  =====  ==========================================================
Port               Dir   Width  Description
=================  ====  =====  ==========================================================
``clk``            in    1      core clock
``rst_n``          in    1      from the top's reset stage
``iss_rd_en``      in    4      read enable of each slot in this read cycle
``iss_thread``     in    2      thread of the bundle
``iss_rd_reg``     in    24     register of slot ``k`` in bits ``6k+5:6k``
``iss_op_valid``   in    1      the last read cycle of a bundle with an operation
``iss_op``         in    5      operation code (valid with ``iss_op_valid``)
``iss_imm``        in    8      immediate (valid with ``iss_op_valid``)
``iss_vd``         in    6      destination register
``iss_byp``        in    9      bypass select of operand slot ``k`` in bits ``3k+2:3k``
``iss_st_valid``   in    1      the last read cycle of a bundle with a store
``ldw_valid``      in    1      write the load buffer head to a register
``ldw_thread``     in    2      its thread
``ldw_reg``        in    6      its register
``tcm_ld_valid``   in    1      the top-level ``tcm_ld_valid``
``tcm_ld_ready``   in    1      the top's ``tcm_ld_ready`` register
``tcm_ld_data``    in    128    this lane's slice of the load beat
``tcm_st_ready``   in    1      the top-level ``tcm_st_ready``, unregistered
``tcm_st_data``    out   128    this lane's store FIFO head
``perm_vs1``       out   128    vs1 slice after the bypass, registered at edge 5
``perm_vs2``       out   48     bits 11:0 of each vs2 word, word ``e`` in ``12e+11:12e``
``perm_res``       in    128    permute result, registered by the lane at edge 8
``scan_en``        in    1      scan enable
``scan_in``        in    8      scan chain inputs
``scan_out``       out   8      scan chain outputs
=================  ====  =====  ==========================================================

A lane pops its store FIFO at every edge where ``tcm_st_ready`` is 1 and the
FIFO is not empty. The top's copy of the FIFO depth makes ``tcm_st_valid``
equal to "FIFO not empty" in every cycle outside reset.

``vpu_permute``
~~~~~~~~~~~~~~~

=================  ====  =====  ==========================================================
Port               Dir   Width  Description
=================  ====  =====  ==========================================================
``clk``            in    1      core clock
``rst_n``          in    1      from the top's reset stage
``perm_valid``     in    1      a permute-class operation issued (cycle 2)
``perm_op``        in    2      0 PERM, 1 REDADD, 2 REDMAX
``perm_vs1``       in    512    lane ``i``'s ``perm_vs1`` in bits ``128i+127:128i``
``perm_vs2``       in    192    lane ``i``'s ``perm_vs2`` in bits ``48i+47:48i``
``perm_res``       out   512    lane ``i``'s result in bits ``128i+127:128i``
``scan_en``        in    1      scan enable
``scan_in``        in    4      scan chain inputs
``scan_out``       out   4      scan chain outputs
=================  ====  =====  ==========================================================

``perm_valid`` and ``perm_op`` are registered at edge 2 and delayed inside the
unit. The operands are registered at edge 6, the result is computed in cycle 7
and registered at edge 7. ``perm_res`` changes only at edge 7 of a valid
operation and holds its value at every other edge, in reset too. The unit
registers ``rst_n`` once, so a low ``rst_n`` sampled at edge R clears its
operations at edge R+1. An operation whose edge 7 is R+1 still reaches
``perm_res``; every later one is dropped. A ``perm_op`` of 3 gives
a result of zero. Pins: control, clock, reset and scan on the north
edge; lanes 1 and 2 on the west and east edges; lanes 0 and 3 on the north
edge, west and east of centre.

Requests that meet
------------------

===========================================  ===================================================
Case                                         Outcome
===========================================  ===================================================
Two sources of one bundle name one register  A0: a bank conflict. The bundle takes two read
                                             cycles and both slots get the same value.
                                             B0: no conflict. The register is read once
                                             and both slots get its value, so ADD with vs1
                                             and vs2 both v1 takes one read cycle and adds
                                             nothing to BANK_STALLS. A store source naming
                                             that register still conflicts with it.
Two reads of one bundle in one bank          The reads are spread over read cycles (plan,
                                             section Read steps). Each slot gets the value
                                             left by older bundles.
An operation and a load of one bundle        The load data is the final value of the register.
write one register
A load and an older in-flight operation      The load is written after the operation's write.
write one register
Two loads write one register                 They are written in bundle order.
A store source is written by an older        The bundle is held until the write is done, and
operation still in flight                    the store sends the new value.
A store source is the bundle's own vd        The store sends the value before the bundle.
or ``ld_vd``
A source is written by an older load         The bundle is held until the load is written.
that has not been written
A PERM, REDADD or REDMAX source is written   The source takes the bypass at the same
by an older ALU, DOT or NARROW operation     distances as an ALU operation's (plan, section
still in flight                              Bypass), else the bundle is held.
A load beat while the load buffers are full  ``tcm_ld_ready`` is 0; the beat waits.
A store while all 8 credits are used         The bundle is held in issue.
Two writes to one bank at one edge           Never: the second is held in issue (write port)
                                             or the load waits for a free edge.
An AXI4-Lite write and read of one           The read returns the value before the write if
register at one edge                         both act at the same ``aclk`` edge, else the
                                             value at the edge at which it acts.
CTRL.CLEAR and a counted event at one edge   The counter is cleared; the event is lost.
A handshake at an edge that samples          The handshake is discarded: the bundle or beat
``rst_n`` low                                has no effect.
``rst_n`` low in mid-traffic                 All in-flight ``clk`` work is dropped. Writes at
                                             edge R and earlier take place. A register with a
                                             write due after edge R is undefined until it is
                                             written again.
``aresetn`` low in mid-traffic               The AXI4-Lite transfer in progress is dropped;
                                             the ``clk`` domain keeps running.
An AXI4-Lite access to a ``clk``-domain      SLVERR with no effect, read data 0.
register during ``clk`` reset
===========================================  ===================================================
