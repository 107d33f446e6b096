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
   a stack underflow.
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
plan's estimate of 11,000. The limit of 100,000 cells in the specification's
limits still bounds the design.

The RTL was frozen at commit 293a7c9, at 29,499 cells, and the outline was
fixed with it (see Floorplan). A later change to the RTL needs a reason from a
report, a review or a failing test. Two have been made: stages 1 to 5 close up
empty slots (commit 9245b94, for the failing mixed-growth run), and a frame
admitted with no hold to spare never starts late (commit 55c62c7, for a
15-cycle frame that a review of the first change found). The design then has
29,448 cells.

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
Byte-shift network  ``hrw_shift``               6, 7    head merge, realignment, residue, extra beat
Output stage        ``hrw_output``              8       four-entry output FIFO, head register drives the port
Register port       ``hrw_axil``, ``hrw_regs``          AXI4-Lite on ``axil_clk``, registers and counters
Memory wrappers     ``hrw_mem_*``                       two macros each, a clock gate on each macro
Clock gate          ``hrw_clock_gate``                  the ICG cell, test enable on ``scan_en``
==================  ==========================  ======  =======================================================

A first beat accepted at edge 0 is taken at the output nominally 9 cycles
later. Stages 6 and 7 advance on one enable, which is true when the output
FIFO has room for every beat already committed and the shift network is not
sending an extra beat. Each of stages 1 to 5 loads from the stage before it
when its own content moves on or when it is empty, so while the stages ahead
are held, the stages behind an empty slot close it up. An empty slot right
behind a last beat in stage 2, 4 or 5 that owes an extra beat is kept, because
admission counts on the extra beat leaving in it. Behind stage 3 the slot is
not kept, since the drop of a frame is decided there from its contents, too
late for the load enables. The load enables are computed from registers only
(the advance enable, the stage valid and debt bits and the drop flags of stage
4) and enable the root clock gates of stages 1 to 5, so a stall stops their
clock at the first level, and so does an empty pipeline.

The shift amount of a frame is decoded one cycle ahead and held in eight
replicated registers, one for each 64-bit lane group, so no select net spans
the bus and the residue loop (residue register, byte select, residue register)
closes in one cycle. An extra beat made only of residue leaves in the same
cycle as the next frame's first beat is absorbed when that first beat produces
no output of its own. Two frames thus take exactly the sum of their rewritten
beat counts at the output, in either order.

A frame that shrinks takes the bytes that complete each output beat from the
next beat of the frame, which stands in stage 5, so it keeps pace with the
input and a frame that shrinks within its beat count costs no cycle. When the
output was idle in the cycle before, a frame that shrinks past a beat boundary
starts one beat late instead, so that the beat it loses falls ahead of it and
a growing frame behind it follows without a gap. The input stage keeps the
keep bits of the last beat of every frame between the port and the end of
stage 6, so the shift network knows at the first beat whether the frame loses
a beat. A frame whose last beat has not been taken yet also starts late, and
is counted as a debt (see Admission). A frame that runs one beat late catches
up from stage 5 in the first cycle in which stage 6 is empty, so a gap in the
source in the middle of a frame costs no more than that gap.

Admission
---------

Every frame that grows past a beat boundary needs one extra output beat, and
that beat holds stages 1 to 7 for a cycle, so it adds a cycle to the latency
of every frame behind it in the pipeline. The input stage admits a first beat
only while the extra beats that may still be owed ahead of it keep it within
14 cycles.

A last beat that may need an extra output beat is counted as a debt. At the
input, a last beat of at most ``64 - 4*PUSH_DEPTH`` bytes is no debt. The debt
is narrowed in stage 2 by the growth bound of the level-1 entry (its pushes
less its pops, plus two when it points to a level-2 entry), made exact by
the growth in stage 3, and cleared in stage 3 when the frame is dropped. A
later beat of a frame takes the drop of its first beat. A debt in stage 2, 4
or 5 counts only while another beat follows it directly, because an extra
beat followed by an empty slot leaves in that slot. A debt in stage 3 always
counts, because the stage loads do not keep the slot behind it. Debts that have passed stage 5 are kept in
frame order until the shift network sends their extra beat. In release 1.1
the oldest of them is no longer counted while it is carried into a frame that
is known to lose a beat, since that frame's free cycle takes the extra beat
and no hold follows. A first beat is
admitted while the counted debts ahead of it number at most 5, or at most 4
while a table access waits. The count is taken in the cycle before the first
beat can be accepted (``s_axis_tready`` comes from a register), and it includes
a last beat that owes a debt and is accepted in that cycle. A table
access travels down the lookup stages as an empty slot, and the input stage
holds a first beat for one cycle to make it.

A shrinking frame that starts one beat late without being known to lose a beat
owes one hold at its end. It is counted as a debt from the cycle in which it
starts late. Its last beat has not been taken then, so no frame behind it has
been admitted yet, and the count is exact for every later frame.

Starting late also costs the frame itself one cycle, which the count does not
hold for it. A first beat that is admitted while the counted debts already
reach the limit is therefore marked, the mark travels with the beat, and a
marked frame never starts late. If it loses a beat, the free cycle follows it
instead of going ahead of it.

The rule is safe but not exact, since the growth of a frame is unknown for its
first two cycles. After a burst of frames that grow, a frame with a full last
beat that does not grow is still counted as a debt, and the first beats behind
it wait. The holds for the extra beats ahead of the empty slots that this
leaves close them up (see Units and pipeline), so they do not reach the
output. A hold that closes an empty slot delays no frame behind that slot, so
the count stays an upper bound. The same holds for a frame that is dropped
after its first beats were counted. Its debt goes in stage 3, and the empty
slots of the waits it caused are closed by the holds ahead of them. The drops
run checks that the output then idles only for the dropped beats.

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

=============  ========  =======  ===================================================
Clock          Period    Scan     Sinks
=============  ========  =======  ===================================================
``core_clk``   909 ps    10 ns    datapath, walker, registers, counters, macros
``axil_clk``   1818 ps   10 ns    AXI4-Lite protocol logic only
=============  ========  =======  ===================================================

``axil_clk`` is ``core_clk`` divided by two outside the block with rising edges
aligned, so the two are timed together and no path between them has a
synchronizer or an exception. Both resets are synchronous and active low, and
each is registered in its own domain before it fans out. Only control state is
reset. The register port also registers ``core_rst_n`` on ``axil_clk``,
straight from the port. Reset lengths and the effect of each reset alone are
given in the interface specification.

Registers and counters sit behind clock gates that open only on their own
write or count events. Each of these gates is also enabled by the registered
reset, so a register that no event has clocked since power-up, or a counter
that has stopped, takes its reset value at the second edge of the reset.

In scan mode both clocks run at 100 MHz and ``scan_en`` is 1. There are 16
chains: chains 0 to 14 hold the ``core_clk`` flops, balanced in length, and
chain 15 the ``axil_clk`` flops, so no chain crosses domains.

The chains are stitched after global placement. The flops under one clock gate
(or, for the ungated flops, under one clock) form a group, and the groups of a
clock are laid end to end, west to east by their mean position, and cut into
chains of equal length. A chain therefore changes gate only where it passes
from one group to the next, at most once for each border between groups, and
the ``axil_clk`` chain never does. The flops of a scan link between two gated
branches share only the root of the clock tree, so with the derates such a
link often needs hold cells, where a link inside a group seldom does. Within a
group the flops are visited along a path that halves the group's box again and
again, so that each link is short. Every chain starts and ends at flops among
its northernmost fifth, near the scan ports.

Floorplan
---------

The die is a 3:2 rectangle, long side west to east along the data flow, sized
for 46% utilization of the synthesized cells and macros. The outline was fixed
at RTL freeze from the netlist of that commit: with 4,779 um2 of cells and
3,687 um2 of macros, a core of 166.698 x 110.430 um (409 rows) inside a die of
168.885 x 112.590 um, 45.99% at the floorplan. The flow now takes the die from
``FLOORPLAN_DIE`` and no longer derives it. The eight macros stand
in one row against the north core edge from about 15 um east of the west edge,
west to east in lookup order: the two maps stacked, the L1 pair, the L2 pair and
the next-hop pair. Their pins face channels of about 6 um, each shared by a
mirrored pair. The datapath fills the band below the macro row, stage groups
west to east, with ``tdata`` bits north to south in byte order on both edges.
TUSER, TVALID, TREADY and TLAST sit at the north end of the west edge and in
the same order on the east edge. The register port, clocks, resets and scan
ports are on the north edge.

Power grid
----------

The grid has M1 and M2 follow-pin rails, vertical M5 straps, horizontal M6
straps and, under each column of the bump lattice, a group of twelve vertical
M7 straps, VDD and VSS alternating. The block draws the bumps' 16 um pads on M7
as bars of their own net, and the chip's pads must coincide with them. Around
each pad the other net's M7 straps stop 0.5 um short, and no signal runs on M7
over a pad.

Budgets
-------

At the slow corner a flop-to-flop stage has 909 ps less 27 ps of uncertainty,
about 70 ps of clock to output, 25 ps of setup and 5% derate on data and on the
unshared clock path, which leaves about 720 ps of logic and wire. A macro read
takes 218 ps from clock to output (240 ps with the 10% derate on a
typical-only view) and needs 50 ps of setup. Packet-in inputs have 909 - 455 -
27 = 427 ps to their first flop, about 390 ps of logic and wire, and packet-out
outputs must leave a flop within about 480 ps of its clock. The L2 address path
from the L1 read data has about 420 ps of the 882 ps (read, bank select, wire
and setup).

These figures rest on typical-only macro models and are estimates until a
routed run replaces them.
