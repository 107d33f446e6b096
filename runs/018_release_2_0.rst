Release 2.0
===========

Release 2.0 was built and signed off from a clean clone of commit ae234ca,
beside the lock folder, with an empty ``build/``::

  make signoff THREADS=8 SIGNOFF_FLAGS=--record

The run took 26.2 minutes on 8 threads: synthesis, floorplan, placement with
the scan chains, clock trees, global and detailed routing, the hold ECO, GDS,
the hand-off views and their check, the project's own checks, and the
sign-off command, which renewed ``runs/signoff.csv``. Its last line::

  SIGNOFF PASS mannar_hrw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check reads as not applicable because the run wrote the figures
rather than comparing them. ``make ci`` from a clean clone of the same
commit, with an empty ``HOME``, passed in 10.0 minutes. An earlier release
run on commit df0f6cb, before the reset run gained its segments with lag
stored across a core reset, gave the same sign-off line and the same
figures.

Figures
-------

==================================  ==========================  ==========================
Figure                              Release 2.0                 Release 1.0 (run 011)
==================================  ==========================  ==========================
Setup at SS, ``func``               +33.8 ps                    +31.5 ps
Hold at FF                          +8.62 ps                    +6.99 ps
Scan shift setup                    +5,600 ps                   +5,529 ps
Cells after synthesis               32,501                      29,628
Registers                           12,406                      10,360
Die                                 176.175 x 117.450 um        168.885 x 112.590 um
Utilization, floorplan / routed     46.08% / 54.9%              46.02% / 54.4%
Placed cells, cell area             41,949, 7,255.6 um2         6,273.7 um2
Wire length                         335,321 um                  295,450 um
Workload power at TT                27.2 mW                     26.9 mW
Static drop, VDD / VSS              1.50% / 2.62%               1.50% / 2.62%
Port-register skew (sign-off)       7.9 ps                      10.0 ps
Idle over full-load cell power      2.5%                        2.9%
Coverage, lines / branches          100% / 100%                 100% / 99.4%
Mutants, all / control              29 of 30 / 20 of 20         30 of 30 / 20 of 20
Throughput, latency (workload)      100%, 14 cycles             100%, 14 cycles
Router markers, DRC                 0, 0                        0, 0
==================================  ==========================  ==========================

Every project check passed on the final layout: SLVT share 1.36%,
utilization 46.08% at the floorplan, scan shift through 16 chains of 12,406
flops, the four-state reset simulation on the RTL and the routed netlist, idle
power 2.5%, port-register arrival spread 7.5 ps of 45.5 at SS, the mixed
growth at 100%, and the rate trace judged alike by the model and the
testbench. Each check was also seen to fail on its broken copy.

The routed layout is ``018_routed_layout.png`` beside this record.

Not checked
-----------

Drop and power rest on the typical-only macro models and the specification's
macro power. The DRC deck ran on 44 of the die's 216 windows, as the sign-off
command draws them.
