Mannar-HRW interface specification
==================================

Mannar-HRW has two AXI4-Stream ports on ``core_clk``, an AXI4-Lite register
port on ``axil_clk`` and a scan port. This document gives what is seen at those
ports, fully enough to verify the block from. The rewrite itself, the frame
format and the table entry formats are in the Mannar-HRW specification.

Ports
-----

======================  =====  =====  =========  ====================================================
Port                    Dir    Bits   Clock      Use
======================  =====  =====  =========  ====================================================
``core_clk``            in     1                 core clock, 909 ps (1.1 GHz grade) or 833 ps (1.2 GHz)
``core_rst_n``          in     1      core_clk   synchronous reset of the core domain, active low
``axil_clk``            in     1                 register port clock, ``core_clk`` divided by two
``axil_rst_n``          in     1      axil_clk   synchronous reset of the register port, active low
``s_axis_tdata``        in     512    core_clk   packet in
``s_axis_tkeep``        in     64     core_clk
``s_axis_tlast``        in     1      core_clk
``s_axis_tuser``        in     32     core_clk
``s_axis_tvalid``       in     1      core_clk
``s_axis_tready``       out    1      core_clk
``m_axis_tdata``        out    512    core_clk   packet out
``m_axis_tkeep``        out    64     core_clk
``m_axis_tlast``        out    1      core_clk
``m_axis_tuser``        out    32     core_clk
``m_axis_tvalid``       out    1      core_clk
``m_axis_tready``       in     1      core_clk
``s_axil_awaddr``       in     12     axil_clk   register port, write address
``s_axil_awvalid``      in     1      axil_clk
``s_axil_awready``      out    1      axil_clk
``s_axil_wdata``        in     32     axil_clk   write data
``s_axil_wstrb``        in     4      axil_clk
``s_axil_wvalid``       in     1      axil_clk
``s_axil_wready``       out    1      axil_clk
``s_axil_bresp``        out    2      axil_clk   write response
``s_axil_bvalid``       out    1      axil_clk
``s_axil_bready``       in     1      axil_clk
``s_axil_araddr``       in     12     axil_clk   read address
``s_axil_arvalid``      in     1      axil_clk
``s_axil_arready``      out    1      axil_clk
``s_axil_rdata``        out    32     axil_clk   read data
``s_axil_rresp``        out    2      axil_clk
``s_axil_rvalid``       out    1      axil_clk
``s_axil_rready``       in     1      axil_clk
``scan_en``             in     1                 scan shift enable, 0 in operation
``scan_in``             in     16                scan chain inputs
``scan_out``            out    16                scan chain outputs
======================  =====  =====  =========  ====================================================

``axil_clk`` must be ``core_clk`` divided by two with rising edges aligned.
``scan_en`` must be 0 in operation. The scan outputs carry no function outside
scan mode.

Packet streams
--------------

Both streams follow AXI4-Stream: a beat moves at a rising edge of ``core_clk``
where TVALID and TREADY are both high. Frames must follow the frame format of
the specification. The block does not check it, and a frame that breaks it is
rewritten as the specification's rules give, or not at all.

``s_axis_tready`` can be low at any time. Between frames it falls once
``s_axis_tvalid`` has been low for two cycles, and a beat presented then raises
it one or two cycles later. The source must keep the beat valid, as
AXI4-Stream requires. It can also be held low ahead of a first beat to keep the
latency bound, while the pipeline is stopped behind an output FIFO that a sink
stall has filled, and around a core reset (see Resets). While a table access is
outstanding, the block can hold a first beat that it has accepted for one cycle
to make the access slot ahead of it, so ``s_axis_tready`` can also be low for
one cycle two cycles after that beat, once for each access. Inside a frame the
input stays ready through a gap of the source, however long, and is held only
for such a table access or where the sink has stalled since ``m_axis_tvalid``
was last low.

``m_axis_tvalid`` is never withdrawn once raised, and data do not change until
the beat is taken. Frames leave in the order they arrive, without gaps inside a
frame while the sink is ready and the source keeps the frame's beats coming.
A dropped frame produces no beat.

While the sink is ready from the cycle before a frame's first beat is accepted
until the frame's first output beat is taken, that output beat is taken at most
14 cycles after the first beat was accepted, or after the input beat that
completes it where that input beat comes later. The nominal latency is 9
cycles.

Rate
~~~~

While the sink holds ``m_axis_tready`` high, the output carries the frames back
to back: it idles only for cycles that the traffic itself leaves empty. The
rule is exact, in these terms.

* An output cycle is *idle* when ``m_axis_tready`` is high and
  ``m_axis_tvalid`` is low. A frame *waits* in it when the frame is not
  dropped, its first beat was accepted 9 or more cycles before, and its last
  beat has not been taken.
* A frame *grows* when it has one output beat more than input beats, and
  *shrinks* when it has one fewer (a frame that shrinks past a beat boundary).
  A growing frame that is not dropped *owes* its extra beat from the cycle in
  which its last beat is accepted.
* A *free slot* is one of: a cycle in which ``s_axis_tvalid`` is low (the
  source offered no beat); a cycle in which the source offers a beat and the
  block holds ``s_axis_tready`` low; each beat of a dropped frame, at the cycle
  it is accepted; and the first beat of a shrinking frame, which gives no
  output beat of its own, at the cycle it is accepted.
* Each free slot pays the oldest owed extra beat, if one is owed: the extra
  beat then fills the slot. A free slot that pays nothing is a *credit*, with
  one restriction: a hold by the block is a credit only while a table access
  is outstanding, and of the holds during one access that pay nothing only one
  is a credit, which can be any one of them. An access is outstanding from the
  acceptance of its ``TABLE_COMMAND`` write to its write response, or to the
  next write response where a reset of the register port drops its own.
* While a table access is outstanding, the block can make its slot ahead of a
  first beat that it has already accepted. The first free slot after that
  beat, at most two cycles later, then counts as if it came in that beat's
  cycle, and that beat and any beat between the two count as accepted one
  cycle later. This happens once for each access.
* Every idle cycle in which a frame waits uses one credit made 1 to 14 cycles
  before it. Each credit serves at most one idle cycle. This is required while
  the sink has held ``m_axis_tready`` high since the end of a core reset, or
  since a cycle in which every frame accepted had left or been dropped.
* A core reset ends the accounting. Frames accepted before the first edge
  that samples ``core_rst_n`` low neither wait nor owe, and the rule starts
  again with the first beat accepted after the reset.

So an idle output cycle while a frame waits is accounted for by a dropped
beat, by the cycle that a shrinking frame frees, by a cycle in which the
source offered no beat, or by a table access, at most one cycle each, and
only where no owed extra beat of a frame ahead fills that cycle. A hold for
the latency bound is no credit, so where it pays no owed extra beat it must
not leave the output idle while a frame waits, and any other hold that
reaches the output breaks the rule. In particular a table access costs at
most one cycle of input throughput, and with the source always valid and no
table access the output idles while a frame waits only for dropped beats and
for shrinking frames that no growing frame ahead fills.

Register port
-------------

The register port is AXI4-Lite with 32-bit data and 12-bit byte addresses.
Address bits 1 and 0 are ignored. It serves one write and one read at a time:
``s_axil_awready`` and ``s_axil_wready`` are raised together, in one cycle,
when both ``s_axil_awvalid`` and ``s_axil_wvalid`` are high and no write is
outstanding, and ``s_axil_arready`` when ``s_axil_arvalid`` is high and no
read is outstanding. A write to a read-write register takes the bytes that
``s_axil_wstrb`` enables. Writes to read-only registers and counters are
ignored and answered OKAY. An address with no register is answered DECERR,
and a read of it returns 0. SLVERR is kept for a table command with a code of
5 to 7 and for accesses that a core reset cuts short.

======  ===================  ======  ==========  ===================================================
Offset  Register             Access  Reset       Contents
======  ===================  ======  ==========  ===================================================
0x000   ``ID``               RO      0x4D485257  block identifier
0x004   ``CONFIG``           RO      4           bits 2:0 ``PUSH_DEPTH``
0x008   ``CONTROL``          RW      0           bit 0 ``KEEP_IP_HEADER``, other bits read 0
0x010   ``TABLE_INDEX``      RW      none        bits 8:0 entry index, other bits read 0
0x014   ``TABLE_DATA_LO``    RW      none        entry bits 31:0
0x018   ``TABLE_DATA_HI``    RW      none        entry bits 63:32
0x01C   ``TABLE_COMMAND``    RW      none        bit 0 write (1) or read (0), bits 6:4 table, other bits read 0
0x100   ``FRAMES_IN``        RC      0           first beats accepted
0x104   ``FRAMES_OUT``       RC      0           frames whose last beat was taken at the output
0x108   ``DROP_L1_INVALID``  RC      0           dropped, level-1 entry invalid
0x10C   ``DROP_L2_INVALID``  RC      0           dropped, level-2 entry invalid
0x110   ``DROP_LIMIT``       RC      0           dropped, more than three pops or ``PUSH_DEPTH`` pushes
0x114   ``DROP_TRUNCATED``   RC      0           dropped, frame ends inside what the rewrite reads
0x118   ``DROP_UNDERFLOW``   RC      0           dropped, pop or swap on an empty stack
0x11C   ``DROP_TTL``         RC      0           dropped, incoming TTL 0 or 1
0x120   ``DROP_PAYLOAD``     RC      0           dropped, last label popped over a payload not IPv4 or IPv6
0x124   ``MTU_EXCEEDED``     RC      0           sent with the MTU flag
0x128   ``PASS_THROUGH``     RC      0           frames of another ethertype
======  ===================  ======  ==========  ===================================================

``CONTROL`` is written when ``s_axil_wstrb[0]`` is set, and bits 31:1 are
not stored. With ``KEEP_IP_HEADER`` at 1 a frame whose last label is popped
keeps its IP header unchanged in uniform mode as well as in pipe mode (see the
Rewrite section of the Mannar-HRW specification). Each frame uses one value of
the bit. A frame whose first beat is accepted at the input after the write
response of a ``CONTROL`` write uses the new value. A frame whose first beat
was taken at the output before that write was accepted used the old value.
For a frame in between either value may be used.

The counters are 32 bits wide, wrap, and are cleared by a read (RC). A counter
event in any cycle is counted exactly once: either in the value that a read
returns or in the counter after it. So the sum of the values read over a test
equals the number of events. A ``FRAMES_IN``, ``FRAMES_OUT`` or
``MTU_EXCEEDED`` event at the ports 16 or more ``core_clk`` cycles before a
read of its counter is accepted is in the value of that read or of an earlier
one, unless a core reset comes between them.

Table access
------------

The tables are reached through ``TABLE_INDEX``, ``TABLE_DATA_LO``,
``TABLE_DATA_HI`` and ``TABLE_COMMAND``. A write to ``TABLE_COMMAND`` with
``s_axil_wstrb[0]`` set starts an access to the table that bits 6:4 select, at
the entry that ``TABLE_INDEX`` gives. Its write response comes only when the
access has completed, so a master that waits for each response never sees an
access in progress. Codes 5 to 7 are stored in the register and answered
SLVERR, and no access is made.

=====  ========================  ========================  =================
Code   Table                     Entry bits written/read   Index bits used
=====  ========================  ========================  =================
0      level-1 entries           63:0                      8:0
1      level-2 entries           63:0                      8:0
2      next-hop entries          31:0                      8:0
3      TC remark map             27:0                      5:0
4      pipe-mode map             27:0                      5:0
5-7    none                      none                      none
=====  ========================  ========================  =================

A write access stores ``TABLE_DATA_HI`` and ``TABLE_DATA_LO`` (the bits that
the table holds) into the entry. A read access loads the entry into
``TABLE_DATA_HI`` and ``TABLE_DATA_LO``, with 0 in the bits that the table does
not hold. Entries keep every bit written, reserved bits included. Table
contents are not initialized and survive both resets.

An access is carried out in an empty slot of the lookup pipeline. The lookup
stages take the slot whenever they have room, so an access can complete while
``m_axis_tready`` is held low. When the output FIFO is full and the lookup
stages are held full behind it, the access waits until the output moves
again. Each frame uses
either the old or the new content of a written entry, never a mix of the two
across the entry's bits. A frame whose first beat was taken at the output
before the write to ``TABLE_COMMAND`` was accepted used the old content. A
frame whose first beat is accepted at the input after the write response uses
the new content. For a frame in between, either content may be used, and the
order is free. The same holds for a read access, which returns the content
used by the frames after it.

Register writes and reads are carried out in the order they are accepted. For a
write and a read accepted in the same cycle the order is free.

Resets
------

Each reset must be held low for at least 16 rising edges of ``core_clk``
(8 of ``axil_clk``). The two can be asserted and released in any order and
overlap in any way. Table contents survive both. So do the registers of the
table interface (``TABLE_INDEX``, ``TABLE_DATA_LO``, ``TABLE_DATA_HI`` and
``TABLE_COMMAND``), which have no reset, so a table command or a
``TABLE_DATA`` read after a reset uses what software last wrote there or what
the last read access loaded. Their value after power-up is undefined until
written.

``core_rst_n`` clears the packet pipeline, ``CONTROL`` and the counters.
Frames in flight are lost. A frame that was partly sent on ``m_axis`` is cut without TLAST, and ``m_axis_tvalid``
is low from the first edge that samples the reset low. ``s_axis_tready`` comes from a
register, so it is low from the first edge that samples ``core_rst_n`` low
until at least one cycle after the first edge that samples it high. A beat
accepted at the first of these edges is lost with the frames in flight. After
the reset, the next beat accepted is taken as the first beat of a frame.

Because of this, ``core_rst_n`` must be asserted together with a reset of the
stream ports of both neighbours. The MAC must discard the frame that it has
open on ``m_axis``, and the traffic manager must resume on ``s_axis`` with the
first beat of a frame. If the block is reset alone, the MAC appends the next
output frame to the cut one, and the rest of a frame that the traffic manager
was sending is taken as a new frame and rewritten from whatever its first
bytes hold. While ``core_rst_n``
is low the register port accepts no transfer. Every register access that is
outstanding when the core reset is first sampled on ``axil_clk``, or that is
accepted at that edge, is answered with SLVERR (read data 0). A write of
``CONTROL`` answered so has no effect after the reset. A write of a register
of the table interface answered so may or may not have taken effect, and a
table access answered so may or may not have been carried out, because either
can reach the core in the cycles before the register port samples the reset.
A table access is carried out whole or not at all. A response that was
already valid before that edge keeps its OKAY.

``axil_rst_n`` clears the register port's protocol state. ``CONTROL`` and
the counters keep their values.
Responses that are pending are dropped (``s_axil_bvalid`` and
``s_axil_rvalid`` fall), and while it is low the register port accepts no
transfer. An access that was
outstanding when the reset began may or may not take effect, but a table
access is always carried out whole or not at all. The packet streams are not
affected.

After both resets are high, the register port raises its readies within four
``axil_clk`` cycles. A request presented in the first cycle after a reset ends
is accepted once the readies rise and completes normally, and a first beat
presented then on ``s_axis`` is accepted once ``s_axis_tready`` rises.

Scan
----

With ``scan_en`` high and both clocks running, each chain shifts one bit per
edge of its clock from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 are
clocked by ``core_clk`` and hold 820 flops each, and chain 15 is clocked by
``axil_clk`` and holds 107, 12,407 flops in all. The scan flops of the
kit have an inverting output, so a chain with an odd number of flops inverts
the bits it shifts. The order and length of each chain are given in the scan
chain description that the flow writes.
