Mannar-HRW specification
========================

Mannar-HRW rewrites the MPLS label stack of every frame that leaves one egress
pipeline of the router. Frames arrive from the traffic manager on a 512-bit
AXI4-Stream, a two-level encapsulation lookup gives the labels to pop, swap and
push, the new stack is built, and the frame is realigned by its net length
change before it leaves to the MAC on a second 512-bit AXI4-Stream. The block
sustains one 64-byte beat per cycle at 1.1 GHz and is implemented flat, as one
level named ``mannar_hrw``, in ASAP7 on a seven-metal stack (M1 to M7).

The ports, registers and every rule that can be seen from outside are given in
the Mannar-HRW interface specification. This document gives the function, the
implementation and the budgets.

Frame format
------------

A frame is an Ethernet II frame without FCS, from 14 to 16,383 bytes. Byte 0 is
``tdata[7:0]`` of the first beat and byte ``k`` of a beat is
``tdata[8k+7:8k]``. Every beat but the last is full, and ``tkeep`` of the last
beat is contiguous from bit 0. Bytes 0 to 11 (the addresses) always pass
unchanged. The ethertype is at bytes 12 and 13, and a label stack, where there
is one, starts at byte 14. VLAN tags are not supported.

=========  ========================================================
Ethertype  Frame kind
=========  ========================================================
0x8847     labelled: a label stack at byte 14, an IP packet below it
0x0800     unlabelled IPv4, header at byte 14
0x86DD     unlabelled IPv6, header at byte 14
other      passed through unchanged, no encapsulation entry is applied
=========  ========================================================

A label stack entry is 32 bits in network byte order: label (20 bits), TC
(3 bits), S (1 bit, bottom of stack) and TTL (8 bits). Label ``i`` of the
incoming stack (``in[i]``, ``in[0]`` outermost) occupies bytes ``14+4i`` to
``17+4i``.

The rewrite point is byte 14. The labels that the rewrite consumes are removed
there and the labels it writes are inserted there, so the frame changes length
by a multiple of 4 bytes, between -12 and ``+4*PUSH_DEPTH``.

Input TUSER is sampled on the first beat of a frame and is ignored on later
beats.

=======  =====================================
Bits     Input TUSER field
=======  =====================================
8:0      encapsulation index (level-1 entry)
17:9     next-hop index
23:18    QoS profile
31:24    reserved, copied to the output
=======  =====================================

Output TUSER is the same on every beat of a frame, except the MTU flag.

=======  =====================================================================
Bits     Output TUSER field
=======  =====================================================================
8:0      next-hop index
14:9     QoS profile
17:15    TC of the outgoing top label, 0 when the frame leaves without labels
18       MTU exceeded, on the beat with TLAST (0 on other beats)
23:19    next-hop mode, from the next-hop entry
31:24    reserved bits of the input
=======  =====================================================================

Table entries
-------------

Level-1 (service) and level-2 (transport) entries have one format. Bits 62 to
53 are reserved in a level-2 entry.

=======  ===================================================================
Bits     Encapsulation entry field
=======  ===================================================================
63       valid
62       level-2 pointer valid (level 1 only)
61:53    level-2 pointer (level 1 only)
52:51    pop count, 0 to 3
50:49    operation: 0 none, 1 swap, 2 push one label, 3 push two labels
48       TTL mode: 0 uniform, 1 pipe
47:40    reserved
39:20    label A
19:0     label B
=======  ===================================================================

A swap replaces the top label of the stack with label A. Push one pushes label
A. Push two pushes label B and then label A, so label A ends outermost.

=======  ==================================================
Bits     Next-hop entry field
=======  ==================================================
13:0     MTU in bytes (rewritten frame, without FCS)
18:14    next-hop mode, copied to output TUSER bits 23:19
31:19    reserved
=======  ==================================================

Both maps are indexed by the QoS profile.

=======  ==================================================
Bits     TC remark map entry
=======  ==================================================
3i+2:3i  outgoing TC for incoming TC ``i`` (``i`` = 0 to 7)
27:24    reserved
=======  ==================================================

=======  ==================================================
Bits     Pipe-mode map entry
=======  ==================================================
7:0      TTL of a label written in pipe mode
10:8     TC of a label written in pipe mode
27:11    reserved
=======  ==================================================

Rewrite
-------

The level-1 entry is ``L1[tuser[8:0]]``. If its level-2 pointer is valid, the
level-2 entry ``L2[pointer]`` is used as well. The level-1 entry acts on the
incoming stack first and the level-2 entry then acts on the result, so the
level-2 labels end outermost. The rewrite below is also the reference model's
(``model/hrw_model.py``), which the testbench cases are made from.

The stack is walked as a list of new labels in front of the incoming stack
from index ``q`` on. Reading incoming label ``i`` first checks that bytes
``14+4i`` to ``17+4i`` lie in the frame, and drops the frame as truncated if
they don't. Incoming label ``i`` exists when the frame is labelled and ``i`` is
0 or ``in[i-1]`` has S = 0.

1. A frame shorter than 14 bytes is dropped as truncated.
2. A frame of another ethertype is passed through unchanged. Its next-hop
   entry still gives the output TUSER mode and the MTU check.
3. The frame is dropped if the level-1 entry is invalid, and then if the
   level-2 entry is used and invalid.
4. The frame is dropped if the two entries together pop more than three labels
   or push more than ``PUSH_DEPTH``.
5. A labelled frame reads ``in[0]``. For each entry, level 1 first: each pop
   removes the first new label, or else reads ``in[q]`` and advances ``q``. A
   swap replaces the first new label with A, or else reads ``in[q]``, advances
   ``q`` and puts A in front. A push puts its labels in front. A pop or swap
   that finds neither a new label nor an existing ``in[q]`` drops the frame as
   a stack underflow. A label that does not exist is not read, so such a pop
   or swap is an underflow whether or not its bytes lie in the frame.
6. With ``N`` new labels left: if ``N`` is 0 and ``in[q]`` exists, ``in[q]`` is
   read and becomes the exposed top label. If ``N`` is 0 and the frame is
   labelled but ``in[q]`` does not exist, the last label has been popped and
   the payload starts at byte ``14+4q``. An unlabelled frame with ``N`` = 0 is
   forwarded unchanged and the remaining steps do not apply.
7. A payload after the last pop, and the IP header of an unlabelled frame, must
   have 20 bytes in the frame, or the frame is dropped as truncated.
8. The frame is dropped if its incoming TTL is 0 or 1.
9. After the last pop, a payload whose version nibble (high half of its first
   byte) is neither 4 nor 6 drops the frame.

The incoming TTL and TC are those of ``in[0]`` for a labelled frame, and for an
unlabelled one the IPv4 TTL (byte 22) and the top three bits of the TOS byte
(byte 15), or the IPv6 hop limit (byte 21) and the top three bits of the
traffic class (bits 3 to 1 of byte 14). The new TTL is the incoming TTL less
one. The frame is written out as:

- bytes 0 to 11 unchanged;
- the ethertype: 0x8847 if the outgoing stack holds a label, else 0x0800 or
  0x86DD from the payload's version nibble;
- the new labels, front first. Each takes its label value from its entry, and
  its TC and TTL by its entry's TTL mode: in uniform mode the TC remark map
  entry's value for the incoming TC and the new TTL, in pipe mode the pipe-mode
  map entry's TC and TTL. S is 0, except on the last new label when no incoming
  label remains below it;
- or, where there is no new label, the exposed label ``in[q]`` with its TTL set
  to the new TTL and everything else unchanged;
- the frame from byte ``14+4q`` on (from ``18+4q`` where a label was exposed).

After the last pop, the mode of the last entry applied (level 2 where it is
used) decides the IP header. In uniform mode the IPv4 TTL is set to the new TTL
and the header checksum is updated incrementally (RFC 1624, equation 3), and
the IPv6 hop limit is set to the new TTL. In pipe mode the IP header is left as
it is. A push onto an unlabelled frame leaves its IP header unchanged.

When bit 0 of the ``CONTROL`` register (``KEEP_IP_HEADER``) is 1, the IP
header after the last pop is left as it is in uniform mode too:
the IPv4 TTL and header checksum and the IPv6 hop limit are not rewritten.
The bit gates only that header write. Every other part of the rewrite, and
every drop decision in particular, is made exactly as with the bit at 0, so a
frame whose bytes end inside the IP header after its last pop is still
dropped as truncated. Each frame uses one value of the bit, under the
ordering rule that the Mannar-HRW interface specification gives for a
``CONTROL`` write.

Each drop increments one counter, that of the first cause met in the order of
the steps above. A frame is never partly sent: its drop is decided before its
first beat reaches the output stage, which then discards all its beats.

A frame whose rewritten length exceeds the next-hop MTU is still sent, with the
MTU flag on its last beat, and counted.

With at most three labels popped and ``PUSH_DEPTH`` pushed, the net change is
between -3 and ``+PUSH_DEPTH`` labels. At most four incoming labels are
consumed and four written. A walk that consumes four incoming labels ends
with a swap, so it leaves a new label. The builder therefore reads ``in[0]`` to
``in[3]`` and the IP header behind at most three labels, all of which lie in
the first 46 bytes of the first beat.

Sizing
------

``PUSH_DEPTH`` is the sizing parameter (2 to 4) and sets the number of pushed
labels and the shift range. It was to be set once after the first synthesis to
come nearest the planned 50,000 cells. The first synthesis of the whole design
at ``PUSH_DEPTH`` 4 gave 29,271 cells and 10,289 registers (``make synth`` at
commit 65889c4), so ``PUSH_DEPTH`` stays at 4, the largest value and the
nearest to the plan, and the shift network covers -12 to +16 bytes in 4-byte
steps. The planned size is corrected to about 30,000 cells. The difference
lies in the combinational logic, since the register count is close to the
plan's estimate of 11,000. The specification's limit of 60,000 cells bounds
the design.

The RTL was frozen at commit 293a7c9, at 29,499 cells, and the outline was
fixed with it (see Floorplan). A later change to the RTL needs a reason from a
report, a review or a failing test. Two have been made: stages 1 to 5 close up
empty slots (commit 9245b94, for the failing mixed-growth run), and a frame
admitted with no hold to spare never starts late (commit 55c62c7, for a
15-cycle frame that a review of the first change found). The design then has
29,448 cells.

Release 2.0 changes the shift network, the output FIFO and admission (see
Output FIFO and lag), for design review items R22 and R23 and the runs that
missed the strict rate rule on the release 1.1 RTL. Its first synthesis gave
32,509 cells (32,501 standard cells and the eight macros) and 12,406
registers, 9.4% more cells than release 1.1, almost
all of them the four added FIFO entries, so the planned size is now about
32,500 cells under the same limit of 60,000. Placed at SS with scan flops,
clock gates, derates and uncertainty on the release 1.0 outline, it met
909 ps with 3 ps to spare, the worst path being the next-hop table read. The
release 2.0 RTL was frozen at commit 1703bb6 (merged as 0b52cde), and the
outline derived from it (see Floorplan). A later change to the RTL needs a
reason from a report, a review or a failing test.

Release 3.0 adds the ``CONTROL`` register and the gating of the header write
that it controls (see Rewrite), one flop with its decode, read path and
clear, so the design holds 12,407 registers. Nothing else changes in the
function, ports, register map or pipeline, and the outline stays fixed.

Units and pipeline
------------------

The RTL is one module per file under ``rtl/``.

==================  ==========================  ======  =======================================================
Unit                Module                      Stage   Work
==================  ==========================  ======  =======================================================
Input stage         ``hrw_input``               0       two-entry skid buffer, admission of first beats, sleep
Walker              ``hrw_walker``              1 to 3  L1, next-hop and map reads, L2 read from L1 read data
Header parser       ``hrw_parser``              1 to 3  incoming labels, S bits, TTL, TC, IP fields, length
Label builder       ``hrw_label_builder``       4, 5    the walk of the rewrite, labels, ethertype, IPv4 update
Data delay line     ``hrw_delay_line``          1 to 5  every beat alongside the lookup
Byte-shift network  ``hrw_shift``               6, 7    head merge, realignment, residue, extra beat beside the last
Output stage        ``hrw_output``              8       eight-beat output FIFO holding the lag, head drives the port
Register port       ``hrw_axil``, ``hrw_regs``          AXI4-Lite on ``axil_clk``, registers and counters
Memory wrappers     ``hrw_mem_*``                       two macros each, a clock gate on each macro
Clock gate          ``hrw_clock_gate``                  the ICG cell, test enable on ``scan_en``
==================  ==========================  ======  =======================================================

A first beat accepted at edge 0 is taken at the output nominally 9 cycles
later. Stages 6 and 7 advance on one enable, which is true when the output
FIFO has room for every beat that stage 7 holds (see Output FIFO and lag).
This enable depends on registers only, never on ``m_axis_tready``. Stage 6
also waits, with stage 7 taking an empty slot, while it holds a beat of a
shrinking frame whose next beat has not reached stage 5. Each of stages 1 to 5
loads from the stage before it when its own content moves on or when it is
empty, so while the stages ahead are held, the stages behind an empty slot
close it up. The load enables are computed from registers only (the advance
enable, the stage 6 wait and the stage valid bits) and enable the clock gates
of stages 1 to 5 (see Clock gates and hold), so a stall stops their clock at
the gates, and so does an empty pipeline.

The shift amount of a frame is decoded one cycle ahead and held in eight
replicated registers, one for each 64-bit lane group, so no select net spans
the bus and the residue loop (residue register, byte select, residue register)
closes in one cycle.

A frame that grows takes the top bytes of each input beat into the residue and
puts them at the bottom of its next output beat. When its last beat spills
past the end of an output beat, the shift network makes the last output beat
and the extra beat in the same cycle, both from stage 6: the extra beat holds
the 1 to 16 bytes that spill, moved to bytes 0 to 15 by a select of four
settings, and carries TLAST and the frame's MTU flag. Stage 7 holds both beats
and writes them into the output FIFO together, so an extra beat never holds
the pipeline. The output FIFO then holds one beat more than before, and that
beat is the lag. A cycle in which no beat reaches the FIFO (a source gap, a
dropped beat, the beat that a shrinking frame loses, an admission hold or a
table access slot) lets the FIFO shrink by one beat again while the sink takes
one, so the output carries the beats back to back while any lag is stored.

A frame that shrinks takes the bytes that complete each output beat from the
next beat of the frame, which stands in stage 5. Its beat in stage 6 waits
until that beat has arrived, so a gap in the source inside a shrinking frame
idles stage 7 for no more than the gap. A last beat with no bytes left over
makes no output beat, and stage 7 takes an empty slot in its cycle, which the
lag fills or in which no frame yet waits at the output. The shift network
never starts a frame late, so nothing in the input stage or the delay line
needs the keep bits of a last beat ahead of its first.

Output FIFO and lag
-------------------

The output FIFO holds eight beats: the head register, which drives the
``m_axis`` ports, and seven entries behind it. Each entry is 609 bits wide
(data, keep, TUSER and TLAST) and has its own clock gate, enabled only at an
edge that writes it, and so has the head register. Stage 7 holds a main beat
and, beside it, the extra beat of a growing frame, and at an edge where the
FIFO holds ``N`` beats and stage 7 holds ``n`` beats, both are written if
``N + n <= 8``, the main beat first. The write data come only from the stage 7
registers, and the write enables and write pointer only from registers. Only
the head register's load and select, the read pointer and the count depend on
``m_axis_tready``. Stage 6 and stage 7 are clocked only at an edge that loads a
beat into them, so an idle pipeline leaves the FIFO, stage 7 and stage 6
unclocked.

The depth follows from the admission limit of 5. A first beat written into the
FIFO with ``c`` beats ahead of it is taken ``9 + c`` cycles after it was
accepted, so admission keeps ``c`` at most 5. A growing one-beat frame admitted
at that limit writes its main beat with 5 beats ahead of the head's next beat
and its extra beat behind it, while the head is still counted because the
write cannot see the read of the same edge: 6 + 2 = 8 beats. With the sink
ready, the FIFO therefore never stops stage 7 and the lag never exceeds 6
beats. With the sink stalled, stage 7 and then the pipeline stop when the
FIFO is full.

``FRAMES_OUT`` and ``MTU_EXCEEDED`` count at the port handshake of a beat with
TLAST, the latter when that beat carries the MTU flag, so each frame is
counted once, however its beats were written. A core reset empties the FIFO and
stage 7, so the lag is lost with the frames in flight.

Admission
---------

The input stage admits a first beat only while it will leave within 14
cycles, that is, while at most 5 beats will stand ahead of it in the output
FIFO when it is written. The count of those beats is taken in the cycle
before the first beat can be accepted, since ``s_axis_tready`` comes from a
register, so the bound needs the sink to be ready from that cycle on. Later
beats of a frame are always accepted while the pipeline has room, and inside
a frame ``s_axis_tready`` stays high through a gap of the source.

Each slot of the pipeline makes 0, 1 or 2 output beats. An empty slot, a
beat of a dropped frame and the last beat of a shrinking frame that loses a
beat make none, the last beat of a growing frame that spills (a *debt*)
makes two, and every other beat makes one. A slot that makes none lets the
FIFO shrink by one beat only if a beat is then stored behind the head, so the
count follows the FIFO from the output towards the input. It starts from the
beats in the FIFO less the head and goes through stage 7, which holds 0, 1 or
2 beats, then stages 6 to 1, the input stage's two buffers and a beat
accepted in the same cycle. At each slot it adds the slot's beats less one
and stops at zero. The skid buffer is a slot only while it holds a beat,
because a beat behind an empty skid buffer moves up to the head without a
gap. A cycle with no beat accepted counts as an empty slot only while the
skid buffer is empty, since a beat in the skid buffer moves up behind the
head as an accepted beat would. Drops and growth are known in stage 3 and the beat that a
shrinking frame loses in stage 4, so from there on the count is exact. Ahead
of that a beat counts as one, and a last beat as a debt where it may owe an
extra beat, so the count is an upper bound. A last beat of at most
``64 - 4*PUSH_DEPTH`` bytes is no debt, and in stage 2 the debt is narrowed by
the growth bound of the level-1 entry (its pushes less its pops, plus two
when it points to a level-2 entry). A first beat is admitted while the count
is at most 5.

While a table access waits, the input stage holds an admitted first beat for
one cycle to make the access slot. The slot stands ahead of that beat, so it
takes one beat of lag off the count where there is one, and the beat leaves
within ``max(10, 9 + c)`` cycles, at most 14. The limit therefore stays at 5.

The count overstates the FIFO only where a beat in stages 3 to 0 counted as a
debt makes no extra beat (by up to one for each such beat), a beat counted
there belongs to a frame that is dropped (up to two for a last beat), or a
beat in stage 3 is the one that a shrinking frame loses. An admission hold
issued on such a count reaches the output as an empty slot that may find no
lag. It precedes the first beat that it holds, which is accepted after it, so
it is never an idle cycle in which a frame waits under the rate rule.

The FIFO count is registered at the east end of the die and the count reaches
the ``s_axis_tready`` register at the west end, through the stage registers of
the datapath. It is built as the largest of the suffix sums of the slots'
beats less one, each sum taken from the FIFO or from a slot to the input end,
so its depth grows with the logarithm of the number of slots, and its path is
timed on the placed design (see Budgets).

Memories
--------

==============================  ========================  =========  ===================  ===============
Table                           Macros                    Entries    Index                Wrapper
==============================  ========================  =========  ===================  ===============
Level-1 service entries         2 x ``fakeram_256x64``    512 x 64   TUSER 8:0            ``hrw_mem_l1``
Level-2 transport entries       2 x ``fakeram_256x64``    512 x 64   level-1 pointer      ``hrw_mem_l2``
Next-hop MTU and mode           2 x ``fakeram7_256x32``   512 x 32   TUSER 17:9           ``hrw_mem_nh``
TC remark map                   1 x ``fakeram7_64x28``    64 x 28    QoS profile          ``hrw_mem_maps``
Pipe-mode map                   1 x ``fakeram7_64x28``    64 x 28    QoS profile          ``hrw_mem_maps``
==============================  ========================  =========  ===================  ===============

Index bit 8 selects the macro of a pair. Every macro is single-ported and its
clock passes through its own clock gate, enabled only in cycles with an access,
so ``rd_out`` holds the last read until the next access. A macro is read only
on an edge at which the reading stage loads (stage 1 for level 1, next hop and
the maps, stage 2 for level 2), and its read data is taken at the next edge at
which the stage after it loads, however many stalls lie between. The reading
stage cannot load again before then. The kit has no
simulation model for ``fakeram7_64x28``, so ``models/fakeram7_64x28.v`` gives
one with the kit's pin names and behaviour.

Clocks and resets
-----------------

=============  ===========  ===========  =======  =============================================
Clock          1.1 GHz      1.2 GHz      Scan     Sinks
=============  ===========  ===========  =======  =============================================
``core_clk``   909 ps       833 ps       10 ns    datapath, walker, registers, counters, macros
``axil_clk``   1,818 ps     1,666 ps     10 ns    AXI4-Lite protocol logic only
=============  ===========  ===========  =======  =============================================

The block is built once and sold in two speed grades, as binned parts of one
die are (see Speed grades).

``axil_clk`` is ``core_clk`` divided by two outside the block with rising edges
aligned, so the two are timed together and no path between them has a
synchronizer or an exception. Both resets are synchronous and active low, and
each is registered in its own domain before it fans out. Only control state is
reset. The register port also registers ``core_rst_n`` on ``axil_clk``,
straight from the port. Reset lengths and the effect of each reset alone are
given in the interface specification.

Registers and counters sit behind clock gates that open only on their own
write or count events. The gates of the counters are also enabled by the
registered reset, so a counter that has stopped takes its reset value at the
second edge of the reset. The registers of the table interface hold data and
have no reset, so their gates open only on writes and read accesses.
``CONTROL`` is the exception. Its one flop sits on the ungated ``core_clk``
with the write as a load enable, as the spare flop that held it in release
2.4 did, and the registered core reset clears it.

In scan mode both clocks run at 100 MHz and ``scan_en`` is 1. There are 16
chains: chains 0 to 14 hold the ``core_clk`` flops, balanced in length, and
chain 15 the ``axil_clk`` flops, so no chain crosses domains.

The chains are stitched after global placement. The flops under one clock gate
(or, for the ungated flops, under one clock) form a group, and the groups of a
clock are laid end to end, west to east by their mean position, and cut into
chains of equal length. A chain therefore changes gate only where it passes
from one group to the next, at most once for each border between groups, and
the ``axil_clk`` chain never does. The flops of a scan link between two gated
branches share less of the clock tree, so with the derates such a link often
needs hold cells, where a link inside a group seldom does. Within a
group the flops are visited along a path that halves the group's box again and
again, so that each link is short. Every chain starts and ends at flops among
its northernmost fifth, near the scan ports.

The chains hold the 12,407 flops of the design: 12,300 ``core_clk`` flops in
chains 0 to 14, 820 each, and 107 ``axil_clk`` flops in chain 15. The
``CONTROL`` flop is stitched by the flow like every other register. From
release 2.3 the layout
also holds 32 spare scan flops (see Spare cells), which are placed after the
chains are stitched and stay on no chain. The scan chain description lists
them as unstitched spares, with D, SI and SE tied low, so they capture 0 at
every edge in both modes.

Clock gates and hold
--------------------

The beat moves from stage to stage as a plain register copy, so the hold check
of each copy depends only on how much of the clock path the launching and the
capturing flop share. The 5% early and late derates apply to the unshared
part, and the 8 ps hold uncertainty comes on top. A flop's clock to output at
FF is about 15 ps, so two branches that split more than about 40 ps above the
flops need delay cells on every bit.

=============================  ==========================================  ====================
Register group                 Gates                                       Enable
=============================  ==========================================  ====================
input stage                    control, head, skid                         wake, head, skid load
delay line, stages 1 to 5      one per stage                               stage enable
shift network, stage 6         stage, frame, main, residue, select, extra  stage 6 load and kin
output FIFO                    one per entry, one for the head             write, read
registers and counters         one per event group                         write, count
macros                         one per macro, inside its wrapper           access
=============================  ==========================================  ====================

Before the tree is built, the gates on the stage-to-stage copies (head, skid,
stages 1 to 5, stage 6, frame and main) are put behind one buffer of their own
at their centroid (``CLOCK_STAGE_GATES``). From release 3.2 the stage clocks
stand in a planned order below that buffer (Stage clock order, below), and
the buffer, the tree below it, the gates and their subtrees are held after the
tree is built, so that no repair clones or resizes them (release 3.0's setup
repair had cloned the buffer three times, design review item R53).

One gate per 64-bit lane group, eight for each of these register groups, was
built and routed as well, so that the same lanes of consecutive stages would
share the tree down to the gate inputs. With a buffer for each lane's gates it
left 112 to 159 hold cells on copies between gates, against 208 with the
shared stage buffer alone, but the 64 gates and their subtrees drew 1.9 mW
more at full load (31.24 against 29.37 mW of standard cells at 909 ps), where
all the removed hold cells had drawn 0.37 mW. The lane-group gates were
therefore taken out again (runs 024 and 025).

The tree is built for the clock-pin slew limit of 60 ps met at SS, with a
tenth kept for routing (54 ps). On the release 2.1 tree a BUFx8 leaf net gave
10.6 + 0.62 N + 0.25 L ps at SS for N sinks and L um of wire, with at most
9 ps more on any net, so leaves of 36 sinks in 50 um clusters meet the target.
After the tree every gate that the placer placed is given the smallest drive
(ICGx1 to ICGx8DC) whose clock pins see at most 54 ps at SS, and is held at
that size, so that the repair no longer upsizes gates for setup. The macro gates stand fixed in the gaps beside their macros' pins and
keep ICGx2.

Each macro's gate hung on a leaf net of the register tree, so the macros saw
the clock 90 to 100 ps after the registers at SS. That arrival was never
chosen, and the 50 ps hold of the macro inputs then needed 448 cells. The gate
is now moved up its own branch to the net whose arrival comes nearest to a
planned offset from the register mean. The offset is the present one less the
worst setup slack into the wrapper's macros at 833 ps on the release 2.1
layout, less 30 ps, and no macro is clocked before the registers:

==============  =============  =================  ====================
Wrapper         Setup in (ps)  Setup out (ps)     Planned offset (ps)
==============  =============  =================  ====================
``u_mem_l1``    103.9          64.7               25
``u_mem_l2``    64.7           78.7               60
``u_mem_maps``  143.4          169.8              0
``u_mem_nh``    115.5          201.2              15
==============  =============  =================  ====================

An earlier macro clock adds the same amount to the setup slack out of the
macro, and the L1 to L2 address path gains the difference of the two offsets.

The repair after the tree aims at 5 ps of hold and the one after global
routing at 0 ps, and both leave every end point that already meets its margin
as it is; both aim at 20 ps of setup at 833 ps, since the stage clock order
takes a step and the groups' own skew from the paths between stage groups.
The hold ECO then runs on the routed layout, in the functional mode and then
in scan shift, with both corners loaded so that no delay cell takes setup
slack at SS. It times the layout as the sign-off does: on the sign-off's
extraction of it (OpenROAD's extractor on the layout's DEF, with the first
model of the kit's rules and the platform's cut resistances), and with the
port budgets counted from the register nearest the mean at FF for hold and at
SS for setup, macros and clock gates left out (``flow/eco_timing.tcl``). The
ECO's margin is 5.8 ps in both modes: the hold target of +4.50 ps at FF and
the 1.3 ps by which the flow's delay calculation may still read a long path
into a macro data input slower than the sign-off. It keeps 20 ps of setup at
SS (``ECO_SETUP_MARGIN``), since on release 3.0 a delay cell on the buffer of
``s_axis_tvalid`` had taken the input's path to its clock gate enable down to
+5.1 ps at 833 ps, and it first sizes setup to 40 ps at SS
(``ECO_SETUP_TARGET``) by cell sizes, threshold swaps and pin swaps, which move
no wire but those of the sized cells' pins. After its hold repair it repairs
slew, and then any hold miss that the slew repair left, to 0 ps.

Up to release 3.1 the ECO timed the layout on the router's own extraction and
took one reference register for both corners, among the macros too; it
therefore repaired the inputs against data 12 ps earlier than the constraints
give and the macro clock pins against 6 ps more hold uncertainty. Both margins
are gone: on release 3.0's layout the router's extraction read a path into a
macro data input 11.3 ps slower than the sign-off, and the sign-off's own SPEF
in the flow's session read it within 0.03 ps. ``make correlation`` sets the
flow's slack beside the sign-off's for the port paths at both corners and the
macro data inputs at FF on the final layout, and fails where the flow reads a
class more optimistically than 1 ps (1.5 ps on the macro data inputs)
(``runs/038_hold_eco_correlation.rst``).

After the repair the flow recovers power at SS alone, downsizing cells or
moving them to LVT where setup slack remains above the repair's own allowance
for the wires to come. It may use the kit's weakest sizes (xp33 to xp67),
which the platform bars elsewhere and which are the only smaller sizes of most
gates. With both corners loaded the recovery made no move.

Stage clock order
-----------------

From release 3.2 each copy group's registers see the clock a step earlier
than the group ahead of them, so that a plain copy between consecutive stages
holds without delay cells. The groups are those of ``CLOCK_STAGE_GROUPS``:
the head with the skid that feeds it, stages 1 to 5, and stage 6 with its
frame and main gates. A plain copy (clock-to-QN, one inverter) holds about
16 ps at FF between registers of equal nominal arrival; the builder's skew
inside a group pairs early launching leaves with late capturing ones, and the
copies carried no end under the 5 ps margin once the means stood 3 ps or
more apart at FF. The step is therefore 3 ps at FF, asked of the tree builder
as 6 ps at SS from the measured ratio of 1.73 of the realized steps, with the
head asked 5 ps more (4 ps in the derivative), the least whole figure with
which no group stands later than its plan on the base's placement. The
head's extra also widens the span from the input registers in the head to the
output registers in stage 6, which must stay within the port-register window
of 41.65 ps at 1.2 GHz, so the derivative, whose groups stand earlier than
their plan, takes less. The registers outside the groups are asked at the
head's level less its extra (3 ps lower still in the derivative, where at
that level one input register stood past the port-register skew limit). The builder builds the latencies as skew below the
stage buffer (``-latency_as_skew``), with a skew limit of 60 ps that counts
the order's span of 40 ps. The tree stage reports each group's arrival against
its plan and each copy's worst hold slack at FF before any delay cell, and
stops where a group stands later than its plan (``flow/stage_order.tcl``).

=================  ==========================  ==========================
Group              Plan at SS, from the head   Release 3.3 base, SS / FF
                                               mean arrival (ps)
=================  ==========================  ==========================
head               0                           278.9 / 160.4
stage 1            -6                          269.7 / 156.0
stage 2            -12                         263.5 / 153.0
stage 3            -18                         258.2 / 150.1
stage 4            -24                         251.3 / 144.7
stage 5            -30                         248.3 / 144.9
stage 6            -36                         240.8 / 140.1
all registers                                  269.9 / 155.4
=================  ==========================  ==========================

With the order in place the register mean stands at 269.9 ps at SS and
155.4 ps at FF on the base's tree before repair, and the head 9.0 ps after
it at SS and 5.0 ps at FF (release 3.0: +1.9 and -1.4 ps); the port budgets still count
from the mean, so the input ports take the head's lateness in hold (the
release 3.0 layout carried 12 ps more than that on its inputs, the margin that
the ECO no longer adds), and stage 6 and the output registers stand before and
at the mean. The order has costs: each path with logic from one group to the
next loses its step and the groups' own skew in setup (stage 2 into the
parser's ``checksum_3`` is the worst, hence the repairs' 20 ps and the ECO's
40 ps of setup), and the output FIFO, reached from stage 6 through its write
mux with about 17 ps of hold slack at FF, stands after a spread of about 20 ps,
so its write paths carry delay cells. The scan chains run through their gate
groups from the latest planned clock to the earliest where the chain's first
and last groups reach its northern fifth, and keep the geographic order
elsewhere (``runs/037_stage_clock_order.rst``).

Floorplan
---------

The die is a 3:2 rectangle, long side west to east along the data flow, sized
for 46% utilization of the synthesized cells and macros. The outline is fixed
at RTL freeze from the netlist of that commit. At the release 2.0 freeze, with
5,557 um2 of cells (scan flops included) and 3,687 um2 of macros, that gave a
core of 173.988 x 115.290 um (427 rows) inside a die of 176.175 x 117.450 um
(20,692 um2), 46.08% at the floorplan. Release 1.x had 168.885 x 112.590 um
(19,015 um2), which the release 2.0 netlist would fill to 50.2%. The flow
takes the die from ``FLOORPLAN_DIE`` and derives it only when that is empty. The eight macros stand
in one row against the north core edge from about 15 um east of the west edge,
west to east in lookup order: the two maps stacked, the L1 pair, the L2 pair and
the next-hop pair. Their pins face channels of about 6 um, each shared by a
mirrored pair. The datapath fills the band below the macro row, stage groups
west to east, with ``tdata`` bits north to south in byte order on both edges.
TUSER, TVALID, TREADY and TLAST sit at the north end of the west edge and in
the same order on the east edge. The register port, clocks, resets and scan
ports are on the north edge.

Spare cells
-----------

From release 2.3 the layout carries spare cells, so that a small change of the
function can be made in the metal layers alone, on base layers that are
already on wafers. They serve no function until an ECO connects them, so the
flow places them and the RTL does not hold them. They stand in clusters of 16
cells of the ``_ASAP7_75t_L`` flavour.

==============  =====  ===================================================
Cell            Count  Inputs tied to
==============  =====  ===================================================
``INVx2``       2      ``TIELOx1``
``BUFx4``       2      ``TIELOx1``
``NAND2xp5``    2      ``TIEHIx1``
``NOR2xp33``    2      ``TIELOx1``
``AOI22xp5``    1      ``TIEHIx1``
``OAI22xp5``    1      ``TIELOx1``
``XNOR2xp5``    1      ``TIELOx1``
``AND2x2``      1      ``TIEHIx1``
``OR2x2``       1      ``TIELOx1``
``SDFHx1``      1      ``TIELOx1`` on D, SI and SE, clock on ``core_clk``
``TIELOx1``     1      none, drives the cluster's low inputs
``TIEHIx1``     1      none, drives the cluster's high inputs
==============  =====  ===================================================

Every spare input is on one of its own cluster's two tie nets, which split
the 29 inputs about two to one, and every spare output is left open. A
cluster is four lines of cells in rows four apart, with 0.432 um between
cells for pin access, about 3.5 um tall and 3 um wide. The flop is the scan
flop that the scan swap uses. Its clock pin is put on the ``core_clk`` port
net before the clock tree is built, so the tree balances it like any other
sink of the ungated tree and an ECO flop needs no change to the tree. It is
not stitched into a chain, and the scan chain description lists it as an
unstitched spare. The spares are placed ``FIXED``. The combinational spares,
the tie cells and the tie nets are ``dont_touch``, so that no repair removes,
resizes or buffers them. The flops are not, because the tree builder stops on
a ``dont_touch`` sink.

The clusters stand on a lattice of 25 um pitch and are placed right after the
first global placement, once the units have their places, into free sites at
their points. Detailed placement then legalizes the other cells around them.
Between two columns a cell lies up to 12.5 um off a column, so every cell must
lie within √(20² − 12.5²) = 15.6 um of a lattice row north or south of it to
be within 20 um of a cluster. The rows below the macro row span 71 um, from
the core's south edge to the macro row's lowest cell row, so three lattice
rows cover them when the first lies 5.4 to 15.6 um above the south edge. The
origin puts it 10.5 um above, which leaves the south edge and the band under
the macro row both 10.5 um from a lattice row. Seven columns 150 um apart fill the 174 um core width with 12
um to spare at each side, so one column lies 12 um from the east edge. The
origin is therefore 12 um east and 10.5 um north of the core's south-west
corner.

A lattice point whose cluster would not fit on free rows (the macro row, its
halos, the maps' corner) moves to the nearest place where it fits within half
a pitch, since a cluster there still serves the cells around the point, and
is skipped beyond that. On the release 2.3 layout 24 points fit where they
fall, four move by 3.0 to 11.0 um (west of the upper map, west of the L1 pair
and twice east of the next-hop pair), and seven inside the macro row are
skipped. The channels between macros hold no rows, so no channel needs a
cluster. One more cluster stands at the nearest free place to the centre of
each of the register port (``u_axil`` and ``u_regs``), the walker, the label
builder and the output stage as global placement leaves them. That gives 32
clusters and 512 spare cells, 1.27% of the 40,352 placed cells besides fill
and taps. An earlier estimate of about 37 clusters had counted a cluster for
each macro channel. Every placed cell, fill and taps included, lies
within 17.7 um of a cluster centre.

The spares add 47.6 um2 of cells. The floorplan's utilization of the
synthesized cells and macros stays 46.08%, and 46.32% with the spares.

A spare report lists the clusters with their centres and the free cells of
each by type, and every spare cell with its place, orientation and state.
The base digest records the base of a released layout: a SHA-256 over the
master, place and orientation of every component, fill, taps and macros
included, and one over every shape on M5 to M7 and every via with a cut on V4
to V6, each reduced to its geometry so that net names and DEF order do not
count. A metal revision must start from a database with the same digest.

Power grid
----------

The grid has M1 and M2 follow-pin rails, vertical M5 straps, horizontal M6
straps and, under each column of the bump lattice, a group of twelve vertical
M7 straps, VDD and VSS alternating. The block draws the bumps' 16 um pads on M7
as bars of their own net, and the chip's pads must coincide with them. Around
each pad the other net's M7 straps stop 0.5 um short, and no signal runs on M7
over a pad.

The macro row and the northern row of pads keep their places against the
north edge on every outline. The bump lattice is therefore placed from the
die's north edge, with a VDD pad centre 2.41 um above it, which puts a
VDD pad centre 22.5 um east and 19.86 um north of the block's origin on the
release 2.0 outline (15 um north on release 1.x), and the M6 straps are
counted from the core's north edge.

The upper map lies under a VDD pad, where the VSS straps on M7 stop short, so
its upper VSS strap on M6 had no V6 cut to M7 and its VSS current ran through
the macro to the straps below the pad and on to the VSS pad 41 um south. At
the 1.2 GHz grade's power that gave 2.85% on VSS at the map against 1.65% on
VDD on the release 2.0 layout. The grid script therefore carries an M6 strap that lies under a pad of
the other net along M6, west and east, to the nearest pads of its own net in
the same pad row, where the pad's bars join it by V6 arrays. The map's VSS
strap now reaches the VSS pads about 11 um west and 10 um east of it, and on the
same netlist and flow the VSS drop falls from 2.85% to 1.93% (20.0 to
13.5 mV), with VDD at 1.64% in both. Those figures averaged the whole workload
run. At full load, which the sign-off judges from release 2.2 on, the release
2.2 layout gives VDD 2.25% and VSS 2.72% at 909 ps and VDD 2.46% and VSS 2.96%
at 833 ps, the worst point still under the upper map, so the grid has little
margin left at the faster grade.

The maps' VSS straps on M7 end at the VDD pad over the upper map. Their VSS
current therefore reaches the VSS pads either 41 um south on the six VSS
straps of that bump column, or along M6 under the VDD pad to the VSS pads of
the same row, 12 um west and east. With one M6 strap on the northern path, two
thirds of the maps' 5.9 mA at 833 ps went south, which cost 17 to 19 mV of the
upper map's 20.8 mV on the release 2.2 layout. From release 2.3 each map's
grid carries two more VSS straps on M6, 1.854 and 5.098 um above the macro's
lower edge, between its pairs. Over the upper map the three VSS straps under
the VDD pad are carried along M6 to the VSS pads on both sides and take
3.4 mA. The higher one stands 0.325 um above the core VSS strap at
y = 114.837 um, because partly overlapping straps of one net get overlapping
V6 arrays under the pad bars. pdngen stops the core M6 straps at the maps'
grid, 2.3 um short of the VDD pad, so a strap that ends short of a pad of its
own net, with no pad of the other net between, is carried on to that pad's
centre. This joins the core VDD strap at y = 114.453 um through the VDD pad
and feeds the north-west corner's cells, which had drawn their VDD through a
single V6 array. The bump lattice and the pads are unchanged. On the release
2.2 netlist and flow the worst drop at full load falls to 2.04% on VDD and
2.09% on VSS at 833 ps, and to 1.87% and 1.92% at 909 ps (run 028).

Budgets
-------

At the slow corner a flop-to-flop stage has 909 ps less 27 ps of uncertainty,
about 70 ps of clock to output, 25 ps of setup and 5% derate on data and on the
unshared clock path, which leaves about 720 ps of logic and wire. A macro read
takes 218 ps from clock to output (240 ps with the 10% derate on a
typical-only view) and needs 50 ps of setup. Packet-in inputs have 909 - 455 -
27 = 427 ps to their first flop, about 390 ps of logic and wire, and packet-out
outputs must leave a flop within about 490 ps of its clock. The L2 address path
from the L1 read data has about 420 ps of the 882 ps (read, bank select, wire
and setup).

The admission count has the same 720 ps from the FIFO count register and the
stage registers to the ``s_axis_tready`` register, across about 170 um of the
die (roughly 100 ps of wire with repeaters). Eleven terms of -1 to +1 give
sums of five bits, so a parallel suffix sum and the largest of twelve values
take about eight levels of logic.

These figures rest on typical-only macro models and are estimates until a
routed run replaces them. The doubled derate applies to the macros' delay
arcs alone. Their setup and hold checks are taken from the typical view as
they stand, so every slack at a macro pin, at either corner, is an estimate.
The sign-off's worst slack at SS and FF is therefore given for the register
and port paths and, apart, for the paths into macro pins and from macro
outputs (``make macro-slack``).

Speed grades
------------

One layout, netlist and set of views serves two speed grades. It is closed at
the 1.2 GHz grade and signed off twice, against the specification's limits at
909 ps (``signoff/mannar_hrw.toml``) and against the grade's limits at 833 ps
(``signoff/mannar_hrw_1200.toml``, with ``design_1200.json``, whose workload
runs at 833 ps). ``axil_clk`` is still ``core_clk`` divided by two outside the
block, so the register port runs at 1,666 ps in the faster grade. The grade's
limits differ only in the periods and in the macro power of the drop analysis,
the specification's figures scaled by 1.2/1.1 (3.3, 2.2 and 1.1 mW). Latency,
rate, uncertainty, derates, corners, scan shift, drop, SLVT share, idle power,
stack, outline, pins and scan chains are the same in both grades. The port
budgets keep their values in ps, because they are set by the wires to the
traffic manager, the MAC and the register master.

=========================================  ==========  ==========
Logic and wire behind (slow corner)          909 ps      833 ps
=========================================  ==========  ==========
a flop-to-flop stage                        about 720   about 650
the admission count, to ``s_axis_tready``   about 720   about 650
packet in, to the first flop                about 390   about 310
packet out, from the clock pin              about 490   about 420
register port, to the first flop            about 820   about 680
a macro read, to the next flop              about 490   about 420
the L2 address from the L1 read data        about 420   about 340
=========================================  ==========  ==========

Each figure is the period less the 27 ps setup uncertainty, the port budget
where there is one and about 25 ps of setup at a capturing flop, divided by
the 1.05 derate. A packet-out path ends at the port, so it has no setup term.
A stage also loses about 70 ps of clock to output and about 27 ps of derate on
the unshared clock path. The L2 address path launches and captures on macro
clocks, and loses the 76 ps of the shorter period in full. The macros' clock pins sit
behind the wrappers' clock gates and see the clock about 100 ps after the
registers, and the derated read takes 240 ps, so a read leaves less than a
register launch does.

Synthesis keeps the release 2.0 constraints at 909 ps, so the netlist is that
of release 2.0 (32,509 cells, 46.08% at the floorplan), and the flow from the
floorplan on is closed at 833 ps. Synthesis at 833 ps gave the same size
(9,149 um2 against 9,147 um2 of cells and macros) but placed worse, at -34.9 ps
on the next-hop address from the table access register against +56.9 ps, so
it was not taken. Sizing for 833 ps is left to placement and repair, which
raises the routed utilization and not the starting one.

The worst path of each class at SS under the grade's constraints, in ps:

==========================  ==================  ==========  ===========  =========
Class                       Release 2.0 layout  Placed      Clock tree   Routed
==========================  ==================  ==========  ===========  =========
register to register        -47.1 (a)           +57.8 (b)   +26.7 (c)    +31.7 (a)
packet in                   +54.7 (b)           +90.9 (b)   +79.7 (b)    +93.2 (b)
admission count (b)         -25.1               +57.8       +38.9        +37.6
packet out and m_axis       +62.0 (d)           +139.1 (e)  +94.1 (e)    +99.1 (d)
from a macro (f)            -0.2                +85.5 (g)   +31.5        +64.7
into a macro (f)            -0.2                +146.1 (h)  +19.3 (h)    +64.7
register port               +133.7 (i)          +261.3 (i)  +149.5 (i)   +144.2 (i)
==========================  ==================  ==========  ===========  =========

End points: (a) the IPv4 checksum register of stage 3, (b) the ``s_axis_tready``
register, (c) a 32-bit event counter, (d) the head register's clock gate enable
from ``m_axis_tready``, (e) the head valid flag from ``m_axis_tready``, (f) the
L2 address and enable from the L1 read data, (g) a debt flag of the delay line
from the L1 read data, (h) an L1 address, (i) the ``core_rst_n`` register of
the register port, from the port. The first column is the routed release 2.0
layout, closed at 909 ps, timed at 833 ps on its own extracted wires. The
other columns are the layout of this release: placed (ideal clocks, placement
estimates), after the clock tree (propagated clocks, placement estimates) and
routed (extracted wires). All come from ``flow/report_classes.tcl``.

The three classes that the release 2.0 layout misses at 833 ps have no cause
in their logic depth or their wires. Its repair stopped where each path met
909 ps, and a repair aimed at 833 ps sizes the same netlist to meet it with
31.7 ps to spare. No RTL change was needed, so the release 2.0 RTL, its
pipeline depth and its nominal latency of 9 cycles stand.

The drop analysis at the grade's power found the VSS drop at 2.85% against
1.65% on VDD, at the upper map (see Power grid), and the grid was mended
before the timing work.

Derivative with 128-word table macros
-------------------------------------

A derivative product is built for a memory list without ``fakeram_256x64``
(``make PRODUCT=m128``, configurations ``mannar_hrw_m128`` and
``mannar_hrw_1200_m128``). Its level-1 and level-2 tables each hold four
``fakeram7_128x64`` (128 x 64, 16.72 x 21.6 um, pins on the west edge on M4),
so it holds twelve macros. Function, ports, register map, pipeline, latency
and rate are the base's, and the locked testbench runs on it unchanged. It is
pin-compatible with the base: same outline, pin names, layers, positions and
order, bump lattice and pads, which ``make check-abstract`` holds its
abstract to.

==============================  ===========================  =========  ==========================
Table                           Macros                       Entries    Wrapper file
==============================  ===========================  =========  ==========================
Level-1 service entries         4 x ``fakeram7_128x64``      512 x 64   ``rtl/m128/hrw_mem_l1.sv``
Level-2 transport entries       4 x ``fakeram7_128x64``      512 x 64   ``rtl/m128/hrw_mem_l2.sv``
==============================  ===========================  =========  ==========================

The derivative's wrappers keep the base's module names and ports, and its
design descriptions list them in place of the base's. Index bits 8:7 select
the macro and bits 6:0 the word. Each macro has its own clock gate, enabled
only for an access to it, and the read data pass a four-way select whose
2-bit select register is loaded at the access edge and held until the next
access, since a gated macro holds ``rd_out`` across stalls. The kit ships
``fakeram7_128x64`` as an empty black box, so ``models/fakeram7_128x64.v``
models it with the kit's pin names: read before write, the word stored as
written, and ``rd_out`` unknown after a clocked cycle without an access.

The macro row stays along the north edge in lookup order. Each table's four
macros stand as two stacked pairs, mirror images whose pins face one channel,
1.08 um apart in a stack, so that a pair reaches 44.3 um below the core edge
against the base's 42.0 um. About 336 nets leave such a channel (the write
data, address and write enable that the four macros share, 256 read data
bits, four chip enables and four clocks) against 205 from a base pair, which
asks for 6 x 336 / 205 = 9.8 um. The channel is 7.9 um, the widest that keeps
the row west of the base's north pins (from 141.798 um), since at 9.8 um the
global route overflowed where those pins' nets crossed the next-hop macro.
The stacks take a halo of half the channel, so the channels keep no rows, and
the spare lattice then keeps the base's 28 lattice and 4 unit clusters. The
placer's target density is 0.56, since the deeper row and wider channels take
about 400 um2 of rows, and the pads' M7 blockage reaches 0.072 um beyond each
pad (``flow/config_m128.mk``). Starting utilization is 46.60%.

The grid is the base's but over the table macros. In release 3.1, at the
1.2 GHz grade's power (2.2 mW for each ``fakeram7_128x64``), the static drop
was 2.28% on VDD and 2.30% on VSS, at the level-1 and level-2 stacks, and with
every ``fakeram7_128x64`` at 3 mW it reached 3.05% on VDD on the floorplan
kept (``runs/035_derivative_floorplan.rst``). From release 3.2 the table
macros' M5 straps stand every 1.35 um, twice the density of the other macros',
which doubles the V4 cuts onto their M4 supply pins and the V5 cuts up to the
core M6 straps; the M7 straps, pads, feed points and abstract stay the base's.
At 3 mW a macro the drop then read 2.72% on VDD and 2.65% on VSS at 1.2 GHz.
M6 straps of the macros' own were tried first: a macro grid's M6 takes the
core grid's M6 straps off the macros, and the drop rose to 9.2%
(``runs/039_derivative_grid.rst``). The four-way select adds one level to
the level-1 read data to level-2 address path and to the level-2 read data
into the label builder. No stage is added, and the macro gates stand at the
channel mouths below their pins, with the base's macro clock offsets.
