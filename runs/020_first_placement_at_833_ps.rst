Release 2.1: first placement at 833 ps
======================================

The release 2.0 RTL was placed with the flow closed at 833 ps (scan flops,
clock gates, 5% derates and 27 ps of setup uncertainty), and the worst path of
each class was listed by ``flow/report_classes.tcl`` at SS under
``constraints/mannar_hrw_1200_func.sdc``.

Release 2.0 layout at 833 ps
----------------------------

The routed release 2.0 layout, closed at 909 ps, was first timed at 833 ps on
its own hand-off SPEF. Three classes miss::

  u_parser/checksum_3[63]$_DFF_P_/D (SDFHx3_ASAP7_75t_SL) 1021.97 1069.07  -47.10 (VIOLATED)
  u_input/tready_q$_DFF_P_/D (SDFHx3_ASAP7_75t_L) 1021.04 1046.08  -25.05 (VIOLATED)
  u_mem_l2/u_macro_0/ce_in (fakeram_256x64) 1099.25 1099.42   -0.17 (VIOLATED)

These are the IPv4 checksum update into stage 3, the admission count into the
``s_axis_tready`` register and the L2 enable from the L1 read data, the
classes that the plan's first list expected. Packet in (+54.7 ps), packet out
(+62.0 ps at the head's clock gate from ``m_axis_tready``) and the register
port (+133.7 ps) meet.

Synthesis at 909 ps or at 833 ps
--------------------------------

Two worktrees were placed side by side on 4 threads each, at commit e7330a1,
one synthesized under the release 2.0 constraints and one under those of the
grade. Both were then placed at 833 ps.

=======================================  ============================  ============================
Figure                                   Synthesis at 909 ps           Synthesis at 833 ps
=======================================  ============================  ============================
cells, registers                         32,509, 12,406                32,509, 12,406
cell and macro area at synthesis         9,147.2 um2                   9,149.5 um2
SLVT share of the standard cells         2.0%                          3.2%
utilization at the floorplan             46.08%                        46.08%
placed worst slack, ideal clocks         +56.9 ps                      -34.9 ps
worst path                               table read data register      next-hop address from the
                                                                       table access register
after the clock tree, propagated         +17.0 ps                      +7.4 ps
=======================================  ============================  ============================

The netlist synthesized at 909 ps is the release 2.0 netlist and placed better,
so synthesis keeps the release 2.0 constraints (``constraints/mannar_hrw_synth.sdc``,
commit 37b36e3).

Placement with the fixed grid
-----------------------------

At commit 6e8a91b (the grid of ``019_grid_at_the_1_2_ghz_grade.rst``), the
placed design met 833 ps with +57.8 ps at SS, ideal clocks and placement
estimates, well within 5% of the period, so it was taken on to routing.

==========================  ==============  ====================================
Class                       Placed (ps)     Worst end point
==========================  ==============  ====================================
register to register        +57.8           ``s_axis_tready`` register
packet in                   +90.9           ``s_axis_tready`` register
admission count             +57.8           ``s_axis_tready`` register
packet out and m_axis       +139.1          head valid flag from ``m_axis_tready``
from a macro                +85.5           a debt flag from the L1 read data
into a macro                +146.1          L1 address
register port               +261.3          ``core_rst_n`` register of the port
==========================  ==============  ====================================

No class misses, so nothing was changed in the RTL or the floorplan for
timing. The routed result is in ``021_routing_at_833_ps.rst``. The place
stage of this run still reported the 909 ps and scan constraints only
(+133.8 ps at 909 ps), so the figures at 833 ps come from the class report.
The stage now reports both grades.
