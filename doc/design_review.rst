Mannar-HRW design review
========================

The plan was reviewed against the requirements before design work began, by
readers who had no part in it. Each finding below was shown with a failing
case, and each row names the testbench run or flow run that covers it. Runs of
the testbench are named by their plusargs (``test=NAME``). The result of each
run is in the run records and the README.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 124-byte frame that pushes two labels (132 bytes, three output beats)
       followed at once by a 60-byte frame. The extra beat has no cycle and a
       beat is lost.
     - high
     - The shift network's hold flag stops stages 1 to 7 through their root
       gates for the cycle of the extra beat.
     - ``test=growth``
   * - R2
     - Back-to-back 60-byte frames that each push two labels. Growth known
       only in stage 5 let frame 5 take 15 cycles and frame 6 take 16.
     - high
     - L2 is addressed from the L1 read data, growth is known in stage 3, the
       nominal latency is 9 cycles, and the input admits a first beat only
       while the extra beats owed ahead of it keep it within 14 cycles.
     - ``test=workload`` (latency figure), ``test=growth`` (a 60-frame
       burst at the latency bound), ``test=table``
   * - R3
     - Two lookups on consecutive advancing edges followed by a stall. The
       wrapper register took the second frame's entry and the first frame left
       with the second's rewrite. Register-port reads in stall cycles collided
       the same way.
     - high
     - Each macro's clock is gated to its access cycles so its read data
       holds, data are taken at the next advancing edge, and a table access
       travels as an empty slot.
     - ``test=backpressure``, ``test=table``
   * - R4
     - The root gates stopped the skid buffer and the output FIFO. After idle
       a first beat was accepted at an edge the skid buffer never saw, and a
       pop from a full FIFO sent a beat twice.
     - high
     - The skid buffer has its own gate and sleeps with ``s_axis_tready`` low,
       woken by a registered ``s_axis_tvalid``. The FIFO gate opens on a write
       or a read. Only stages 1 to 7 use the advance enable.
     - ``test=backpressure`` (idle then burst, stalls at every FIFO
       occupancy), passing on the RTL and, in sign-off's gate simulation, on
       the synthesized and routed netlists
   * - R5
     - About 3,400 flops clocked at idle gave 13 to 25% of full-load
       standard-cell power against the 15% limit.
     - medium
     - Registers and counters sit behind leaf gates, the skid buffer sleeps,
       and under 5% of flops stay ungated.
     - ``test=idle`` and ``test=workload`` on the routed netlist with
       ``make check-power``: 3.0% at the typical corner on placement wires
       (run 007)
   * - R6
     - Pops of five labels, a 16-byte frame that pops, and an incoming TTL of
       0 could not be represented or were forwarded wrongly.
     - medium
     - Drop rules for the pop and push limits, truncation, TTL 0 or 1 and a
       non-IP payload, each with a counter.
     - ``test=drops``
   * - R7
     - Alternating 70-byte frames that pop two labels and 60-byte frames that
       push two took four cycles a pair where three are owed, while the
       throughput figure still read 100.
     - medium
     - An extra beat made only of residue leaves in the same cycle as the
       next frame's first beat is absorbed, when that beat produces no output.
     - ``test=pairs``
   * - R8
     - ``core_rst_n`` falling before a shared edge let the register port
       accept a write with its old readies, so the request was lost or
       ``bvalid`` never came.
     - medium
     - The register port registers ``core_rst_n`` on ``axil_clk``, drops its
       readies from it, and answers with SLVERR any access caught by the core
       reset.
     - ``test=reset``, ``test=reset_min``
   * - R9
     - VDD and VSS bump rows 25 um apart on a 130 um die gave one rail only
       two rows, and 3.5% of drop at a bad offset.
     - medium
     - Every bump row carries both rails, alternating every 25 um, and the
       block's origin on the lattice is a placement rule. The drop is signed
       off on exactly that lattice.
     - sign-off drop check with feed points on the pads of the lattice:
       1.51% on VDD and 2.64% on VSS on the routed layout (run 007)
   * - R10
     - Port registers in separately built gated branches showed 84 ps of
       skew against a window of about 45 ps.
     - medium
     - Gated subtrees are built to one common latency, port registers are
       balanced to the mean arrival, and chains start and end near the north
       edge.
     - sign-off clock check (port-register skew 8.3 ps) and
       ``make check-arrival`` (28.7 ps from the mean against 45.5 ps), run
       007
   * - N1
     - The limit of 100,000 cells was read as relaxing the planned 50,000.
     - none
     - Not adopted. The limit is a bound at twice the planned size, since
       synthesis settings alone move the count by half. The planned size is
       tracked against the first synthesis in the specification.
     - first synthesis count in the specification, section Sizing

Second review of the plan
-------------------------

A second reading of the plan against the requirements gave four more cases.
Each was run on the design as built, and the design was changed only where
the run failed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11
     - A frame that shrinks within its beat count (128 bytes, one label
       popped) has no output for its first beat under the plan, so
       alternating it with a swapped frame takes five cycles for four beats,
       and its residue beat, which the admission rule does not count, can
       push a later frame to 15 cycles.
     - high
     - As built, the shift network takes the completing bytes from the next
       beat in stage 5, so such frames keep pace with the input. After an
       idle output, a shrinking frame of three or more beats still started one
       beat late and held the next frame once, uncounted (weakness W2 below),
       and a source gap in the middle of such a frame did the same. The
       input stage now keeps each frame's last-beat keep bits, a frame starts
       late only when it is known to lose a beat or its last beat has not been
       taken (then counted as a debt at once), and a late frame catches up
       from stage 5 when stage 6 is empty.
     - ``test=shrink``
   * - R12
     - Bumps alternate VDD and VSS along both rows and columns, so every 16 um
       M7 pad of one rail lies over the M7 straps of the other. The block's
       DRC, LVS and drop pass, and the short appears only when the chip adds
       the pads.
     - high
     - The block draws every pad of the lattice that falls on it as an M7
       shape of its own net and as its supply pin, cuts the other rail's M7
       straps and their V6 cuts clear of it, keeps signals off it, and feeds
       the drop analysis on the pads.
     - sign-off drop, DRC and LVS on the routed layout, ``make
       check-floorplan`` (pad rule)
   * - R13
     - A core reset while the MAC holds an open output frame and the traffic
       manager is part way through an input frame. No TLAST follows, the MAC
       joins the next frame to the open one, and the rest of the input frame
       is taken as a new frame.
     - medium
     - The interface specification and the integration notes require
       ``core_rst_n`` to be asserted with a reset of both neighbours' stream
       ports, the MAC discarding its open frame and the traffic manager
       resuming at a first beat.
     - ``test=reset`` (core reset in mid-frame on both streams, the first
       frame after it checked whole)
   * - R14
     - Registers and counters behind leaf gates that open only on their own
       events get no clock edge during a reset, so a stopped counter keeps its
       count and configuration keeps its power-up value.
     - medium
     - Already handled in the RTL: every gate in front of a reset register is
       also enabled by the registered reset. The registers of the table
       interface have no reset (interface specification, Resets).
     - ``test=registers`` (reset of the minimum length after traffic),
       ``make check-reset`` (every register read back after reset from an
       unknown start, at its reset value where it has one, the table
       registers on their response alone)

Review of the stage-load change
-------------------------------

Closing up empty slots (W1 below) changed how the pipeline advances, so the
change was reviewed in the same way by a reader who had no part in it, with
the RTL and the testbench at hand. Both faults were shown in simulation.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R15
     - Six 64-byte frames that grow by 8 bytes, a 40-byte frame that pushes
       one label, a 16-byte frame dropped as truncated, then a 67-byte frame
       that pops its last label. The last frame is admitted with the count at
       its limit, the dropped beat leaves the output idle, the frame starts
       one beat late and takes 15 cycles. A table slot in place of the drop
       does the same. The fault predates the change.
     - high
     - A first beat admitted with no hold to spare is marked, and a marked
       frame never starts late.
     - ``test=shrink`` (both sequences)
   * - R16
     - A table access during an output stall now completes while the lookup
       stages have room, where the interface specification said it waits for
       the output to move.
     - low
     - The interface specification now says that an access waits only while
       the lookup stages are held full.
     - ``test=table`` (accesses during stalls, data checked)

Review of the dropped-frame change
----------------------------------

Clearing the debt of a dropped frame (W3 below) changed how the pipeline
advances again, so each of the three changes was read by a reader who had no
part in it, with the RTL and the testbench at hand. Each fault was shown in
simulation.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R17
     - On the stage-4 clear (commit df6321f): 14 frames back to back, among
       them a 2-beat frame with an invalid level-2 entry, a frame dropped for
       its payload and one for TTL, between frames that grow. The 2-beat drop
       no longer counted, so the next frames were admitted a cycle earlier,
       and the one hold fell while the TTL drop stood in stage 3 with its
       debt, so the slot behind it was kept: 5 idle cycles for 4 dropped
       beats. It passed before the change.
     - low
     - The stage-3 clear of commit b36ac69.
     - ``test=drops`` (mixed sequence 1)
   * - R18
     - Two growing frames, two full frames, two frames dropped for TTL whose
       walks grow, then a growing frame. The wait falls while the dropped
       frames are in the input and stage 1, and the only hold comes while one
       of them stands in stage 3: 3 idle cycles for 2 dropped beats, before
       and after the stage-4 clear.
     - low
     - The stage-3 clear of commit b36ac69.
     - ``test=drops`` (mixed sequence 2)
   * - R19
     - The specification still said that the debt is cleared by a drop in
       stage 5 and that the load enables come from the stage valid and debt
       bits only.
     - low
     - The specification (Units and pipeline, Admission) now gives the
       stage-3 and stage-4 clears and the slots that are kept.
     - None
   * - R20
     - The drops run had exactly one growing frame ahead of its drops. A
       sweep of 0 to 6 growing frames ahead of 1 to 3 TTL drops, then 0, 2 or
       4 full frames and growing, full and growing frames, failed 9 of 63
       cases on the RTL before the change.
     - low
     - The sweep, and the same for an invalid level-2 entry and a pop past
       the stack, were added to the run.
     - ``test=drops`` (sweeps)
   * - R21
     - On the RTL of commits df6321f and b36ac69 alike: a frame that shrinks
       within its beats is admitted with the count at its limit, and the
       source pauses before its last beat. The frame needs bytes of that beat
       for its first output beat, so it starts late all the same, and its
       first beat leaves 15 cycles after it was accepted.
     - low
     - None. The interface specification bounds the latency with the source
       always valid, and no design can send the first beat of such a frame
       before the beat that completes it arrives.
     - None

The second change also cleared the stage-3 debt in the stage loads. Its
reading found no fault in 25,303 random groups (with full and reduced input
rate, random output stalls and table reads) and 2,048 swept groups, the
largest latency 14 cycles. It missed setup at the next-hop macro enable and
was not kept (``runs/010_dropped_frame_debt.rst``). The same 215 random seeds
and 16 sweep parts, run again on the RTL of commit b36ac69, passed with the
largest latency 14 cycles.

The reading of the third change (commit b36ac69) ran 220 random seeds, 22,877
groups with input gaps, random output stalls, table reads, shrinking frames
and drops of one to three beats, on it and on the first change. It found no
fault that the change causes. The first change failed seven seeds that the
third passes, and every failure of the third also failed on the first at the
same frame (R21, and one table read of a previous group that ran into a group
under the rate check, a fault of the probe). A frame that is not counted while
its debt stands in stage 2 with an empty slot behind it stays within the
count: the slot is kept while the debt is in stage 2, a hold can close it only
while the debt is in stage 3, that hold comes from a debt ahead that the frame
did count and does not delay it, and the uncounted debt's own hold then costs
the one cycle. Stage-3 slots were closed by a hold 4,544 times in those
seeds. The reading asked for the timing of the new path from the stage-3
contents through the drop to the admission registers. On the layout of commit
e026a13, with the hand-off parasitics at SS, its worst path
(``u_walker/l2_pop_3[1]`` to ``u_input/tready_q``) has 48.9 ps of setup slack,
and the one to ``u_input/tight_q`` 58.6 ps.

Review of the release 1.1 patch
-------------------------------

The release 1.1 RTL patch changes admission and the input handshake, so it was
read in the same way, against the locked release 1.0 RTL, with the 1.1
testbench at hand. The patch has three parts. The shift network reports
``debt_absorbed`` while a debt is carried into a frame that is known to lose a
beat, admission then stops counting the oldest debt that has passed stage 5,
and ``s_axis_tready`` stays high through a source gap inside a frame.

The sign-off bench check on the patched sources passed 12 of 16 items, with the
misses of the four known runs (``w4`` 14, ``pairs,shrink`` 14, ``growth`` 1 and
``gaps,access`` 4). Copies of the RTL with probes, not kept, then checked the
patch directly. No debt marked absorbed was ever paid by a hold (80 such debts
in ``w4``, 59 in ``pairs,shrink``, 5 in ``growth`` and 75 in ``gaps,access``),
and the largest latency was 14 cycles. Three runs of 60 random segments each
(growing, shrinking, full, short and dropped frames at full input rate, sink
always ready) gave no latency over 14 cycles, and all of their 35 errors were
idle cycles without credit. Two runs of 60 segments of mixed frames, with
source gaps of 16 to 250 in 256 per cycle and random or windowed output stalls,
had in-frame gaps of up to 243 cycles and 939 gaps of 12 cycles or more that
ended with a beat taken into an empty input stage. Every beat was checked and
both passed.

No fault of the handshake was found. While ``s_axis_tready`` is high the input
stage's own gate is open, and the head and skid gates open on every accepted
beat, so no beat is taken at an edge that the skid buffer does not see (the
fault class of R4). A gap inside a frame keeps the input stage's control gate
open, which clocks six flops that slept in release 1.0. The idle run, whose
link idles between frames, is not affected, because the input still drops
``s_axis_tready`` after a last beat. The tail-keep record read by
``debt_absorbed`` always belongs to the frame that carries the debt, because
the record leaves when that frame's last beat leaves stage 6 and the carry ends
no later.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R22
     - A one-beat frame that grows by 4 bytes, two 2-beat frames that grow by
       12 bytes, a 2-beat frame that shrinks by 8 bytes past a beat boundary
       and a 3-beat frame that shrinks by 12 bytes past a beat boundary,
       then growing frames (``w4`` draw 1). The first two extra beats are paid
       by holds, the third is absorbed by the first shrinking frame, and the
       cycle that the second shrinking frame frees reaches the output idle. The
       rate rule has matched that free cycle with the second frame's extra
       beat, so the idle cycle has no credit. The shift network can only fill
       a free cycle with the extra beat of the frame right ahead of it. The
       ``growth`` miss (segment 0, frame 106) and the first ``access`` miss
       (segment 1, frame 86) have the same cause, with a frame that does not
       add a beat between the growing and the shrinking frame. The patch
       takes the ``w4`` misses only from 15 (release 1.0) to 14, so the
       idle cycles of the W4 draws remain.
     - low
     - None. Admission cannot remove these idle cycles. The shift network
       would have to carry an owed beat past a frame that does not shrink.
     - ``test=w4``, ``test=growth``, ``test=gaps,access`` (all failing)
   * - R23
     - A burst of growing frames that fills the admission count, a dropped
       one-beat frame, then a 12-beat frame that shrinks by 4 bytes
       (``shrink`` segment 39, frame 384). The dropped beat leaves the output
       idle, so the long frame, whose last beat has not yet arrived, starts
       late and leaves it idle a second time. One credit covers two idle
       cycles, and the second falls while the frame waits 13 cycles after it
       was accepted. The same segments miss on release 1.0, so the patch
       neither causes nor fixes it.
     - low
     - None
     - ``test=pairs,shrink`` (failing)
   * - R24
     - A source that pauses inside a frame for 200 cycles now finds
       ``s_axis_tready`` high throughout, also after the pipeline has drained
       (the probe runs had such gaps of up to 243 cycles). The interface
       specification (Packet streams) still says that the input is low
       while the block is idle and rises one or two cycles after a beat is
       presented. The specification (Admission) still counts every debt
       that has passed stage 5 until its extra beat is sent.
     - low
     - Both documents should give the 1.1 rules: the input stays ready
       between the beats of a frame unless the output stalls or the core is
       reset, and a debt carried into a frame known to lose a beat is not
       counted.
     - None
   * - R25
     - The longest source gap inside a frame in the 1.1 runs is 10 cycles in
       ``test=gaps,access`` and 4 in ``test=idle,backpressure``, so no run
       lets the pipeline drain while the input stays ready, and none combines
       long gaps with output stalls. The probe runs above reached that
       state 939 times.
     - low
     - Segments with long source gaps (200 in 256 or more) and random output
       stalls should be added to the gaps run.
     - None

Review of release 2.0
---------------------

Release 2.0 removes the cause of R22 and R23 rather than working round it in
admission. Items R26 to R30 were found in the plan for the release, before the
specification was written, by working frame sequences cycle by cycle, and the
specification takes their fixes. The changed specification (the Output FIFO
and lag, Admission and Budgets sections of the Mannar-HRW specification, and
the Rate section of the interface specification) was then read against the
requirements alone by a reader with no part in it. The reader worked the
sequences of R22, R23, R26 and R28 and a growing, a plain and a shrinking
frame in a row, and found no idle cycle without credit and no latency over 14
cycles in them. Output backpressure with lag stored and scan gave no fault.
Five faults were found (R31 to R35), and the specification was changed for
four of them before any RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R26
     - Five one-beat 60-byte frames that push two labels, fifteen one-beat
       48-byte swap frames and two more growing frames, source always valid
       and sink always ready. With the lag at 5, an admission that dropped a
       debt once its extra beat was written admitted the last frame 15 cycles
       ahead of its output.
     - high
     - Admission counts the lag itself, from the FIFO count towards the input.
     - this sequence in the growth run, with the latency bound on every frame
   * - R27
     - The lag needs more FIFO beats than the release 1.0 footprint leaves
       room for within one point of 46%.
     - medium
     - A new outline derived at 46% from the release 2.0 netlist at its
       freeze, same aspect, sides and orders.
     - the floorplan check at the freeze, and the die-area goal added after it
   * - R28
     - Nothing owed: a one-beat frame with an invalid level-1 entry, then a
       12-beat frame that pops one label and ends on a full beat. The late
       start idled the output a second time.
     - medium
     - The shift network never starts a frame late. A beat that a shrinking
       frame loses frees the cycle after its last beat.
     - this sequence in the shrink run; the pair check of the pairs run
       allows that cycle between the frames of a shrink-first pair that
       opens a segment
   * - R29
     - A 60-byte frame that pushes two labels toward an MTU of 64, right behind
       it a 60-byte swap frame toward an MTU of 56. Both events fell in one
       cycle and were counted once.
     - low
     - ``FRAMES_OUT`` and ``MTU_EXCEEDED`` count at the output handshake with
       TLAST.
     - this pair in the registers run, the counter read back
   * - R30
     - Lag empty, 64-byte swap frames back to back and a table write. A rule
       that excused only source gaps and unpaid drops found the access slot
       idle while a frame waited.
     - low
     - The strict rule keeps the list of credits (access holds and shrinking
       frames included) with only the change of W5.
     - the access run under the strict rule
   * - R31
     - One-beat 60-byte frames that push two labels at edges 0 to 2, three
       one-beat 60-byte frames whose level-1 entry points to an invalid
       level-2 entry, then a 48-byte swap frame. Empty slots in stages 2 to 0
       were not taken off the count, so one needed hold became several, and
       the extra holds reached the output idle.
     - high
     - The count runs through every stage to the input, taking off each empty
       slot where a beat of lag is stored ahead of it, with debts ahead of
       stage 3 counted as upper bounds.
     - the growth and drops runs, the rate rule and the latency bound
   * - R32
     - The rule counts a frame as waiting from the acceptance of its first
       beat, so a hold ahead of a first beat never meets a waiting frame. A
       block that held every first beat for one cycle would pass the rule.
     - high
     - Not adopted in the rule, whose list of credits and definition of
       waiting are those of the interface specification with the change of
       W5 only. Such a block halves the rate of one-beat frames.
     - the throughput figure of the workload run, and the drops run's passes
       of one frame a cycle
   * - R33
     - A table write with 5 beats of lag stored. The limit of 4 while an
       access waits held the input for six cycles.
     - medium
     - The limit stays at 5. The access slot stands ahead of the held beat,
       which leaves within ``max(10, 9 + c)`` cycles.
     - the access run, with table writes during growing traffic
   * - R34
     - The release 1.0 outline no longer fits the deeper FIFO at 46%.
     - medium
     - As R27. The count path from the east end to ``s_axis_tready`` is timed
       on the placed design of the new outline.
     - the floorplan check, the placed timing report
   * - R35
     - Three growing frames in flight, then a core reset with the source
       valid and the sink ready. Frames lost to the reset still waited and
       owed under the rule.
     - medium
     - A core reset ends the rule's accounting, and the rule starts again at
       the first beat accepted after it.
     - the reset run, whose last five segments reset the core with lag
       stored and judge the frames after each reset by the rate rule and
       the latency bound

The reader also noted that the admission path had no budget (one was added
to the specification as a suffix-sum maximum), that the extra beat holds 1 to
16 bytes and not 4 to 16, and that the read pointer depends on
``m_axis_tready`` as well as the head. Each was taken into the specification.

Review of release 2.1
---------------------

Release 2.1 adds a 1.2 GHz grade of the release 2.0 block, one layout signed
off at 909 ps and at 833 ps. Items R36 to R39 were found in the plan for the
grade, against the locked testbench, the integration notes and the sign-off
command, before any change was made. The changed specification (the Speed
grades, Power grid, Budgets, Sizing and Clocks and resets sections of the
Mannar-HRW specification), the constraints of both grades, both sign-off
configurations and the make targets that run them were then read against the
requirements by a reader with no part in them, at commit 247ccc9. Seven
faults were found (R40 to R46), and each was fixed before the release run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R36
     - A stage added between input and output, with the debt limit at 4. In
       the reset run a first beat accepted into an empty pipeline leaves one
       cycle after the rule's 9, so the output idles with a frame waiting and
       no credit.
     - high
     - No stage is added and the nominal latency stays 9 cycles. The paths
       at 833 ps close by repair at the grade, and the release 2.0 RTL is
       unchanged.
     - every run of the locked testbench, at 909 ps and at 833 ps (the
       bench check of each configuration)
   * - R37
     - The outline leaves 184 um2 for the grade's netlist within one point of
       46%. One more stage of scan flops or a synthesis driven at 833 ps
       would break the floorplan check.
     - high
     - Synthesis keeps the release 2.0 constraints, so the netlist is that of
       release 2.0. Sizing for 833 ps is left to placement and repair.
     - the floorplan check at 46.08%, the die-area goal in both
       configurations
   * - R38
     - The plan gave 351 ps behind packet in at 833 ps without setup and
       derate, and 510 ps after a macro read without the late macro clock.
     - medium
     - The budgets are derived in Speed grades: about 310 ps behind packet
       in, 420 ps behind packet out and after a macro read, 680 ps behind the
       register port and 340 ps for the L2 address.
     - the class report of the first placement at 833 ps and the grade's
       sign-off
   * - R39
     - Release 2.0 has neither the grade's limits nor the die-area goal in
       its limits file, so beside the new lock its lock check fails.
     - low
     - Earlier releases are rebuilt from their commits in a clean clone with
       no lock folder beside it, where the lock check reads not applicable.
     - the lock check of commits c8e3052, 7cd2df8 and ae234ca in such a
       clone, and the rebuild of release 2.0
   * - R40
     - The split of the functional constraints moved the ``source`` of the
       port constraints into the common file, so the hand-off's edit of the
       views SDC matched nothing and its guard stopped ``make handoff``.
     - high
     - The views SDC is made from the common file, with the guards kept.
     - ``make handoff`` and its check in the release run
   * - R41
     - ``make signoff`` and CI ran only the 1.1 GHz configuration, so a layout
       that missed 833 ps by up to 76 ps, or a port-register spread of 42 to
       45 ps, still passed.
     - high
     - ``make signoff`` runs both configurations into their own folders and
       fails unless both pass. CI runs the lock and early checks of both.
     - the release run and CI
   * - R42
     - The figures of the grade in the specification (class table, drop
       before and after, the trial synthesis at 833 ps) were backed by no
       run record.
     - medium
     - Each figure names the run that made it, in the run records of the
       grid, the first placement at 833 ps and the routing.
     - the run records
   * - R43
     - The hand-off held only the 909 ps constraints and path reports, and
       the integration notes gave only the 1.1 GHz periods.
     - medium
     - The hand-off holds the functional constraints of each grade, path
       reports are made at both, and the notes and the interface
       specification give both periods.
     - the hand-off check, which also fails a 833 ps file with the 909 ps
       period
   * - R44
     - The idle-power ratio and the port-register arrival spread were
       measured at 909 ps only, where the window is 45.5 ps against 41.7 ps
       at 833 ps.
     - medium
     - Both checks run at each grade, with the grade's constraints and
       period.
     - ``make checks`` in the release run
   * - R45
     - The budget table at 833 ps left out the admission count and the L2
       address, two of the three classes that the release 2.0 layout misses
       at 833 ps.
     - low
     - Both rows were added.
     - the class table of Speed grades
   * - R46
     - The drop on VDD read 1.65% and 1.64% in one paragraph, packet out read
       480 ps and 490 ps at 909 ps, and the rule of the budget table gave a
       setup term to packet out.
     - low
     - The drop figures name their layouts, packet out reads 490 ps, and the
       rule says that packet out has no setup term.
     - the Speed grades, Power grid and Budgets sections

Review of release 2.2
---------------------

Release 2.2 recovers the hold cells of release 2.1 and the power that they
draw, on the same function, ports, pipeline, outline and limits. Items R47 to
R52 were found in the plan for the release before any change was made, and
R52 comes from the reading of release 2.1 that led to the release. The changed
specification (the Clock gates and hold section of the Mannar-HRW
specification, the sign-off's power window, the flow scripts and the run
records) was then read against the requirements by a reader with no part in
it, at commit f63354d. Eight faults were found (R53 to R60).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R47
     - The input stage's beat registers send the 609-bit beat to stage 1 with
       no logic between. Clocking the packet-in registers early by D to save
       the 754 packet-in hold cells takes D of hold from each of those 609
       copies (already negative without D), from ``s_axis_tready`` output
       hold and from the L1 address.
     - high
     - The packet-in registers are not clocked early. Their hold cells are
       the cost of the specification's 0 ps minimum input delay, and the first
       flops stay near their pins. The head and skid gates share a buffer with
       the stage gates, so the copy from stage 0 to stage 1 shares the tree
       down to it (lane-group gates were built for it as well and taken out
       for their clock power). The total target is set at 2,400 cells.
     - ``make hold-cells`` by class and by launch on the release layout
       against run 022, and the sign-off's hold at FF in both modes
   * - R48
     - An early clock for the packet-in registers must fit the port-register
       window at every corner (41.65 ps at 833 ps, or 30 ps), while an offset
       made of cell delay at SS is about twice its size at FF, and moving
       1,220 registers also moves the mean that the other port registers are
       balanced to.
     - medium
     - The early clock is dropped (R47), so the window and the mean stay as in
       release 2.1.
     - the sign-off's clock checks and ``make check-arrival`` at both grades
   * - R49
     - Margins measured on release 2.1, whose hold-critical end points hang
       on root-gated trees, do not hold once the tree is rebuilt and the
       macro clocks move. A margin below the largest difference on the new
       end points leaves each end point with a larger difference failing at
       FF.
     - medium
     - The hold ECO runs on extracted wires in the functional mode and then
       in scan shift, with both corners loaded, and its margin (6.5 ps in both
       modes) covers the largest difference between the flow's extraction and
       the sign-off's at FF among the end points within 20 ps of failing
       (``flow/hold_margins.tcl``), checked on the release layout. The
       estimates of placement and global routing differ by up to 14.3 ps at
       macro data inputs. Those margins set to 14.5 ps gave 4,585 hold cells
       and left the ECO nothing to do, so they stay at 5 ps, and the ECO's
       margin protects the sign-off.
     - the margins record of release 2.2, and the sign-off's hold at FF in
       both modes at both grades
   * - R50
     - The requirements build the tree to meet the clock slew limit at the
       slow corner. Settings that just meet 60 ps at TT fail at SS, and a
       lane-group gate would drive 72 clock pins.
     - medium
     - The tree's settings and the gates' sizes are derived at SS with a
       target of 54 ps, which also meets TT (see Clock gates and hold).
     - the sign-off's clock-pin slew and electrical checks at both grades,
       and the tree by level in the release record
   * - R51
     - The SLVT share is counted over cells, so removing about 1,000 hold
       cells and buying back setup with SLVT raises it.
     - low
     - None needed at 3.41% against 32%. The share is reported.
     - ``make check-slvt`` on the release layout
   * - R52
     - The idle check gave 30.79 mW of standard-cell power at full load,
       about four times the cells' part of the sign-off's 27.15 mW on the same
       run and layout. If the check's dynamic power were overstated, the
       idle ratio of 2.8% would be understated, and the lane-group gates raise
       idle power further.
     - high
     - The sign-off averaged the whole workload run, four fifths of it reset
       and table loading, while the check measured the full-load window. Each
       method over the other's stretch agrees within 2.1%. Both sign-off
       configurations now state the full-load window, the idle ratio of
       release 2.1 stays 2.8% at both grades, and the power target is on the
       sign-off's full-load figure.
     - ``runs/023_power_measurement.rst``, and the idle check at both grades
       on the release layout
   * - R53
     - The setup repair clones the stage gates' buffer. In the release
       layout ``stage_clock_buffer`` has three clones on the root net, and
       stages 1 and 2, stage 3, stages 4 and 5 with the head and stage 6, and
       the main register sit under different ones, so the copies 0 to 1, 2 to
       3 and 5 to main split at the root again. 346 hold cells remain on
       copies between gates against the target of 150.
     - high
     - A held buffer was built and routed (no clone): 233 cells on copies
       between gates, but 1,137 on the packet-in ports against 905, 2,349 in
       all, and +9.8 ps of setup at 833 ps against +21.5 ps, so it was not
       taken. The target of 150 stays open (best figure 94 with lane-group
       gates, run 025).
     - ``make hold-cells`` on the release layout, the README's targets
   * - R54
     - The figures of the specification and the ECO margin came from layouts
       that the released flow does not build: the margin of 6.5 ps from a
       lane-gated layout, with 0.3 ps over the difference found there.
     - high
     - The release record gives every figure from the release run's layout,
       and ``flow/hold_margins.tcl`` was run again on it in both modes
       against the sign-off's extraction.
     - the release record
   * - R55
     - At full load the 1.2 GHz drop on VSS is 2.967% on the release 2.1
       layout (20.8 mV, 0.23 mV under the limit), and no release 2.2 layout
       had been checked.
     - medium
     - The drop is judged at full load at both grades in the release run. No
       grid change was made, so the margin stays small and is listed as open.
     - the sign-off's drop check of both configurations
   * - R56
     - The power target (28.63 mW at 909 ps, 31.23 mW at 833 ps) was missed
       at 909 ps, never measured at 833 ps, and not recorded.
     - medium
     - Both grades are measured in the release run and the miss is recorded
       with its best figures and cause in the README and the release record.
     - the release record, the README
   * - R57
     - The power recovery at SS alone also rebuilds cones of logic, which can
       make a path faster at FF, and its saving was not shown apart.
     - medium
     - The hold repair after global routing and the hold ECO run with both
       corners, and the sign-off judges hold at FF. The recovery's own
       saving is not isolated, and is listed as open.
     - the sign-off's hold at FF in both modes
   * - R58
     - The macro clock offsets keep 30 ps on the macros' data pins only. A
       macro gate moved up its branch loses the same time on its own enable
       check (``u_mem_nh/u_gate_0`` at 16.1 ps at 833 ps on placement
       estimates).
     - low
     - None in the flow. The gating checks are timed by the sign-off at both
       grades.
     - the sign-off's setup at SS in both configurations
   * - R59
     - The integration notes gave the release 2.1 insertion delays, port
       references and macro offset.
     - low
     - Restated from ``make report-insertion`` on the release layout.
     - the integration notes
   * - R60
     - Lane-group text stayed in the scripts after the lane gates were taken
       out, and the slew model gives 45.4 ps for a leaf of 36 sinks in 50 um,
       54.4 ps with the worst residue, above the 54 ps target.
     - low
     - The lane branch was removed. The target is met by the model's fit and
       missed by 0.4 ps at its worst residue, which the sign-off's clock-pin
       slew check (60 ps at TT) covers.
     - the sign-off's clock-pin slew check

Review of release 2.3
---------------------

Release 2.3 adds spare cells to the release 2.2 layout and widens its drop
margin, and prepares the metal revision of release 2.4. Items R61 to R65 were
found in the plan of both releases before any change was made. R61 and R64
concern the metal revision and stay open until release 2.4 covers them.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R61
     - The ``CONTROL`` flop sits by the register port and its bit must reach
       the label builder's header update about 100 um away. An incremental
       route of the new nets rips up and reroutes neighbours and clock
       trunks, FIXED wires and ``dont_touch`` notwithstanding, so bus wires on
       M6 move and the frozen layers check fails. Lowering the top layer on
       the routed database stops at the old guides.
     - high
     - The touched nets are routed in a scratch session from the release 2.3
       DEF with every other net held as special wiring and M4 as the top
       routing layer, and their wiring is spliced into the patched DEF.
     - the frozen check of both release 2.4 configurations in the working
       build (run 031: no change on M5 to M7 and V4 to V6, placement, base
       layers and clock tree, 45 nets rerouted) and of the release 2.4
       release run (run 032); closed
   * - R62
     - make rebuilds release 2.3 from its scripts and the metal revision's
       frozen check starts from that rebuild. A rebuild that differs from the
       release run in one cell place (another tool version, thread count or
       kit file) still reports no cell moved, while the masks go onto wafers
       of the released base.
     - high
     - Release 2.3 commits the digest of its base (cells' masters, places and
       orientations, fill included) and of its M5 to M7 and V4 to V6 shapes
       from its release run, with the script that computes it
       (``checks/base_digest.py``). The metal revision stops when its rebuilt
       base gives another digest.
     - ``make base-digest``, which fails on a copy with one cell moved by a
       site; the digest check of the release 2.4 run
   * - R63
     - A 25 um lattice from the core corner loses about 10 of 35 points to
       the macro row, leaving 464 cells against the 500 target, and a cell
       under the macro row or at the east edge lies more than 20 um from the
       nearest point.
     - medium
     - The origin is derived (see Spare cells in the Mannar-HRW
       specification): 12 um east and 10.5 um north of the core corner, a
       point without room moves up to half a pitch, and four unit clusters
       are added. The placed lattice gives 32 clusters and 512 cells, every
       cell within 17.7 um of a cluster. No macro channel holds rows, so none
       needs a cluster.
     - the spare rule of ``make check-floorplan``, seen to fail on a copy
       without one cluster and on one with a floating spare input;
       ``make check-spares`` on the final layout; the spare report
   * - R64
     - A uniform-mode frame pops its last label over IPv4 and ends 10 bytes
       into the IPv4 header. With ``KEEP_IP_HEADER`` at 1 no header is
       updated, so a model written from a rule that drops a frame ending
       inside "the IP header it updates" keeps the frame, while the netlist,
       whose drop logic the metal revision leaves alone, drops it.
     - low
     - The bit gates only the header write, and the drop decision is made as
       with the bit at 0.
     - the control set of the release 2.4 testbench, whose frames cut
       inside the 20 header bytes after the last pop are dropped with the bit
       at 1 (twelve of them in uniform mode), passed on the patched RTL and,
       by the gate-level check of both release 2.4 configurations, on the ECO
       netlist (runs 031 and 032); closed
   * - R65
     - The plan traced the north-west drop to the maps and the register port,
       but the register port lies east of the macro row, about 130 um away.
       The loads there are the maps, the west end of the L1 pair, the walker
       and the input stage with its packet-in first flops.
     - low
     - The drop map of the release 2.2 layout was read for those loads'
       paths to the VSS pads, and the grid was changed at that cause.
     - the drop record of release 2.3 and the sign-off's drop check at both
       grades

The changed specification (the Spare cells section, the grid change of the
Power grid section and the scan paragraph of the Mannar-HRW specification, the
integration notes' spare and scan sections), the flow and check scripts of
both changes and runs 027 and 028 were then read against the requirements and
the plan by a reader with no part in them, at commit 886b765. Eight faults
were found (R66 to R73), and one weakness that concerns release 2.4 (R74).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R66
     - The 12,299 ``core_clk`` flops stitch as 14 chains of 820 and one of
       819, and the short one was chain 0 at the west edge. The spare flop
       nearest the register port, where the ``CONTROL`` flop of release 2.4
       belongs, lies 0.54 um from chain 14, which held 820. Joining it gives
       chains of 819 to 821 and fails the floorplan check's balance rule,
       and release 2.4 may move no chain.
     - medium
     - Where the count does not divide, the stitch makes the eastern chains
       the short ones, so chain 14, which passes the register port's
       cluster, holds 819.
     - the chain lengths of ``make check-floorplan`` on the release layout;
       the scan shift simulation of release 2.4
   * - R67
     - The job's drop target of 2.8% stood in no check: the configurations
       hold only the specification's 3%, so a release at 2.9% would give
       SIGNOFF PASS. The spare count of at least 500 was printed as a note.
     - medium
     - Both configurations carry a goal of at most 2.8% on the worst drop,
       and the floorplan check fails below 500 spares or outside 1% to 2% of
       the placed cells.
     - the sign-off's goals check at both grades; ``make check-spares``
   * - R68
     - The base digest covered cell names, places and orientations but not
       the kit's views. A kit update that changes a cell's GDS or M1 pins
       under the same name would leave the digest equal while the metal
       revision's masks meet other cells on the wafers.
     - medium
     - The digest also covers the LEF files of the masters in use with the
       technology LEF, and the GDS libraries that the merge reads.
     - ``make base-digest``, seen to fail on the views alone on a copy of the
       libraries with one file changed
   * - R69
     - A functional input moved onto a spare tie net passed the spare rule,
       which only looked at the spare cells' own pins.
     - low
     - Every pin on a cluster's tie nets must belong to that cluster.
     - ``make check-floorplan`` on ``tests/cases/spare_tie_bad.awk``
   * - R70
     - The lattice derivation gave 6.5 to 16.7 um for the first row, a
       figure in the die's frame. At 16.7 um above the core edge a cell
       between two columns on the south edge lies 20.9 um from a cluster.
     - low
     - Restated as 5.4 to 15.6 um from the core's south edge.
     - the Spare cells section; the distance rule of the floorplan check
   * - R71
     - The specification counted 21 lattice points in place, 4 moved and 7
       skipped, 32 of 35 points; the flow's log gives 24 in place.
     - low
     - Corrected to 24.
     - the flow's log in run 027
   * - R72
     - The integration notes named copies of the digest and spare report
       under ``eco/`` that no step wrote.
     - low
     - The release record commits them under named files, which the notes
       give.
     - the release 2.3 record
   * - R73
     - The integration notes and the specification placed the block's origin
       22.5 um east and 19.86 um north of a VDD pad centre. The grid and the
       feed points put the pad centre at that offset from the origin, so the
       stated reading places the pad rows 10.28 um off and no pad on its bars.
     - low
     - Both now give a VDD pad centre 22.5 um east and 19.86 um north of the
       block's origin, as the Power section does.
     - the integration notes
   * - R74
     - The spare rule requires every spare input tied and every spare output
       open, so it fails by construction on a layout whose ECO has used
       spares.
     - low
     - Release 2.4 must give the rule the used state that the spare report
       already has, from the ECO's list of cells.
     - open until release 2.4: the floorplan check on the ECO layout

Review of release 2.4
---------------------

The changed specification of release 2.4 (``CONTROL`` in the interface
specification and the Rewrite section), the RTL, model and testbench
patches, the ECO script, its sign-off configurations and runs 030 and 031
were read by a reader with no part in them, at commit 1a61693. Six faults
were found (R75 to R80). R74 is fixed by the spare rule's cell list of a
metal revision (``make eco2-check-spares``). R61 and R64 are covered by the
frozen check and the patched testbench, which passed in the sign-off of both
release 2.4 configurations in the working build (run 031) and in the release
run (run 032), and are closed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R75
     - No digest of the release 2.3 release run was committed, so the ECO's
       start and its checks after the splice compared the rebuild with a
       digest made from the same build, which any rebuild passes.
     - high
     - The release run's ``base.digest`` is committed as
       ``eco/base_2_3.digest``, and every ECO stage stops when it is missing.
     - ``make eco2-start`` against the committed file; ``make base-digest``
       seen to fail on a moved cell
   * - R76
     - ``eco/design_1200.json`` ran ``+test=registers`` where the 1.1 GHz
       copy runs ``+test=registers,control``, so the 1.2 GHz ECO
       configuration could pass without a frame at ``KEEP_IP_HEADER`` 1, the
       R64 frame or a ``CONTROL`` write in traffic.
     - medium
     - The control set is added, and the design-grades check holds the ECO
       pair to each other as it does the base pair.
     - ``make check-design-grades``, which failed on the old file on that
       plusarg
   * - R77
     - The integration notes gave the release 2.3 chains (chain 14 of 819
       flops that inverts), while the ECO puts ``CONTROL`` on chain 14, which
       then holds 820 flops and does not invert.
     - low
     - The notes give release 2.4's changes to the chains.
     - the integration notes; ``make eco2-check-handoff``
   * - R78
     - ``make signoff-eco2`` ran no reset, idle power or port arrival check
       on the ECO layout, whose ``CONTROL`` clear is made of spare gates.
     - low
     - ``make eco2-checks`` runs the reset check on the patched RTL and the
       ECO netlist, the idle check on the patched testbench and the arrival
       check on the ECO's parasitics. The reset check's register list does
       not hold ``CONTROL`` yet.
     - ``make eco2-checks`` (the ``CONTROL`` clear rests on the patched
       testbench's reset cases)
   * - R79
     - The digest leaves out M1 to M4, so a rebuild with an M1 rail moved
       would pass the start check if the M1 mask were reused.
     - low
     - The masks of M1 to M4 and V1 to V3 are cut anew for release 2.4, as
       the ECO document states, so only the kept layers are held to the
       digest.
     - the ECO document
   * - R80
     - The ECO record's figures came from an earlier build of release 2.3,
       and the document said that the 0x008 decode is built once where the
       mapping builds it and its inverse.
     - low
     - The stages were run again on the release layout and the figures of
       that run are recorded. The text is corrected.
     - run 031

Review of releases 3.0 and 3.1
------------------------------

The plan of release 3.0 (release 2.4's change in the RTL, laid out by the
release 2.3 flow) and of release 3.1 (the derivative with 128-word table
macros) was read with the requirements and the kit's macro views, before any
work, by a reader with no part in it. Three faults were found (R81 to R83).
The derivative's macro area (+80.2 um2, 46.48% starting utilization), the
depth of a stacked pair, the macro timing and the four-way read select
against stalls and table slots were worked through and held.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R81
     - At 1.2 GHz the derivative's west level-1 pair draws 4.4 mW where the
       base's west macro drew 3.3 mW, under the north-west corner that held
       the worst VSS drop (2.96% in release 2.2, 2.10% in release 2.3). With
       a third of the drop there from the level-1 macros, it rises by about
       11%, which passes 3% on a grid with release 2.2's margin. The 2 mW a
       macro is itself assumed, since the kit's Liberty charges a 128x64
       access as much as a 256x64 one. No drop was run before the timing
       work.
     - medium
     - The static drop is run on the derivative's floorplan at the 1.2 GHz
       grade's power before the timing work, and again with every
       ``fakeram7_128x64`` at 3 mW. A grid change for it stays on M5, M6 and
       V4 to V6 over the macro row, so the M7 straps, pads, feed points and
       the abstract's power pads stay those of the base.
     - the early drop runs of ``runs/035_derivative_floorplan.rst`` (2.30%
       at 2.2 mW, 3.00% at 3 mW, on the first routed layout; 3.05% at 3 mW
       on the layout kept) and the
       sign-off's drop check of both derivative configurations (2.14% and
       2.34% worst rail, record run on commit b6803d2); no grid change
   * - R82
     - ``fakeram7_128x64`` has 138 signal pins (64 read, 64 write, 7 address,
       write enable, chip enable and clock), not 139, so a channel between
       two facing stacked pairs holds 552 pins. A channel sized from its pins
       is about 1.6 times wider than its nets need, because a table's four
       macros share write data and address (about 336 nets leave such a
       channel, against about 205 in the base), and every extra micron
       lengthens the macro row.
     - low
     - The counts are corrected, and each channel's width is derived from
       the nets that cross it and from pin access on the macro edges, then
       judged on the global route's overflow map.
     - the derivative's floorplan in the specification (Derivative with
       128-word table macros) and the global routes of
       ``runs/035_derivative_floorplan.rst``: the nets give 9.8 um, no
       channel edge overflowed at 9.8 or 7.9 um, and 7.9 um keeps the row west
       of the north pins
   * - R83
     - The ECO netlist of release 2.4 holds ``CONTROL`` in a spare flop named
       after its cluster, while a fresh synthesis of the patched RTL names it
       after the RTL register. Split into two steps with that flop left
       unpaired, the second step (the ECO netlist against the patched
       synthesized netlist) meets the mismatch that left run 031
       inconclusive, and can end the same way.
     - low
     - The second step pairs the spare flop with the ``CONTROL`` register by
       an explicit register map. Its result goes into release 2.4's record,
       conclusive or not.
     - the split equivalence in ``runs/031_release_2_4_eco.rst`` (Split
       equivalence): both steps equivalent, the ``CONTROL`` flop paired by
       the map; without the map the checker also paired it by itself, so the
       one-step comparison failed on the hints, not on the pairing

Review of release 3.2
---------------------

The plan of release 3.2 (ordered stage clocks and hold recovery) was read with
the requirements and release 3.0's layout documents and records, before any
work, by a reader with no part in it. Five faults were found (R84 to R88). The
feedback into ``s_axis_tready``, the L1 to L2 address path between macro
clocks, the derivative's grid change on M5 and M6, idle power and the scan
stitch rule were worked through and held.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R84
     - With stages 1 to 5 ordered and stage 6 left where the builder puts it,
       stage 6 captures its plain copies from stage 5 30 to 50 ps late at SS,
       and every copied bit needs delay (524 cells on that copy in run 024).
     - high
     - The copy groups are those of ``CLOCK_STAGE_GROUPS``, stage 6 with its
       frame and main gates included, and the order ends at a group reached
       only through logic whose minimum FF delay exceeds the order's spread.
     - the tree stage's copy report (``runs/037_stage_clock_order.rst``) and
       the release run's classes: 2 cells on copies between stage groups in
       the base, 19 in the derivative. The end condition is not met by the output FIFO: its write
       paths from stage 6 held +17.4 ps at FF on release 3.0 against a spread
       of about 20 ps, and carry 314 delay cells in the release layout (listed
       as open in the README)
   * - R85
     - Moving gates along the tree places them on nets about 20 ps apart and
       adds levels to the unshared path; delaying the other stages instead
       puts the head about 56 ps after the mean.
     - high
     - The order is built below the stage buffer by each gate's subtree to a
       planned latency; the tolerance comes from a trial on release 3.0's
       placement; the setup cost covers the paths between groups, the gate
       enables and the macro to stage paths.
     - the trials and the cost check of run 037 (the enables do not move; the
       stage 2 to stage 3 logic paths bind, hence 20 ps of setup in the
       repairs and 40 ps in the ECO) and the sign-off's setup at 833 ps in the
       release record
   * - R86
     - A step derived at FF and accepted at SS on means passes a 0.5 ps FF
       step and hides the builder's skew inside a group.
     - high
     - The step is stated at FF, asked at SS through the measured ratio, the
       tolerance is one-sided, and each copy's worst FF hold slack before
       delay cells is reported.
     - the tree stage's report on the base, the derivative and the base
       placement at four threads (run 037), and the release run's classes.
       The FF steps of the release trees still range 2.0 to 7.6 ps for the
       6 ps asked at SS
   * - R87
     - Taking the sign-off's FF register for both corners fixes hold but
       times the port paths at SS against it, 11.2 ps off on release 2.3.
     - medium
     - Hold at FF against the FF register and setup at SS against the SS
       register; the correlation report covers port setup at SS too.
     - ``runs/038_hold_eco_correlation.rst`` and ``make correlation`` on the
       release layouts. Built in one session with the registers taken per
       corner and both corners loaded, not as two passes; the setup guard
       then adds no cell to take out
   * - R88
     - The setup target read two ways 10 ps apart, and five arrivals were
       called six groups' with no baseline for the head.
     - low
     - The targets are written as at least +109.6 and +33.6 ps, the five
       figures are stages 1 to 5, and the head's arrival is given before and
       after.
     - the baseline table of run 037 (head +1.9 ps after the mean at SS in
       release 3.0, +7.2 ps in release 3.2) and the README's targets

Review of release 3.3
---------------------

The three RTL mends of release 3.3 (the level-2 table slot, admission with a
beat in the skid buffer, the table registers without reset) were read with
the requirements, the specification, the interface specification and the
testbench, after the work, by a reader with no part in it, who worked the
walker's slot through every table, stall point and core reset, each admission
state, and the registers across both resets, and ran 68 random simulations
with table accesses (at ``PUSH_DEPTH`` 4, 2 and 3). No fault was found in the
RTL. Two faults were found in the documents (R89 and R90).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R89
     - The specification's Admission section counted a cycle with no beat
       accepted as an empty slot in every case. Its count admits frame 34 of
       the latency run's segment 3 at about edge 5404 (7 beats in the FIFO,
       a beat in the skid buffer, the head leaving), which then leaves 15
       cycles after acceptance; the RTL holds it.
     - medium
     - The section says that such a cycle counts as an empty slot only while
       the skid buffer is empty.
     - ``test=latency`` and the latency bound judged in every run
   * - R90
     - R14's cover said that ``make check-reset`` reads every register back
       at its reset value, and its failing case (a register keeping its
       power-up value) is now the rule for the registers of the table
       interface.
     - low
     - R14 says that those registers have no reset and are judged on their
       response alone.
     - ``make check-reset``

Weaknesses found during implementation
--------------------------------------

The items below were found by reasoning about the built design or by probes
of it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - Five one-beat frames that grow past a beat boundary, then a 64-byte
       frame that does not grow, then any frame. The last frame meets the
       14-cycle bound only because the 64-byte frame does not grow, which is
       unknown until its entries are read, so the input waits, and while
       stages 1 to 7 advanced as one, the empty slots reached the output.
       Mixed traffic ran at 98.17% of full rate.
     - medium
     - Stages 1 to 5 now load whenever their own content moves on or they are
       empty, so the holds for the extra beats ahead close up the empty slots
       that the waits leave. An empty slot right behind a last beat that owes
       an extra beat is kept, because admission counts on the extra beat
       leaving in it. This changed the architecture after RTL freeze, for
       the failing run.
     - ``test=growth`` (mixed segment under the rate check), ``make
       check-mix`` (100%, and 98.17% on a copy whose stages advance as one)
   * - W2
     - After an idle cycle, a frame of three or more beats that shrinks but
       does not lose a beat started one beat late and ended with a hold that
       the admission count did not include. Followed by five one-beat frames
       that grow, the next frame took 15 cycles.
     - low
     - Fixed with R11.
     - ``test=shrink``
   * - W3
     - A growing frame that is later dropped (invalid entry, TTL, a pop past
       the stack) counted as a debt until stage 5, so the input could wait
       for it, and no hold came to close the empty slot that the wait left. A
       probe of the RTL of commit 022bfab with a growing frame, two dropped
       frames, four full 64-byte frames that do not grow, then growing, full
       and growing frames saw 3 idle output cycles for 2 dropped beats, and 5
       for 4 with four dropped frames. The interface specification allows the
       dropped beats' cycles only.
     - low
     - The drop is decided from the stage 3 contents. Its debt is cleared in
       stage 3 in the admission count and in stage 4 in the stage loads, the
       slot behind a stage-3 debt is not kept, and admission counts every
       stage-3 debt (commit b36ac69, after df6321f; see Review of the
       dropped-frame change and ``runs/010_dropped_frame_debt.rst``).
     - ``test=drops`` (176 rate cases for every drop cause, 0 over their
       dropped beats on b36ac69, 23 on the RTL before the change)
   * - W4
     - A one-beat frame that grows, a two-beat frame that shrinks past a beat
       boundary, a frame that grows, five full 64-byte frames that do not grow
       (one-level and two-level walks) and a 40-byte frame. The first frame's
       extra beat leaves in the cycle that the shrinking frame frees, so it
       costs no hold, but admission still counts it, and the input waits
       before the last frame. The only hold after the wait comes while the
       slot is kept behind a stage-2 debt, so 1 idle output cycle reaches
       the output with no beat dropped. Seen in a probe on the RTL of
       commits e109197, df6321f and b36ac69, in 50 of 50 random draws of the
       frames.
     - low
     - Release 1.1 (``eco/2_rtl.patch``): admission stops counting a debt
       carried into a frame known to lose a beat, and the input stays ready
       through a source gap inside a frame. The probe's draws then give no
       idle cycle. The ``w4`` run's draws with two shrinking frames still
       miss (15 on release 1.0, 14 on release 1.1), for the cause given in
       R22, so W4 is open in release 1.1. A fourth change, which holds the
       input at the stall of an extra beat, took them to 5 but added 3 misses
       in the access run, and was not taken
       (``runs/014_input_hold_at_the_stall.rst``).
     - ``test=w4`` (failing, listed as open in the release 1.1 sign-off)
   * - W5
     - A growing frame, then a source gap or a dropped frame, then a hold by
       the input. The rate rule of the interface specification counts every
       source gap and every dropped beat as a credit, also where the extra
       beat owed ahead fills its cycle. A hold that later repays the same
       extra beat then reaches the output as an idle cycle that the rule
       excuses. Read strictly, so that such a slot is no credit, the drops run
       misses 15 cycles on release 1.0 and on the release 1.1 RTL.
     - low
     - None. The rule is kept as the interface specification states it.
     - None (the stricter reading was run once and is not in the list)
