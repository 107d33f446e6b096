RTL mends of release 3.3
========================

Three defects of the release 3.2 RTL were mended in commit bbe7a40, and the
testbench gained a test of each in commit cd08ea8. Every new test was run on
the RTL of commit f665d86 (release 3.2's) and on the mended RTL, in the base,
the derivative and at ``PUSH_DEPTH`` 2, by the simulator built from the
testbench and the RTL, and failed on the first and passed on the second in
all three.

Level-2 table read
------------------

A level-2 read access returned the entry that a frame had read last. The
walker set its stage-2 slot flag for every table access and decoded the
current ``TABLE_COMMAND`` at the level-2 capture. With the output stalled, a
finished next-hop read stood in stage 2; the following level-2 read of entry
17 entered stage 2 at the edge where the old slot moved to stage 3, and that
move raised the capture while the level-2 macro still held L2[289] from a
frame::

  held access case 10, next access: table 1 read of entry 17 loaded 800400bbbbb22222, expected 800b00ddddd44444

The held-access set failed 11 of its 204 pairs on the old RTL (first accesses
of level 1, next hop, TC map and pipe map, reads and writes). Only a level-2
access now sets the stage-2 flag, so a slot in stage 2 is always the current
level-2 access, and the capture no longer decodes the command.

Latency after an output stall
-----------------------------

In a cycle with no beat accepted, admission allowed one beat more than for an
accepted beat, because such a cycle leaves an empty slot ahead of the next
first beat. While the skid buffer holds a beat there is no such slot::

  latency segment 3 (sink return 3), frame 34: first output beat 15 cycles after its first beat was accepted at edge 5405, with the sink ready since edge 5403

The latency set failed with 15 frames 15 cycles late in the base and the
derivative and 17 at ``PUSH_DEPTH`` 2. A probe of the deciding cycle put every
one in the same state: no beat accepted, a beat in the skid buffer, 7 beats in
the output FIFO, the pipeline advancing and the sink ready. Admission now
takes the limit of an accepted beat while the skid buffer holds a beat. The
testbench's latency monitor now judges every frame of every run whose sink
was ready from the cycle before its first beat was accepted: 80,090 frames in
the base's bench, 14 cycles at most. The same probe on the mended RTL reached
every admission state, among them a stopped pipeline with a full head, an
empty skid buffer and no beat accepted (4 times), none over 14 cycles, and
62 further stress seeds of 50 segments passed.

Table registers across a core reset
-----------------------------------

``TABLE_INDEX``, ``TABLE_DATA_LO``, ``TABLE_DATA_HI`` and ``TABLE_COMMAND``
were cleared by the core reset, so a table command after it wrote zeros into
entry 0 with OKAY, and a data read after a read access returned 0::

  table 1 write across reset variant 0, command during the reset: register 010 reads 00000000, expected 0000004d
  table 1 entry 77 reads 8002005432100000, expected 800700abcde13579
  table 1 entry 0 reads 0000000000000000, expected 8004001234500000

The registers now have no reset and keep their values through both resets.
The four-state reset check (``make check-reset``) read them after power-up
and required 0. It now judges their response alone, and the broken copies
fail on the same outputs and registers as before.

Layout
------

The mended RTL was laid out by the release 3.2 flow. The tree stage stopped
on the base: stage 5 stood 0.3 ps later than its plan at SS with the head asked
4 ps ahead::

  stage5      775    245.5    243.2    250.2    245.2     +0.3    143.4    140.1
  groups later than their plan at SS: 1

With the head asked 5 ps ahead every group stands 0.6 to 3.6 ps earlier than
its plan. The derivative passed the tree stage with 6 ps, but the project's
port-arrival check failed at 1.2 GHz::

  FAIL  1.2 GHz grade, slow core_clk: 1872 port registers, mean arrival 308.7 ps, -42.1 to +13.8 ps around it, window 41.7 ps, farthest u_shift/main_user[11]$_DFF_P_/CLK

The output registers stand in stage 6 and the input registers in the head,
so the head's extra widens their span. The derivative's groups stood 3.0 to
4.7 ps earlier than their plan, and trials at 5 and 4 ps (four threads) gave:

=====================  ===========  ===========  ===========
Derivative, head ask   6 ps         5 ps         4 ps
=====================  ===========  ===========  ===========
port registers, SS     42.1 ps      41.2 ps      40.0 ps
groups over plan       0            0            0
copy ends under 5 ps   5            2            11
flow setup / hold      +19.1 / 4.0  +22.9 / 6.1  +35.4 / 3.1
=====================  ===========  ===========  ===========

4 ps is kept. The eight-thread layout gave the four-thread trial's stage
report and flow figures. Partial sign-off runs on the first base layout and
the derivative's first (head 6 ps) passed slack, clocks, electrical, IR and
power. On the derivative at 1.2 GHz the worst setup path was the admission
path into ``u_input/tready_q`` (+40.05 ps), whose last mux the mend gives a
select from the skid buffer's valid flop.

The sign-off figures of the final layouts are in the release record
(``runs/042_release_3_3.rst``).
