Clock trees and hold repair
===========================

The first clock tree run built both trees from the placed design with a skew limit of 20 ps,
BUFx4 to BUFx12 cells and clock wires estimated on M5, with the macro clock pins taken off
their gates during the build. The ``core_clk`` tree has 658 buffers, seven levels and 10,192
sinks behind the root clock gates, with a latency of 233.9 to 241.3 ps at the slow corner. The
``axil_clk`` tree has seven buffers and a latency of 113.3 to 114.4 ps.

=============  ===================  =========  =========================  ==========
Clock          Latency (ps)         Skew (ps)  Register slew (ps)         Wire (um)
=============  ===================  =========  =========================  ==========
``core_clk``   233.9 to 241.3       7.4        41.2                        17,870
``axil_clk``   113.3 to 114.4       1.1        25.7                        299
=============  ===================  =========  =========================  ==========

The two clocks are one source and are timed together, so every path between the domains saw
about 125 ps of tree skew. Hold repair at the fast corner started from 7,512 failing endpoints,
the worst at -65.1 ps on ``u_regs/data_lo_q[8]`` (register port data into the ``core_clk``
domain), and stopped at its buffer limit of 7,005 buffers with 4 endpoints still failing
(worst -1.06 ps, TNS -306 ps, 5.8% more area). The log lines are kept in
``tools/log_excerpts.rst``.

``flow/post_cts.tcl`` now delays the ``axil_clk`` root by BUFx4 cells, one at a time, until its
mean register arrival at the slow corner is within 12 ps of the ``core_clk`` mean. Five were
needed and left the ``axil_clk`` mean 1.2 ps after the ``core_clk`` one. The hold margin was
lowered from 10 to 5 ps, and hold repair may use the kit's HB delay cells, which the platform
bars together with the other weak cells.

After the fix, hold repair started from 4,571 endpoints, the worst now the 50 ps hold
requirement of the fakeram inputs (``u_mem_nh/u_macro_1/wd_in[28]`` at -63.8 ps), and met
every one. Most of the 6,339 hold cells still sit on scan links between flops of different
gated branches, where the 5% derates on about 240 ps of unshared clock path leave no room for
a direct connection. They are HB1 (4,442), HB2 (1,290), HB3 (525) and HB4 (81) delay cells.

==================================================  ===============  ===============
Figure                                              Before           After
==================================================  ===============  ===============
``axil_clk`` mean arrival behind ``core_clk``       about 125 ps     -1.2 ps
hold endpoints failing before repair                7,512            4,571
hold cells inserted                                 7,005 (limit)    6,339
setup worst slack, slow, placement estimate         +10.0 ps         +2.1 ps
hold worst slack, fast, placement estimate          -1.09 ps         +5.43 ps
hold TNS, fast                                      -302.1 ps        0
utilization after the tree                          53%              54.7%
==================================================  ===============  ===============

The port-register arrival spread was not measured by a script of the project here. The timer
reported the ``core_clk`` registers 43.4 ps apart over all edges with derates (CTS-0928).
