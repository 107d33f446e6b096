Release 2.1
===========

Release 2.1 was built and signed off from a clean clone of commit 405219b,
beside the lock folder, with an empty ``build/``::

  make signoff THREADS=8

The run took 47.8 minutes on 8 threads: synthesis, floorplan, placement with
the scan chains, clock trees, global and detailed routing, the hold ECO, GDS,
the hand-off views of both grades and their check, the project's own checks
at both grades, and then the sign-off command on each configuration. Its last
lines::

  SIGNOFF PASS mannar_hrw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mannar_hrw_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both record checks compared the run's main figures with ``runs/signoff.csv``
and passed. Those figures were written by the first release run, on commit
5a03164 with ``SIGNOFF_FLAGS=--record``, which took 48.3 minutes and gave
SIGNOFF PASS for both configurations with the same figures. ``make ci`` on
that commit then failed. Its new form ran the function checks beside the
flow's part under one job server, which let the flow's synthesis and
floorplan stages start together, and the floorplan found no synthesized
database. Commit 405219b runs the flow's part with one job and changes
nothing else. ``make ci`` from a clean clone of it, with an empty ``HOME``,
passed in 7.2 minutes, and the release run above was repeated on it.

The hand-off files other than the GDS have the same SHA-256 as those of the
layout built in the main checkout for ``021_routing_at_833_ps.rst``, so the
figures of that record and of the integration notes are those of this
layout. The GDS differs only in the time stamp that the writer puts in its
header.

Figures
-------

==================================  ======================  ======================  ======================
Figure                              1.1 GHz grade           1.2 GHz grade           Release 2.0
==================================  ======================  ======================  ======================
Core clock period                   909 ps                  833 ps                  909 ps
Setup at SS, ``func``               +118.0 ps               +42.0 ps                +33.8 ps
Hold at FF                          +6.03 ps                +6.03 ps                +8.62 ps
Scan shift setup                    +5,621 ps               +5,621 ps               +5,600 ps
Workload power at TT                27.1 mW                 29.7 mW                 27.2 mW
Static drop, VDD / VSS              1.50% / 1.77%           1.64% / 1.93%           1.50% / 2.62%
Port-register skew (sign-off)       9.6 ps of 45.5          9.6 ps of 41.7          7.9 ps of 45.5
Port-register spread (project)      7.9 ps of 45.5          7.9 ps of 41.7          7.5 ps of 45.5
Idle over full-load cell power      2.8%                    2.8%                    2.5%
Cells after synthesis               32,501                  32,501                  32,501
Placed cells, cell area             41,035, 7,203.3 um2     the same                41,949, 7,255.6 um2
Utilization, floorplan / routed     46.08% / 54.6%          the same                46.08% / 54.9%
SLVT share of the cells             3.41%                   the same                1.36%
Wire length                         332,910 um              the same                335,321 um
Coverage, lines / branches          100% / 100%             100% / 100%             100% / 100%
Mutants, all / control              29 of 30 / 20 of 20     29 of 30 / 20 of 20     29 of 30 / 20 of 20
Throughput, latency (workload)      100%, 14 cycles         100%, 14 cycles         100%, 14 cycles
Router markers, DRC                 0, 0                    0, 0                    0, 0
==================================  ======================  ======================  ======================

The worst setup path at SS is the same in both grades, from the delay line
through the IPv4 checksum update into ``u_parser/checksum_3[23]``, and the
slacks differ by exactly the 76 ps between the periods. The worst hold path at
FF, from the table write data register into a next-hop macro's write data,
does not depend on the period. The bench, coverage and mutation checks ran in
each configuration, at 909 ps and at 833 ps, with the same results.

Worst path of each class
------------------------

``make report-paths`` on the hand-off parasitics, slack in ps:

=====================  ===========  ===========  ===========  ===========  =======================================
Class                  Setup SS,    Setup SS,    Hold FF,     Hold FF,     Worst end point (setup / hold)
                       909 ps       833 ps       909 ps       833 ps
=====================  ===========  ===========  ===========  ===========  =======================================
register to register   +107.7       +31.7        +7.51        +7.51        IPv4 checksum / a scan link in the
                                                                           builder
input to register      +169.2       +93.2        +8.02        +8.02        ``s_axis_tready`` register from
                                                                           ``s_axis_tvalid`` / a register port
                                                                           address bit
register to output     +192.8       +116.8       +24.4        +24.4        ``s_axis_tready`` / ``scan_out[4]``
from a macro           +140.7       +64.7        +216.4       +216.4       L2 address from the L1 read data /
                                                                           a TC map bit
into a macro           +140.7       +64.7        +9.72        +9.72        L2 address / next-hop write data
=====================  ===========  ===========  ===========  ===========  =======================================

``make report-classes`` gives the classes of the plan on the same parasitics:
register to register +31.7 and +107.7 ps, packet in +93.2 and +169.2, the
admission count +37.6 and +113.6, packet out and ``m_axis_tready`` +99.1 and
+175.1, the macros +64.7 and +140.7, and the register port +144.2 and
+220.2, at 833 ps and 909 ps. For hold at FF the sign-off command gives
+6.03 ps on the next-hop write data, where the project's report gives
+9.72 ps on that class and +7.51 ps at worst.

Hold cells
----------

``make hold-cells`` counts 3,444 hold cells in the final layout (8.4% of the
41,035 cells, 3.5% of the area): 2,732 on functional paths, 448 at macro
inputs and 264 on scan links. The repair after the clock trees added 1,687,
the repair after global routing 1,014 and the hold ECO 743. Release 1.0 had
4,907 (12.7% of its cells) and the final layout of release 2.0 5,354 (12.8%),
of which release 2.0 reported only the 823 of its ECO. The cause is given by
unit in ``021_routing_at_833_ps.rst``: the delay line's transfers between
stages under different root clock gates (1,015 cells) and the packet-in
inputs, whose minimum delay of 0 ps counts from the mean register clock
arrival (754 cells), with 448 more for the macros' hold of about 50 ps.

Project checks
--------------

Every project check passed on the final layout, each also seen to fail on its
bad input in the same run: SLVT share 3.41%, utilization 46.08% at the
floorplan, scan shift through 16 chains of 12,406 flops, the four-state reset
simulation on the RTL and the routed netlist, idle power 2.8% at both grades
(0.855 over 30.786 mW at 909 ps, 0.925 over 33.585 mW at 833 ps), port-register
arrival spread 7.9 ps at SS against windows of 45.5 and 41.7 ps, the mixed
growth at 100% (72.8% on the broken copy), the rate trace judged alike by the
model and the testbench, the design descriptions of both grades, the layers
above M7 and the hand-off check with each grade's constraints.

Earlier releases without a lock folder
--------------------------------------

Commits ae234ca (release 2.0), c8e3052 (release 1.0) and 7cd2df8 (release
1.1) were each cloned into a folder with no lock beside it and built from an
empty ``build/`` with their own ``make signoff THREADS=8``, one after the
other:

=======  ============  =========================================================================
Release  Time          Sign-off lines
=======  ============  =========================================================================
2.0      about 40 min  ``SIGNOFF PASS mannar_hrw: 28 passed; not applicable: lock, frozen,
                       antenna, rebuilt, levels, faults``
1.0      20.4 min      ``SIGNOFF PASS mannar_hrw: 28 passed; not applicable: lock, frozen,
                       antenna, rebuilt, levels, faults``
1.1      38.1 min      ``SIGNOFF PASS mannar_hrw: 28 passed; not applicable: lock, frozen,
                       antenna, rebuilt, levels, faults``, then ``SIGNOFF OPEN mannar_hrw_eco1
                       (not signed off): 24 passed; open: bench, coverage, mutants, gatesim;
                       not applicable: lock, antenna, rebuilt, levels, faults, record``
=======  ============  =========================================================================

The record check of each ``mannar_hrw`` run passed against the figures of
its own commit. Release 1.1 was built as its release run was, with
``ECO_SIGNOFF_FLAGS=--record``, because its commit holds no recorded figures
of ``mannar_hrw_eco1``. A first rebuild of it without that flag ended in
``SIGNOFF FAIL mannar_hrw_eco1`` on that record check alone, with the same
open items. The release 2.0 rebuild shared the machine with other runs, so
its time is only approximate.

The routed layout is ``022_routed_layout.png`` beside this record.

Not checked
-----------

Drop and power rest on the typical-only macro models and the grade's macro
power. The DRC deck ran on the windows that the sign-off command draws, not on
the whole die. The cause of the smaller hold cell count against release 2.0
was not traced.
