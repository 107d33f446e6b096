Mannar-HRW verification
=======================

The design is verified at the top level by one self-checking testbench,
``tb/mannar_hrw_tb.sv``, written from the specification and the interface
specification. Expected frames, TUSER values and counters come from the
reference model ``model/hrw_model.py`` through the case generator
``tests/gen_cases.py``, which writes ``tests/cases/``, where the testbench
reads them and which the design descriptions name. The testbench loads the
tables through the register port, drives frames with random stalls on both
streams where a run asks for them, compares every output beat byte for byte
within TKEEP, reads the counters, and checks the AXI4-Stream rules at the
output. It judges the rate rule of the interface specification in every
segment whose sink is always ready, and the latency bound in every run,
wherever the sink was ready from the cycle before a frame's first beat was
accepted. A watchdog ends a
run that hangs. The model holds its own copy of the rate rule, which judges
the trace that the testbench prints with ``+trace`` (Rate rule and latency
bound, below).

Runs
----

====================================  ==========================================================
Run                                   What it shows
====================================  ==========================================================
``test=workload``                     every rewrite kind and bursts of one-beat frames that grow,
                                      source always valid and sink always ready; prints the
                                      throughput and latency figures
``test=idle``                         a long idle stretch with the tables loaded, then frames
``test=backpressure``                 stalls at every offset after back-to-back lookups, idle then
                                      burst, partner entries in the other macro of each pair
``test=table`` (two seeds)            table writes, reads and counter reads under saturated
                                      traffic with stalls, a growing burst with a table write, and
                                      bursts that fill the admission count with a level-1 read
                                      before a shrinking frame
``test=growth``                       every shift from -12 to +16 bytes, every last-beat size,
                                      a 60-frame burst at the latency bound, drops inside bursts,
                                      back-to-back growing and non-growing one-beat frames under
                                      the rate check, and short bursts that make the input wait
                                      behind a dropped growing frame, behind last beats that are
                                      debts only until stage 2, behind full frames that do not
                                      grow, and behind an extra beat that fills the cycle a
                                      shrinking frame frees, each slot closed before it reaches
                                      the output and the groups with a drop held to its beats,
                                      then seven-frame bursts of last beats that are debts only
                                      until stage 2
``test=pairs``                        alternating frames that shrink and grow past a beat
                                      boundary, each pair exactly the sum of its beats
``test=shrink``                       frames that shrink within their beat count alternating
                                      with swapped frames at full rate, and after idle a
                                      shrinking frame of 2 to 7 beats, five one-beat frames that
                                      grow and one more frame, each within 14 cycles, and bursts
                                      that fill the admission count followed by a dropped frame
                                      and a shrinking frame, which must not start late
``test=drops``                        every drop cause and its counter, the drop order, MTU at
                                      and over the limit, pass-through, 176 rate cases of dropped
                                      frames that are debts at the input among growing and full
                                      frames (design review W3), and 65,537 passes of a
                                      pass-through frame and one frame of each drop cause before
                                      the final counter read, which must set bit 16 of all eleven
                                      counters
``test=registers``                    the register map, byte strobes, SLVERR, table read-back,
                                      writes and reads presented back to back while the one
                                      before is outstanding, each answered in order with its own
                                      response, every register's reset value, and the values of the table
                                      registers written before it, after traffic that leaves
                                      every counter at a count and a reset of the minimum length
                                      (core, both, register port alone); the table registers are
                                      not judged after power-up, where they have no value
``test=reset``                        each reset alone in mid-traffic and mid-access at both
                                      phases of ``axil_clk``, an access in the first cycle after,
                                      read and write ordering across a register-port reset, core
                                      resets in mid-frame on packet in, packet out and both, with
                                      the neighbours' ports reset and the first frame after checked,
                                      and five core resets while the output FIFO holds lag, each
                                      followed by growing traffic under the rate rule and the
                                      latency bound
``test=reset_min``                    resets of the minimum length, alone and together, in every
                                      cycle of a table write
``test=latency``                      120 segments of a 1,000 to 3,000-byte frame and ten short
                                      frames pushing one label under one output stall of 30 to
                                      120 cycles from 10 to 40 cycles after the first beat, then
                                      16 segments of mostly one-beat growing frames under stall
                                      windows of 1 to 100 cycles, source gaps and table accesses
``test=held_access``                  204 pairs of table accesses under a stopped output, the
                                      first left in the lookup stages by the stall and an access
                                      of another table after it: every ordered pair of tables with
                                      reads and writes, a next-hop read then a level-2 read at 28
                                      stall offsets, and a level-2 read behind each other table at
                                      12 stall depths; every read loads exactly its entry, written
                                      entries are read back and used by 30 frames afterwards
``test=reset_table``                  a write and a read of each table with the command presented
                                      during a core reset and held until taken, or 0 to 30 cycles
                                      after each of the five reset variants, and a read access
                                      ahead of each reset followed by data reads and a write-back;
                                      the table registers keep their values and entry 0 its own
====================================  ==========================================================

Runs that send frames back to back, with the source always valid and the sink
always ready, mark groups of frames for the rate check. Within a group the
output may idle for as many cycles as the frames dropped in the group had
input beats, and no more, as the interface specification allows. A frame that
shrinks past a beat boundary starts a new group, because the cycle that it
frees can only be filled by a growing frame ahead of it, which the pairs run
checks exactly. A failure names the frame (and in the drops run the case),
the idle cycles seen and the dropped beats allowed.

The first 39 rate cases of the drops run each send a growing frame, the
dropped frames, four full 64-byte frames that do not grow, then a growing, a
full and a growing frame. The dropped frames end in a last beat of more than
48 bytes, so each is a debt at the input, and they use the walks that stages 2
and 3 reckon to grow the most. Every drop cause, with pops and swaps on an
empty stack taken apart, is sent with two and with four drops in a row, with
one drop, with two drops a full frame apart, and with two drops of two beats.
More pushes than ``PUSH_DEPTH`` cannot occur at ``PUSH_DEPTH`` 4, where two
entries push at most four labels, and a truncated frame ends by byte 45, so it
is never a debt at the input and has no two-beat case.

The sweep cases vary the number of growing frames ahead of the drops, which
sets how far the admission count has climbed when the drops arrive. Each sends
0 to 6 growing frames, one to three one-beat drops, 0, 2 or 4 full frames, then
a growing, a full and a growing frame. TTL drops are swept over every number of
growing frames (63 cases), and an invalid level-2 entry and a pop past the
stack over 0, 2, 4 and 6 (36 cases each), which keeps the run within the 2,048
frames that the testbench holds. Where no growing frame leads, the rate check
starts at the first full frame.

The last two cases are mixed sequences, sent back to back. Each frame is drawn
by its length, its drop cause and the growth that stages 3 and 2 reckon for
its walk, since the admission count follows that growth. The first sequence
sends five growing frames, a full frame through a two-level walk, a two-beat
frame dropped for an invalid level-2 entry, two growing frames, a full frame, a
frame dropped for its payload, a full frame, a frame dropped for its TTL and a
growing frame. The second sends two growing frames, two full frames through
walks that stage 2 reckons to grow by three labels, two frames dropped for their
TTL after walks that push four labels, and a growing frame.

Three segments of the growth run keep an empty slot until stage 5. Each sends
a growing frame, a two-beat frame that shrinks past a beat boundary, a growing
frame, a 40-byte frame, two full 64-byte frames through level-2 walks that do
not grow, a growing frame, a full frame and a growing frame. The first extra
beat leaves in the cycle that the shrinking frame frees, but it is counted at
admission, so the last growing frame waits a cycle. The hold for the second
growing frame falls while the slot is kept in stage 1 behind the full frame
that stage 2 still counts as a debt. The hold for the third falls with the
slot in stage 5 and that full frame, which owes nothing, in stage 6. The
stages behind must close the slot there, or the output idles for a cycle
before the last frame.

The growth run ends with six segments of seven frames, the first three led by
a one-beat growing frame. The other frames have 53 to 64 bytes and pass through
two-level walks that do not grow, although their level-1 entry may grow by
three labels. Each of them is a debt at the input and in stages 1 and 2. When
the seventh frame arrives, the count stays below its limit only because
stages 3 and 4 know that those walks do not grow. A copy of the RTL whose
stage-3 match for a growth of three labels is stuck at 1 (``needs_extra`` in
``rtl/hrw_delay_line.sv``) keeps those debts, so the seventh frame waits and
the output idles for one cycle in every segment. That mutant had survived the
mutation check, since after commit b36ac69 a stage-3 debt acts only on the
admission count.

One more run, ``test=mix``, stands outside the sign-off list, which holds
twelve runs. It sends back-to-back mixes of one-beat frames that grow and
frames that do not, prints the throughput figure, and fails when the output
idles while frames wait. ``make check-mix`` runs it on the RTL, and on a copy
whose stages 1 to 5 advance as one, where it must fail. The growth run ends
with the same mixed segment under the rate check.

Results
-------

Coverage and mutants of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures come from the sign-off function checks (lock, design, bench,
coverage and mutants) run together with four cores, first on the release 2.0
RTL and testbench of commit 504e066, then on commit e918022, which adds the
tests below and leaves the RTL as it was. The record of both runs is the run
record "Coverage and mutants of release 2.0".

==========================  ===================  ===================  ==========
Figure                      Commit 504e066       Commit e918022       Bar
==========================  ===================  ===================  ==========
lines                       100% (823 of 823)    100% (823 of 823)    90%
branches                    99.4% (323 of 325)   100% (325 of 325)    90%
mutants, whole draw         29 of 30             29 of 30             85%
mutants, control draw       20 of 20             20 of 20             70%
wall time of the checks     6 min 40 s           6 min 28 s
==========================  ===================  ===================  ==========

Every line and branch of the logic that release 2.0 changed is reached: the
output FIFO and its pointers, the extra beat and the stage 6 wait of the
shift network, the admission count of the input stage, and the marks of
dropped and lost beats in the delay line and the label builder. The two
branches that release 1.0 left, the ``else`` arms of two byte strobes in
``rtl/hrw_regs.sv``, are reached since commit e918022 by the byte-strobe
writes of ``TABLE_INDEX`` and ``TABLE_DATA_HI`` in the registers run.

Of the drawn mutants in the changed logic, every one that alters an output is
caught. The others were proved equivalent by the mutation check and
replaced, for these reasons:

* ``valid_1`` and ``valid_3`` stuck at 1 where they mask ``stage_debt`` in
  ``hrw_delay_line``. The admission sum takes an empty slot as -1 ahead of
  its debt, and the slot of an invalid stage is always empty, so the mask
  never changes the sum.
* ``~beat_drop`` stuck at 1 in ``debt_exact`` of ``hrw_label_builder``. The
  debt goes only to stage 5, where ``drop_5`` is loaded in the same cycle from
  ``drop_ahead``, which equals ``beat_drop`` while stage 4 holds a beat. The
  stage 5 slot of a dropped beat then counts as empty whatever its debt.
* One bit of the copy index in ``select[G]`` of ``hrw_shift`` inverted (two
  lanes in the first draw, two in the second). The eight copies of the
  selects are loaded together with the same value, so every copy reads alike.
* ``skid_valid`` stuck at 0 in ``control_enable`` of ``hrw_input`` (second
  draw). The skid buffer is loaded only while the head register holds a beat
  and drains into it, so ``head_valid`` is high whenever ``skid_valid`` is.

The one survivor of the whole draw is outside the changed logic: ``request_q``
stuck at 0 in ``channel_free`` of ``hrw_axil``, which lets the register port
issue a request while one is outstanding and the core side is not busy. That
state is never seen at an ``axil_clk`` edge, because ``hrw_regs`` takes a
request and raises ``reg_busy`` at the ``core_clk`` edge between two
``axil_clk`` edges. The only exception is a core reset that starts at that
middle edge, which clears ``reg_busy`` one edge before the register port
sees the reset. The request issued then is never taken, since the core side
is in reset, and at the next ``axil_clk`` edge the core reset clears the
pending requests and answers both outstanding accesses with SLVERR, as it
does without the mutant. The proof of the mutation check clocks both domains
alike and finds no such bound, so the mutant stays a survivor there.

A second draw (``--seed 2``), run as a review and not part of the sign-off
configuration, caught 47 of its mutants, proved three equivalent and left
three survivors, all in the register port and the registers. Each got a test
in commit aaa1202:

=================================================  ===============================================
Survivor                                           Test
=================================================  ===============================================
``read_accept`` stuck at 1 as the load of          the master changes the address, data and
``read_address_q``                                 strobes right after each handshake, as
                                                   AXI4-Lite allows
``write_strobe_q[1]`` stuck at 1 for byte 1 of     byte-strobe writes of ``TABLE_DATA_HI`` in the
``TABLE_DATA_HI``                                  registers run, as ``TABLE_DATA_LO`` had
``reset`` stuck at 0 in the clock-gate enable of   one frame of every drop cause in the registers
the ``DROP_PAYLOAD`` counter                       run, and every counter must hold a count before
                                                   each reset after traffic
=================================================  ===============================================

With these tests, on commit e918022, the second draw catches 30 of 30 in the
whole draw and 20 of 20 in the control draw, the three former survivors in
the registers run.

Sign-off of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~

In the whole sign-off run of release 2.0 (``runs/018_release_2_0.rst``)
every run of the list passed on the RTL and on the synthesized and routed
netlists, the workload run with a throughput of 100% and a latency of 14
cycles. Coverage was 100% of lines and branches, and the mutation check
caught 29 of 30 drawn mutants and 20 of 20 control mutants, the survivor
being the register-port mutant described above. ``make check-mix`` gave 100%
on the RTL and 72.8% on its broken copy, which stores no lag and closes no
empty slot (with the stage loads alone broken, release 2.0 still runs at
100%, because the lag and not the stage loads carries the rate).

Sign-off of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 keeps the release 2.0 RTL and testbench. The sign-off command
runs the testbench at the period that each configuration states, so in the
release run (``runs/022_release_2_1.rst``) every run of the list passed at
909 ps in ``mannar_hrw`` and at 833 ps in ``mannar_hrw_1200``, on the RTL and
on the synthesized and routed netlists. Both gave a throughput of 100% and a
latency of 14 cycles in the workload run, 100% of lines and branches, and 29
of 30 drawn mutants and 20 of 20 control mutants caught, the survivor being
the register-port mutant described above. ``make check-mix`` gave 100% on the
RTL and 72.8% on its broken copy.

Sign-off of release 2.2
~~~~~~~~~~~~~~~~~~~~~~~

Release 2.2 keeps the release 2.1 RTL and the locked testbench, on a new
layout (``runs/026_release_2_2.rst``). Every run passed at 909 ps and at
833 ps on the RTL and on the synthesized and routed netlists, with 100%
throughput and 14 cycles of latency in the workload run, 100% of lines and
branches, and 29 of 30 drawn mutants and 20 of 20 control mutants caught, the
survivor being the register-port mutant described above. The lane-group gates
that were built and taken out during the release passed the same runs, with
the same coverage and mutant figures, and the placed netlist proved equal to
its RTL. ``make check-mix`` gave 100% on the RTL and 72.8% on its broken copy.
The idle check gave 2.9% at both grades, on the sign-off's full-load window,
which now both configurations state.

Sign-off of release 2.3
~~~~~~~~~~~~~~~~~~~~~~~

Release 2.3 keeps the release 2.2 RTL and the locked testbench, on a new
layout with 512 spare cells (``runs/029_release_2_3.rst``). Every run passed
at 909 ps and at 833 ps on the RTL and on the synthesized and routed
netlists, with 100% throughput and 14 cycles of latency in the workload run,
100% of lines and branches, and 29 of 30 drawn mutants and 20 of 20 control
mutants caught, the survivor being the register-port mutant described above.
The spare cells are not in the RTL. The sign-off's equivalence and RTL
checks, the placed netlist's equivalence with the RTL, the gate-level runs,
the scan shift simulation of the 12,406 stitched flops and the four-state
reset simulation all passed with them in the netlist, and none needed a
change for them. The idle check gave 3.3% at both grades.

Sign-off of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0 runs the locked testbench, the control set included, on the RTL
with ``CONTROL`` and on the synthesized and routed netlists at 909 ps and
833 ps, in its release run (``runs/034_release_3_0.rst``). Every run passes,
the workload at 100% throughput and 14 cycles of latency, with 100% of lines
(830) and branches (330) covered and 29 of 30 and 20 of 20 mutants caught,
the survivor being the register-port one of earlier releases. The scan shift
simulation of the 12,407 stitched flops, the four-state reset simulation with
``CONTROL`` among its 18 registers, and the idle check (3.0% at both grades)
passed.

The derivative
~~~~~~~~~~~~~~

The derivative (``design_m128.json``, ``design_1200_m128.json``) runs the same
locked testbench on its own wrappers and ``models/fakeram7_128x64.v``, with
the same runs. Before its layout the function checks of its 909 ps
configuration passed: every run at 100% throughput and 14 cycles of latency,
100% of lines and branches, and 29 of 30 and 20 of 20 mutants caught. The
survivor is the register-port one of the base. One mutant new to the
derivative was set aside by the sign-off's own rule: the chip enable of
level-2 macro 3 stuck at 1, which cannot matter, since that macro's clock
only runs when it is enabled. The reset check passed on its RTL with 18
registers.

Reads held across stalls, which the four-way select must keep, were counted
in a scratch copy of the testbench with cover properties, not in the locked
one. Every run reads all four macros of both tables but ``w4``, which never
reads level-2 macro 3. Held reads come from the ``table`` runs (both seeds),
``growth``, ``reset`` and ``registers``, and level-2 macro 3 is read held in
the ``table`` run alone (3 times). A copy of a wrapper whose select register
loads on every cycle fails the ``table`` runs of both tables, and
``growth`` and ``reset`` too for level 1, while ``gaps,access`` and
``backpressure`` pass, since they hold no read across a stall.

Sign-off of release 3.3
~~~~~~~~~~~~~~~~~~~~~~~

Release 3.3 runs the testbench with its latency, held-access and reset-table
sets on the mended RTL and on the synthesized and routed netlists at 909 ps
and 833 ps (``runs/042_release_3_3.rst``). Every run passes, the workload at
100% throughput and 14 cycles of latency, with 100% of lines (820) and
branches (324). The base's draw catches 29 of 30 mutants and 20 of 20 control
mutants, the survivor being the register-port one above. The derivative's
draw catches 28 of 30 and 20 of 20 and leaves a second survivor:
``pops_3[0]`` of ``hrw_walker`` stuck at 1. ``pops_3`` reaches only the
limit test ``pops_3 > 3`` of ``hrw_label_builder``, and with its values of 0
to 6 that test equals bit 2, so bit 0 never changes the result. The mutant is
equivalent and no test can catch it; the sign-off's check did not prove it
so.

Register-port readies
~~~~~~~~~~~~~~~~~~~~~

The register port monitor checks the readies against the interface
specification's Register port section in every run: at each ``axil_clk``
edge, ``s_axil_awready`` or ``s_axil_wready`` high needs both write valids
high and no write outstanding, and ``s_axil_arready`` high needs
``s_axil_arvalid`` high and no read outstanding. An access is outstanding
from its handshake to that of its response, and none is after an edge that
samples ``axil_rst_n`` low. The registers run also has a master that presents
its next access right after each handshake, before the response of the one
before, and takes the responses at one edge in four: three writes of the table
registers, then five reads of them, ``ID`` and ``CONFIG``, each read
answered OKAY with its own register's value, in order.

Both came after the mutant ``read_ready_q <= port_open | s_axil_arvalid &
~read_outstanding_q & ~read_accept`` of ``hrw_axil`` (an OR for the first
AND) passed every run, since the testbench's master never presented a read
while one was outstanding and never looked at ``s_axil_arready`` while
``s_axil_arvalid`` was low. In the simulator, on a copy of the RTL with that
line, the ``registers,control`` run fails with the readies check alone and,
with that check taken out of a copy of the testbench, with the back-to-back
reads alone: the second read is accepted while the first is outstanding, and
the first is answered with ``ID``, the second read's register, in place of
``TABLE_INDEX``. The same mutant of the write ready fails the readies check;
the testbench before this check already failed it, since AW is then taken
without W. Every run of the sign-off's list passes on the RTL with the new
checks in the simulator.

The sign-off's design, bench, coverage and mutant checks on commit be04cc0
(``make ci-function``, four cores, each product) pass in both products: every
bench run on the RTL, 100% of lines (820; the derivative 818) and branches
(324; 320), 29 of 30 drawn and 20 of 20 control mutants caught in the base,
the survivor being the register-port one above, and 29 of 30 and 20 of 20 in
the derivative, whose draw proved ``pops_3[0]`` stuck at 1 equivalent this
time (release 3.3's record runs left it a survivor). The bench took 555 s and
the mutants 644 s in the base.

Lag across a core reset
~~~~~~~~~~~~~~~~~~~~~~~

The reset run ends with five segments in which a core reset meets stored lag
(design review item R35). Each sends 16 lead-in frames and a burst of one-beat
60-byte frames that push two labels, and drives the reset as soon as the last
frame of the burst is accepted. The frames behind the reset are sent with the
sink always ready and build lag again from an empty pipeline, so a FIFO count
or admission count that the reset left behind would hold the input and idle
the output while frames wait. The rate rule and the latency bound count again
from the first beat accepted after the reset, and the first frame out must be
whole. A segment fails when fewer than four extra beats are owed, or fewer than
two frames stand at the output, as the reset is driven (the owed beats are not
required after output stalls, since the holds that stalls cause pay them).

=======  ===============================  ===========  ===========  ===========  ==========
Segment  Reset                            Sink before  Beats owed   Frames at    Idle while
                                                       at reset     the output   waiting
=======  ===============================  ===========  ===========  ===========  ==========
1        ``core_rst_n``, 16 edges         ready        6            8            0
2        both resets, 16 edges            ready        6            8            0
3        ``core_rst_n``, 16 edges, then   ready        6            8            0
         ``axil_rst_n`` 5 edges later
4        ``core_rst_n``, 25 edges         ready        6            8            0
5        ``core_rst_n``, 16 edges         stalls       2            8            0
=======  ===============================  ===========  ===========  ===========  ==========

The figures are from the reset run of the sign-off function checks on commit
9f81093, with the RTL of release 2.0. No segment missed the rate rule before
or after its reset, and the largest latency of the 180 frames judged in the
run was 14 cycles. Coverage stayed at 100% of lines and branches, and the
mutation check caught 29 of 30 drawn mutants and 20 of 20 control mutants,
as on commit e918022. The checks took 7 min 50 s with four cores, against
7 min 16 s for commit 6ca496d, the one before these segments, on the same
machine.

Earlier releases
~~~~~~~~~~~~~~~~

The release 2.0 testbench, with the strict rate rule and the cases of
release 2.0, fails five of the twelve runs on the release 1.0 RTL (commit
c8e3052) and on the release 1.1 RTL (commit 0702213). The figures are from
the sign-off bench check of each (run record "The strict rate rule on
releases 1.0 and 1.1", testbench of commit 981ae76):

=====================  ===================  ===================
Run                    Release 1.0 RTL      Release 1.1 RTL
=====================  ===================  ===================
``w4``                 28                   28
``gaps,access``        94                   18
``pairs,shrink``       45                   45
``growth``             5                    5
``drops``              15                   15
=====================  ===================  ===================

Each figure is the number of idle output cycles without a credit. No frame of
a judged segment exceeds the latency bound on either RTL. The other seven
runs pass on both. Of the cases of release 2.0, the mixed draws miss 13
cycles in 11 of 48 draws on both RTLs and the long source gaps 32 cycles on
the release 1.0 RTL alone. The push bursts, the dropped frame ahead of a
12-beat shrinking frame, the MTU pair and the table writes among 64-byte
swaps pass on both.

In the whole sign-off run of release 1.1 (``runs/013_release_1_1_eco.rst``,
commit 7cd2df8), eight of the twelve runs of the 1.1 list passed on the
patched RTL and on both netlists, the workload run with a throughput of 100%
and a latency of 14 cycles. Four runs miss the exact rate rule, as they do on
the release 1.0 RTL with more misses:

=====================  ===================  ===================
Run                    Release 1.0 RTL      Release 1.1 RTL
=====================  ===================  ===================
``w4``                 15                   14
``gaps,access``        30                   4
``pairs,shrink``       14                   14
``growth``             1                    1
=====================  ===================  ===================

Each figure is the number of idle output cycles without a credit. They stand
open in the sign-off of release 1.1, with their causes in the design review
(W4, R22 and R23). Coverage and the mutant draw of the patched RTL are not
counted while a run fails, so they were open too. At that commit the
mixed-growth rate of the patched RTL with the 1.1 testbench was 100%.

In the whole sign-off run of release 1.0 (``runs/011_release_1_0.rst``),
every run of the list passed on the RTL and, from three random starts and
from all ones, on the synthesized and the routed netlists. The workload run
gave a throughput of 100% and a latency of 14 cycles. Coverage was 100% of
lines and 99.4% of branches (the two branches left are ``else`` arms in
``rtl/hrw_regs.sv``), and the mutation check caught 30 of 30 drawn mutants
and 20 of 20 control mutants. Two mutants escaped on the way there and got
cases of their own in the growth run. ``stage6_debt`` stuck at 1 escaped on
the RTL of commit df6321f, where the dropped frame of the older segment no
longer makes the input wait, and is caught by the segments that keep an empty
slot until stage 5. The control mutant that holds the 12-byte match of the
stage-3 extra-beat decode escaped on the RTL of commit b36ac69, where the
stage-3 debt reaches only the admission count, and is caught by the closing
bursts of frames that owe no extra beat past stage 2.

The drops run passes all of its 176 rate cases on the RTL of commit b36ac69,
which clears the debt of a dropped frame in stage 3 for the admission count
and in stage 4 for the stage loads (design review W3). The table gives the
failing cases of each group on the RTL before and after, and for a single case
the idle output cycles against the dropped beats allowed.

======================================  =====  ==================  ==============  ==============
Rate cases                              Cases  RTL before df6321f  RTL of df6321f  RTL of b36ac69
======================================  =====  ==================  ==============  ==============
first layouts, every drop cause         39     5 fail              all pass        all pass
``DROP_TTL`` sweep                      63     9 fail              all pass        all pass
``DROP_L2_INVALID`` sweep               36     6 fail              all pass        all pass
``DROP_UNDERFLOW`` sweep (pop)          36     2 fail              all pass        all pass
mixed sequence 1                        1      4 of 4              5 of 4          4 of 4
mixed sequence 2                        1      3 of 2              3 of 2          2 of 2
======================================  =====  ==================  ==============  ==============

Before commit df6321f the first layouts failed with two and four drops in a row
of ``DROP_L2_INVALID`` and ``DROP_TTL``, and with two drops of a pop past the
stack, at 3 idle cycles for 2 dropped beats and 5 for 4. The sweep cases that
failed then include those with no growing frame ahead, which idled 1 cycle with
no dropped beat allowed.

The drops run ends with 65,537 passes of eight frames between its last two
counter reads, so the final read of each of the eleven counters lies between
65,537 and 524,707 and must equal the events since the read before it. The
run takes 536,583 cycles, about 4 s on the RTL, and the twelve runs take about
7 s together. A copy of the RTL with bit 16 of ``DROP_PAYLOAD`` held at 0
fails the run on that counter.

Release 1.1 testbench
---------------------

Release 1.1 changed a copy of the release 1.0 testbench and cases by a patch,
kept at its commit (7cd2df8). Since release 2.0 that patch is applied in
``tb/`` and ``tests/``, and the cases of the release 1.0 runs come out of the
patched generator unchanged.

Rate rule and latency bound
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rate rule of the interface specification is applied cycle by cycle in
every segment whose sink is always ready, with or without gaps in the source
and table accesses. The input side of the rule is kept from the end of every
core reset on, whether a segment is judged or not, because a credit made
before a segment can serve an idle cycle inside it.

At each ``core_clk`` edge the testbench classes the input cycle as a free
slot or not: a cycle with ``s_axis_tvalid`` low, a beat held by the block,
each accepted beat of a frame that the model drops, and the accepted first
beat of a frame that the model gives one output beat fewer than input beats.
The last beat of a frame with one output beat more adds one to the count of
owed extra beats. A free slot first pays an owed extra beat, and only a free
slot that pays nothing becomes a credit, stamped with its edge. A hold by the
block becomes a credit only while a ``TABLE_COMMAND`` access with a table
code of 0 to 4 is outstanding (from the edge that accepts the write to the
edge of its write response or of a register-port reset), and only for the
first such hold of the access that pays nothing, also when an earlier hold of
the same access paid an extra beat. The rule lets any one of the holds of an
access that pay nothing be its credit, so this choice is stricter than the
rule, and a miss that it reports can be one that a later hold of the same
access would serve.

At the output, an edge with ``m_axis_tready`` high and ``m_axis_tvalid`` low
is an idle cycle. A frame waits in it when the oldest frame that the model
does not drop, and whose last beat has not left, was accepted 9 or more
cycles before. Each such cycle takes the oldest credit made 1 to 14 cycles
before it. Credits older than 14 cycles are discarded, and since every credit
lives equally long, taking the oldest one is an optimal matching. An idle
cycle that finds no credit is an error naming the case set, the segment (and
its rate case), the waiting frame and its age. Every judged segment prints
one line with its idle cycles while frames waited, its misses, its credits by
kind and the extra beats paid, for example::

  rate w4 segment 25 (W4 draw 1): 1 idle cycles while frames waited, 1 missed, 0 credits (0 source gaps, 0 table holds, 0 dropped beats, 0 shrinking frames), 6 extra beats paid

Every frame that the model sends and does not drop is held to the latency
bound, in every run, when the sink was ready at every edge from the one
before its first beat was accepted until its first output beat was taken. Its
first output beat must be taken at most 14 cycles after
the later of its first accepted beat and the input beat that completes the
first output beat. That beat is the last input beat where the frame leaves as
one beat, the second where the rewrite removes bytes from a longer frame,
and the first otherwise. Each run prints the frames judged, those over the
bound and the largest latency.

The model (``model/hrw_model.py``) holds the same rule. Its trace judge reads
the lines that the testbench prints with ``+trace`` (each input and output
cycle, each frame's lengths, the judged stretches and the table accesses)
and must reproduce every rate line and the latency counts. The model also
gives the earliest output cycle of every beat from the acceptance cycles of
the input beats and the frames' rewrite results. Each output beat rides on
the slot of an input beat (the next one where the frame shrinks past a beat
boundary, the last one for an extra beat) and leaves 9 cycles after it, or
one cycle after the beat before it where that is later. A beat that needs the
next input beat waits for it, one cycle behind. The idle cycles of that
schedule in which a frame waits are the ones that need credits. The model's
self-test builds 200 streams of 120 frames through a block that holds a
first beat only for the latency bound or a table access, and checks that
their earliest schedule passes the rule with every frame within 14 cycles.
It also checks four traces that must fail: an output one cycle late with no
credit, an extra beat paid by a source gap that is taken as a credit as well,
a hold inside a frame, and a first beat 15 cycles late. ``make
check-rate-trace`` runs the self-test, then five runs of the testbench with
``+trace``, and judges each trace by the model, which also replays the
earliest schedule of the same input and prints its misses as a guide to
those the input causes.

The credits in that line are those made while the segment's frames were
sent. Segments that begin after idle see the credits of the idle source
cycles for 14 cycles, so the cases of the new runs send a lead-in of 16
one-beat frames that neither grow nor are debts at the input.

The exact pair check of the pairs run (two frames take the sum of their beats
at the output, counted from the first output beat of the pair) allows one
cycle more for the pair that opens a segment where the shrinking frame comes
first. Nothing is owed then, so the cycle that the shrinking frame frees falls
between the two frames, where the Mannar-HRW specification (Units and
pipeline) puts it since release 2.0. Release 1.x started such a frame late and
put the cycle ahead of the pair, outside the count. Every other pair is held
to the exact sum, and the input-stall bound of the table run's rate segment
stays as it was.

Runs of release 1.1
~~~~~~~~~~~~~~~~~~~

One simulation can run several case sets in a row (``+test=idle,backpressure``).
Each set loads its own tables after the previous one has drained and its
counters have been read, so every case of release 1.0 runs as it did.

==============================  ==================================================================
Run                             What it adds to release 1.0
==============================  ==================================================================
``test=workload``               judged by the exact rule
``test=idle,backpressure``      the two runs of release 1.0 in one simulation
``test=table`` (two seeds)      the segments with the sink always ready judged by the exact rule
``test=growth``                 every segment judged by the exact rule, also the first one with
                                drops inside bursts
``test=pairs,shrink``           the two runs of release 1.0 in one simulation, every segment
                                judged by the exact rule
``test=drops``                  the 176 rate cases judged by the exact rule
``test=registers``              unchanged
``test=reset``                  unchanged
``test=reset_min``              unchanged
``test=w4``                     the sequence of design review item W4 (a one-beat growing frame,
                                a two-beat frame that shrinks past a beat boundary, a growing
                                frame, five full frames and a 40-byte frame) for shrinks of 4, 8
                                and 12 bytes and four patterns of one- and two-level walks, from
                                idle and behind a lead-in, then 56 draws around it with one to
                                four growing frames ahead, one or two frames of 2 to 4 beats that
                                shrink past a beat boundary, growing frames between, four to six
                                full frames, a short frame and growing frames behind
``test=gaps,access``            eight segments of 70 mixed frames (growing, shrinking past and
                                within a beat count, full, long, short, dropped, passed through)
                                with random source gaps of 8 to 160 in 256 per cycle, between
                                and inside frames, and six segments of W4 sequences with gaps.
                                Then twelve segments of mixed frames and W4 sequences (three of
                                them with source gaps) with 36 register operations during the
                                traffic: table writes of entries that no frame uses, table
                                writes of entries that frames use (labels and TTL mode change,
                                the walk stays), table reads and counter reads
==============================  ==================================================================

A frame near a table write may use either content, as the interface
specification orders it, so the access run has one expectation for each
write, as the table run does, and the generator checks that no write changes
a frame's length or drop. With the 1.1 testbench at commit 7cd2df8 the mix
passed on the patched RTL with no miss, and the copy whose stages advance as
one missed 14 cycles.

On the release 1.0 RTL the twelve runs take 3.6 s of simulation in the
sign-off bench check, and four of them fail (``runs/012_rate_rule_on_release_1_0.rst``).

Runs of release 2.0
~~~~~~~~~~~~~~~~~~~

Release 2.0 keeps the twelve runs and appends its cases to them, so the cases
of releases 1.0 and 1.1 run as they did. Each case is a segment with a rate
case of its own, preceded by idle or by a lead-in of 16 one-beat frames that
neither grow nor are debts at the input.

==================================================  ==================  ===============================================
Cases                                               Run                 What they send
==================================================  ==================  ===============================================
push bursts (4)                                     ``growth``          five one-beat 60-byte frames that push two
                                                                        labels, fifteen one-beat 48-byte swaps and
                                                                        two more growing frames, back to back, from
                                                                        idle and behind a lead-in
dropped frame ahead of a 12-beat shrinking frame    ``pairs,shrink``    with nothing owed, a one-beat frame of 20, 40
(6)                                                                     or 64 bytes with an invalid level-1 entry,
                                                                        then a 768-byte frame that pops one label,
                                                                        then a short frame
MTU pair (1)                                        ``registers``       a 60-byte frame that pushes two labels toward
                                                                        an MTU of 64, right behind it a 60-byte swap
                                                                        toward an MTU of 56; ``MTU_EXCEEDED`` must
                                                                        count both
every drop cause (1)                                ``registers``       one frame of each of the seven drop causes,
                                                                        through walks loaded for the first three
table write among 64-byte swaps (3)                 ``gaps,access``     with nothing owed, 40 64-byte swaps back to
                                                                        back and a table write of an entry that no
                                                                        frame uses during them
long source gaps (6)                                ``gaps,access``     ten frames of mostly two or more beats, with
                                                                        gaps of 200 to 263 cycles ahead of half the
                                                                        beats after a first beat; three segments
                                                                        under random output stalls, where every beat
                                                                        is compared, and three with the sink always
                                                                        ready, judged by the rule and the bound
mixed draws (48)                                    ``w4``              at least 12 frames drawn as growing frames
                                                                        followed by a frame that shrinks past or
                                                                        within a beat count, a dropped frame, a full
                                                                        frame or a short frame
==================================================  ==================  ===============================================

The W4 sequence and its 56 draws stay in the w4 run as they were, with W4
draw 1 as segment 25.

Readings of the rate rule
~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench follows the listed terms of the rule where the prose around
them reads otherwise.

* The latency bound counts from the input beat that completes the frame's
  first output beat, where the interface specification says "the input beat
  that completes it". The reading in which that beat is the frame's last
  would let a long frame with a gap wait for its end, which no bound of 14
  cycles can mean.

Control register
----------------

``CONTROL`` at 0x008 holds ``KEEP_IP_HEADER`` in bit 0, which keeps the IP
header after the last pop in uniform mode. The reference model takes the bit
as an argument of the rewrite, and its self-test checks both values
(``python3 model/hrw_model.py --self-test``). The cases of every other run are
written with the bit at 0, the workload run included at 100% of full rate and
a latency of 14 cycles.

The list holds twelve runs. The ``control`` case set runs after the registers
run in the same simulation (``+test=registers,control``).

==========================  ==================================================================
Run                         What it checks of ``CONTROL``
==========================  ==================================================================
``test=registers``          ``CONTROL`` reads 0 after power-up. Writes with the strobe
                            patterns that set, clear and keep bit 0, with the other bits set
                            and clear, and at each of the four byte addresses of the word,
                            each read back (bits 31:1 read 0). Writes of 0x004, 0x00C, 0x108
                            and 0x808 leave it alone. Reads and writes at 0x008 are answered
                            OKAY, and the unmapped addresses that the run tries include
                            0x024. Before each of the run's three resets (core, both,
                            port) ``CONTROL`` is set to 1, and the first access after the
                            reset reads it: 0 after a core reset and after both, 1 after the
                            port reset alone.
``test=registers,control``  the control set, 774 frames in twelve segments and 24 operations,
                            described below
``test=reset_min``          a write of 1 to ``CONTROL`` met by each of the five reset variants
                            at every delay up to the span of a table write. ``CONTROL`` must
                            then read 0 after a write answered SLVERR or answered before a
                            core reset, 1 after a write accepted after the reset or answered
                            before the port reset alone, and 0 or 1 after a write whose
                            response the port reset dropped. No frame follows these cases.
==========================  ==================================================================

The control set loads tables built as those of the other runs. Its first four
segments send 68 frames each: for IPv4 and IPv6 in uniform and
pipe mode, six frames whose last label is popped, three cut inside the 20
header bytes that the rewrite reads (dropped as truncated with either value
of the bit) and, for each version, two cut after them (an IPv6 header or IPv4
options cut short, which are sent), two frames dropped for their TTL, two for
their payload, and 24 frames of the mix that the gaps and access runs send. The bit is 0 in
the first segment and 1 in the second, with the source always valid and the
sink always ready. The third keeps the bit at 1 by a write of 0xFFFFFFFE with
strobes 1110 and the fourth clears it with strobes 0001, both with random
source gaps and output stalls. The next two segments send 270 and 160
frames, three in four of them one-beat frames that pop their last label in
uniform mode, with a ``CONTROL`` write every 30 and 35 frames during the
traffic (eight and four writes, the second segment with gaps and stalls).
Six short segments follow, each behind a reset of minimum length: the core
reset alone, the port reset alone, both, the core reset first and the port
reset first, with ``CONTROL`` at 1 before each, and a read of ``CONTROL`` or a
write of it in the first cycle after the reset.

Every ``CONTROL`` write and every reset starts an epoch, as a table write
does in the table and access runs, and each frame has one expectation for
each epoch. A frame whose first beat was accepted after the write response
of an epoch (or after the reset) must match that epoch or a later one, and a
frame whose first beat left before the next write was accepted must match
that epoch or an earlier one. All the header bytes lie in the first beat, so
a frame that mixes the two values (a TTL kept and a checksum rewritten) fails
against both. The segments that follow a write or a reset wait for it to
finish, so all their frames are bound to one value. The drops are taken from
the expectation with the bit at 0, and the generator stops when a frame's
drop or MTU flag differs between epochs, so a frame cut inside its header
must be dropped with the bit at 1 as well (design review R64).

Limits of the testbench
-----------------------

In the release 1.0 testbench the rate rule is judged only where the source is
always valid and no table access is made, and a frame that shrinks past a
beat boundary starts a new rate group instead of adding its freed cycle to
the group's allowance. The release 1.1 testbench lifts both limits and runs
the sequence of design review item W4. The testbench still judges the rate
rule only in segments whose sink is always ready, not around the stall
windows of the backpressure run or under random output stalls, and it does
not judge where a hold of the input falls, only its effect at the output. The
latency bound is judged in every run, with gaps in the source and around
output stalls, for every frame whose sink was ready from the cycle before its
first beat was accepted.

``test=mix`` gave 98.17% of full rate, with 12 idle output cycles while frames
waited, on the RTL of commit 293a7c9, and gives 100% since commit 9245b94,
where stages 1 to 5 close up empty slots (design review W1).

The project's own simulations run on a netlist written from the routed layout
(``make check-scan`` and ``make check-reset``). A pattern shifted through each
of the 16 chains arrives whole at its scan output, inverted where the chain
has an odd number of flops. From an unknown start, with both resets held for
16 ``core_clk`` cycles, none of the ten control outputs is unknown in the 64
cycles after release, on the RTL or on the netlist, and every register that
has a reset value reads it over the register port, ``CONTROL`` among them. The
registers of the table interface have none, and only their response is
judged. The register read-back also runs from
a random two-state start, because from an unknown start an unknown clock-gate
enable clocks a register during the reset and hides a gate that the reset
does not open. The data buses
(``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tuser``, ``s_axil_rdata``) carry
no reset and are not judged, and neither is ``scan_out``, which carries the
chains' data alone.

Checks seen to fail
-------------------

Each check that the project writes was run once on a bad input.

==================================  ==============================================================
Check                               Bad input and result
==================================  ==============================================================
register-port readies and           a copy of ``hrw_axil`` with ``port_open |`` for
back-to-back accesses               ``port_open &`` in the read ready, failed ``registers,control``
(registers run)                     on the readies check and, without it, on the back-to-back
                                    reads; the same for the write ready failed the readies check
``model/hrw_model.py --self-test``  three wrong checksum or label-layout variants, each failed;
                                    the rate rule with a source gap that pays an extra beat taken
                                    as a credit as well, which the trace of that case then passed
                                    and the self-test failed
``checks/rate_trace.py``            a w4 trace whose first rate line has another count of extra
                                    beats paid (``tests/cases/rate_trace_bad.sed``), failed, run by
                                    ``make check-rate-trace`` every time
testbench compare                   a corrupted output byte, a wrong expected counter, and the
                                    table run without its alternative expectations, each failed
testbench latency bound             the RTL of commit f665d86, whose admission allowed one beat
                                    more while the skid buffer held a beat: the latency set
                                    failed with 15 frames 15 cycles late (17 at ``PUSH_DEPTH`` 2)
testbench table accesses            the same RTL: the held-access set failed with 11 wrong reads
                                    (a level-2 read returned a frame's last entry), and the
                                    reset-table set with the command after a core reset writing
                                    0 into entry 0
``checks/floorplan_check.py``       a copy of the placed DEF broken by
                                    ``tests/cases/floorplan_bad.sed`` (unmirrored macro, missing
                                    halo, pin on M6, tracks on M8), four failures, run by
                                    ``make check-floorplan`` every time
``flow/pdn_check.tcl``              a grid with one unconnected supply shape, failed the flow
``flow/stack_trim.py``              the untrimmed kit LEF, both checks failed
equivalence                         one AND gate of the placed netlist changed to an OR gate; the
                                    proof ended undecided (exit 2), which fails ``make equiv``
``checks/scan_shift.py``            one flop's scan input tied low (``tests/cases/scan_bad.sed``),
                                    exactly that chain failed
``checks/reset_sim.py``             the reset of the write response flag removed
                                    (``tests/cases/reset_bad.sed``), ``s_axil_bresp`` unknown;
                                    the core reset setting ``CONTROL``
                                    (``tests/cases/reset_control_bad.sed``), ``CONTROL`` alone failed
``checks/slvt_share.py``            ``tests/cases/slvt_bad.v``, 66.7% SLVT, failed
``checks/utilization.py``           rows from ROW_380 on removed (``tests/cases/utilization_bad.sed``), failed
``checks/idle_power.py``            the workload run given as the idle run, 100%, failed (by hand,
                                    since the run takes six minutes)
``checks/port_arrival.py``          the placed layout without a clock tree, 788 ps of spread,
                                    failed on every call
``checks/layer_check.py``           a copy of the GDS with one M8 shape, failed on every call
``checks/handoff_check.py``         a copy of the abstract without ``scan_en``, the SS model given
                                    as the FF one, a scan description with two flops swapped, a
                                    chain one flop short and one spare flop left out of the
                                    unstitched list, and the 1.2 GHz constraints with the 909 ps
                                    period, eight failures, run by ``make check-handoff`` every
                                    time
spare rule of the floorplan check   a copy of the placed DEF without cluster ``spare_r1c3``
                                    (``tests/cases/spare_cluster_bad.sed``), failed on the lattice
                                    and on the cells left beyond 20 um; a copy with the B input of
                                    ``spare_r2c4_nand1`` floating (``tests/cases/spare_input_bad.sed``),
                                    failed on that pin alone; both run by ``make check-floorplan``
                                    every time
``checks/base_digest.py``           a copy of the final DEF with one cell moved by a site
                                    (``tests/cases/digest_bad.awk``), failed on the cells and not
                                    on the shapes, run by ``make base-digest`` every time
``checks/design_grades.py``         a copy of ``design_1200.json`` with an asynchronous core reset
                                    (``tests/cases/design_grade_bad.sed``), failed on that field
                                    alone, run by ``make ci`` every time
counter high bits (drops run)       a copy of the RTL with bit 16 of ``DROP_PAYLOAD`` held at 0,
                                    failed on that counter's count and its high bits
self-test of the model,             the bit ignored, the bit also lifting the truncation drop after
``KEEP_IP_HEADER``                  the last pop, and the IPv6 hop limit rewritten with the bit at
                                    1, each failed
control cases of the testbench      the release 2.3 RTL, which has no ``CONTROL``, failed
                                    ``registers,control`` and ``reset_min``, and so did faulty
                                    copies of a change of the project's own (the bit applied 32 cycles late, not cleared by
                                    the core reset, written without ``s_axil_wstrb[0]``, not gating
                                    the IPv6 hop limit, lifting the truncation drop), each in the
                                    cases that it concerns (``runs/030_release_2_4_testbench.rst``)
==================================  ==============================================================
