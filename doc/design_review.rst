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
       also enabled by the registered reset.
     - ``test=registers`` (reset of the minimum length after traffic),
       ``make check-reset`` (every register read back after reset from an
       unknown start)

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
   * - W3
     - A growing frame that is later dropped (invalid entry, TTL, truncation)
       counts as a debt until stage 5, so the input can wait for it, and no
       hold comes to close the empty slot that the wait leaves. A probe of
       the RTL of commit 022bfab with a growing frame, two dropped frames,
       four full 64-byte frames that do not grow, then growing, full and
       growing frames saw 3 idle output cycles for 2 dropped beats, and 5 for
       4 with four dropped frames. The interface specification allows the
       dropped beats' cycles only.
     - low
     - None yet. The drop is decided in stage 5. Letting a held stage close
       up a dropped beat, or clearing the debt of a frame known to be
       dropped earlier, would narrow it.
     - ``test=drops`` (the probe's sequences and their variants for every
       drop cause, failing on 5 of 39 cases)
   * - W2
     - After an idle cycle, a frame of three or more beats that shrinks but
       does not lose a beat started one beat late and ended with a hold that
       the admission count did not include. Followed by five one-beat frames
       that grow, the next frame took 15 cycles.
     - low
     - Fixed with R11.
     - ``test=shrink``
