Mannar-HRW verification
=======================

The design is verified at the top level by one self-checking testbench,
``tb/mannar_hrw_tb.sv``, written from the specification and the interface
specification. Expected frames, TUSER values and counters come from the
reference model ``model/hrw_model.py`` through the case generator
``tests/gen_cases.py``, which writes ``tests/cases/``. The testbench loads the
tables through the register port, drives frames with random stalls on both
streams where a run asks for them, compares every output beat byte for byte
within TKEEP, reads the counters, and checks the AXI4-Stream rules at the
output. A watchdog ends a run that hangs.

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
                                      debts only until stage 2, and behind full frames that do not
                                      grow, each slot closed before it reaches the output
``test=pairs``                        alternating frames that shrink and grow past a beat
                                      boundary, each pair exactly the sum of its beats
``test=shrink``                       frames that shrink within their beat count alternating
                                      with swapped frames at full rate, and after idle a
                                      shrinking frame of 2 to 7 beats, five one-beat frames that
                                      grow and one more frame, each within 14 cycles, and bursts
                                      that fill the admission count followed by a dropped frame
                                      and a shrinking frame, which must not start late
``test=drops``                        every drop cause and its counter, the drop order, MTU at
                                      and over the limit, pass-through, and 65,537 one-beat
                                      frames back to back before the final counter read, which
                                      set bit 16 of four counters
``test=registers``                    the register map, byte strobes, SLVERR, table read-back,
                                      every register's reset value after traffic and a reset of
                                      the minimum length (core, both, register port alone)
``test=reset``                        each reset alone in mid-traffic and mid-access at both
                                      phases of ``axil_clk``, an access in the first cycle after,
                                      read and write ordering across a register-port reset, core
                                      resets in mid-frame on packet in, packet out and both, with
                                      the neighbours' ports reset and the first frame after checked
``test=reset_min``                    resets of the minimum length, alone and together, in every
                                      cycle of a table write
====================================  ==========================================================

One more run, ``test=mix``, stands outside the sign-off list, which holds
twelve runs. It sends back-to-back mixes of one-beat frames that grow and
frames that do not, prints the throughput figure, and fails when the output
idles while frames wait. ``make check-mix`` runs it on the RTL, and on a copy
whose stages 1 to 5 advance as one, where it must fail. The growth run ends
with the same mixed segment under the rate check.

Results
-------

In the whole sign-off run on the layout of commit 8b85211 (run 007), every
run of the list passed on the RTL and, from three random starts and from all
ones, on the synthesized and the routed netlists. The workload run gave a
throughput of 100% and a latency of 14 cycles. Coverage was 100% of lines and
99.4% of branches (the two branches left are ``else`` arms in
``rtl/hrw_regs.sv``), and the mutation check caught 30 of 30 drawn mutants and
20 of 20 control mutants. Before the drops run sent 65,537 frames, one control
mutant survived, bit 16 of the ``FRAMES_OUT`` counter held at 0. Bit 16 of the
seven drop counters is still not reached by any run.

``test=mix`` gave 98.17% of full rate, with 12 idle output cycles while frames
waited, on the RTL of commit 293a7c9, and gives 100% since commit 9245b94,
where stages 1 to 5 close up empty slots (design review W1).

The project's own simulations run on a netlist written from the routed layout
(``make check-scan`` and ``make check-reset``). A pattern shifted through each
of the 16 chains arrives whole at its scan output, inverted where the chain
has an odd number of flops. From an unknown start, with both resets held for
16 ``core_clk`` cycles, none of the ten control outputs is unknown in the 64
cycles after release, on the RTL or on the netlist, and every register reads
its reset value over the register port. The register read-back also runs from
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
``model/hrw_model.py --self-test``  three wrong checksum or label-layout variants, each failed
testbench compare                   a corrupted output byte, a wrong expected counter, and the
                                    table run without its alternative expectations, each failed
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
                                    (``tests/cases/reset_bad.sed``), ``s_axil_bresp`` unknown
``checks/slvt_share.py``            ``tests/cases/slvt_bad.v``, 66.7% SLVT, failed
``checks/utilization.py``           28 rows removed (``tests/cases/utilization_bad.sed``), failed
``checks/idle_power.py``            the workload run given as the idle run, 100%, failed (by hand,
                                    since the run takes six minutes)
``checks/port_arrival.py``          the placed layout without a clock tree, 788 ps of spread,
                                    failed on every call
``checks/layer_check.py``           a copy of the GDS with one M8 shape, failed on every call
==================================  ==============================================================
