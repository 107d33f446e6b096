Release 2.1: the grid at the 1.2 GHz grade's power
==================================================

The routed release 2.0 layout (commit ae234ca, built by ``make gds`` on 8
threads) was taken through the sign-off's power and drop checks of the
1.2 GHz configuration (``signoff run signoff/mannar_hrw_1200.toml --only
power,ir``), with the workload at 833 ps and the macros at 3.3, 2.2 and
1.1 mW::

  PASS  power   29.74 mW on the run test=workload, mode func, corner TT
  drop/VDD      1.646 % (at most 3), 11.5 mV at u_mem_l1/u_macro_0 (40.166, 95.52)
  drop/VSS      2.8526 % (at most 3), 20 mV at u_mem_maps/u_macro_pipe (22.327, 113.088)

At 909 ps the same layout gave 1.50% on VDD and 2.62% on VSS. Power rises
with the clock, and the difference between the rails stays.

Cause
-----

The drop maps of both rails (``build/signoff/grid_before/ir/*.voltage.csv``,
binned by 6 um) agree everywhere but over the upper map,
``u_mem_maps/u_macro_pipe``, at the west end of the macro row. VSS reaches
18 to 20 mV there, VDD 2 to 4 mV. The map stands under the VDD pad whose
centre lies at (22.5, 119.86) um, 2.41 um above the die. Its bars cover the map
from y = 111.86 um up, and the VSS straps on M7 stop 0.5 um short of it. The
map's grid has two VSS straps on M6. The one at y = 111.048 um lies below the
pad and keeps its V6 cuts. The one at y = 113.748 um lies under the pad, has
no cut to M7, and ends at the map's own grid. The map's VSS current therefore
runs through the lower strap and the VSS straps of its bump column to the VSS
pad at (22.5, 69.86) um, 41 um south. Its VDD current goes straight up into the
pad above it.

Fix
---

``flow/bump_pads.tcl`` (commit 6e8a91b) now carries every M6 strap that lies
under a pad of the other net along M6, west and east, to the far edge of the
nearest pad of its own net in the same pad row, if no M6 shape of the other
net comes within the M6 spacing. The bars of that pad then join it by V6
arrays, as they join every M6 strap that they cross. On this outline one
strap qualifies::

  bump pads: VSS M6 strap at y 113.748 carried on from x 1.080 to x 16.494
  bump pads: VSS M6 strap at y 113.748 carried on from x 29.647 to x 55.500

It reaches the clipped VSS pad at the west edge and the VSS pad centred at
x = 47.5 um. The feed points are unchanged (263 on VDD, 253 on VSS), and the
grid check found both nets in one piece.

Results
-------

The layout closed at 833 ps was built twice on 8 threads (4 for the first),
once at commit 37b36e3 with the grid of release 2.0 and once at commit
6e8a91b with the fix. Netlist, flow settings and constraints are the same.

=====================================  ============  ============  ============
Layout                                 Power (mW)    VDD drop      VSS drop
=====================================  ============  ============  ============
release 2.0, at the grade's power      29.74         1.65%         2.85% (20.0 mV)
release 2.1 flow, grid of release 2.0  29.71         1.64%         2.85% (20.0 mV)
release 2.1 flow, grid fixed           29.68         1.64%         1.93% (13.5 mV)
=====================================  ============  ============  ============

The worst VSS point stays at the upper map. The rail now has 1.07 points of
margin, which leaves room for the cells that repair at 833 ps adds (the
standard cells draw about 8 mW of the 29.7 mW). The drop on VDD was not
changed, and no other part of the grid was. The sign-off of the release
(``022_release_2_1.rst``) gives the figures of the final layout.
