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
       ``make check-power``: 2.7% at the typical corner on estimated wires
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
     - sign-off drop check with feed points from the lattice: 2.55% on the
       routed layout
   * - R10
     - Port registers in separately built gated branches showed 84 ps of
       skew against a window of about 45 ps.
     - medium
     - Gated subtrees are built to one common latency, port registers are
       balanced to the mean arrival, and chains start and end near the north
       edge.
     - sign-off clock check (port-register skew 13.7 ps) and
       ``make check-arrival`` (23.0 ps from the mean against 45.5 ps)
   * - N1
     - The limit of 100,000 cells was read as relaxing the planned 50,000.
     - none
     - Not adopted. The limit is a bound at twice the planned size, since
       synthesis settings alone move the count by half. The planned size is
       tracked against the first synthesis in the specification.
     - first synthesis count in the specification, section Sizing

Weaknesses found during implementation
--------------------------------------

The two items below were found by reasoning about the built design. Neither
has a run that shows it yet, and neither is fixed.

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
       unknown until its entries are read, so the input waits and the empty
       slots reach the output. Random mixes of growing and non-growing frames
       ran at 98.3 to 99.8% of full rate in the RTL's own unit runs.
     - medium
     - None in this design. Knowing the growth at acceptance would need the
       level-1 read in stage 0, and absorbing the slots would need an output
       FIFO that takes two beats a cycle.
     - no run yet
   * - W2
     - After an idle cycle, a frame of three or more beats that shrinks but
       does not lose a beat starts one beat late and ends with a hold that the
       admission count does not include. Followed by five one-beat frames that
       grow, the next frame can take 15 cycles.
     - low
     - None yet. Counting that hold as a debt at the input would close it.
     - no run yet
