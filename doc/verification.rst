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
``test=backpressure`` (two seeds)     stalls at every offset after back-to-back lookups, idle then
                                      burst, partner entries in the other macro of each pair
``test=table`` (two seeds)            table writes, reads and counter reads under saturated
                                      traffic with stalls, and a growing burst with a table write
``test=growth``                       every shift from -12 to +16 bytes, every last-beat size,
                                      a 60-frame burst at the latency bound, drops inside bursts
``test=pairs``                        alternating frames that shrink and grow past a beat
                                      boundary, each pair exactly the sum of its beats
``test=drops``                        every drop cause and its counter, the drop order, MTU at
                                      and over the limit, pass-through
``test=registers``                    the register map, byte strobes, SLVERR, table read-back
``test=reset``                        each reset alone in mid-traffic and mid-access at both
                                      phases of ``axil_clk``, an access in the first cycle after,
                                      read and write ordering across a register-port reset
``test=reset_min``                    resets of the minimum length, alone and together, in every
                                      cycle of a table write
====================================  ==========================================================

Results
-------

At commit a9fd1de, ``signoff run signoff/mannar_hrw.toml --only
lock,design,bench,coverage,mutants`` passed every item: all twelve runs, with a
throughput of 100% and a latency of 14 cycles in the workload run, 100% of
lines and 99.4% of branches covered, and 30 of 30 drawn mutants and 19 of 20
control mutants caught. The one survivor changes bit 16 of the ``FRAMES_OUT``
counter, which needs 65,536 frames between two reads.

The gate-level runs, the scan shift simulation and the four-state reset
simulation have not been run yet.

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
==================================  ==============================================================
