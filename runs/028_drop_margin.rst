Release 2.3: the drop margin at full load
=========================================

Release 2.2 (run ``026_release_2_2.rst``) signs off at 833 ps with 2.96% of VSS
drop at the upper map, 0.04 points under the specification's limit of 3%. The
drop map of that run (``ir/VSS.current.csv`` and ``ir/VSS.voltage.csv`` of its
``mannar_hrw_1200`` sign-off) was read for the north-west corner, the grid was
changed there, and the new layout (``make gds THREADS=8``) was measured with
``signoff run signoff/mannar_hrw_1200.toml --only power,ir -j 4`` and the same
for ``signoff/mannar_hrw.toml``, each with its own folder.

The grid was changed on the release 2.2 netlist and flow (commit a9d5b62)
without the spare cells of run 027, which were built beside it. The release
run gives the figures of both changes together (run 029).

The drop map
------------

At 833 ps each map draws 2.06 mW (the specification's 1.1 mW and 0.96 mW from
its Liberty view), 2.94 mA at 0.7 V. The cells west of x = 40 um and north of
y = 78 um draw about 1.8 mW more: the delay line's west end 0.61 mW, the input
stage with its packet-in flops 0.38 mW, synthesized logic 0.43 mW, clock
buffers 0.29 mW and the walker 0.08 mW. The upper map reads 20.75 mV and the
lower 20.16 mV. No standard cell reads more than 13.6 mV.

Both maps lie under the VDD pad at (22.5, 119.86) um, whose bars reach down to
y = 111.86 um, so the six VSS straps on M7 of that bump column (x = 16.875 to
29.375 um) stop at y = 111.36 um. The maps' grid is an island on M6, since
pdngen stops the core M6 straps near its edge (x = 12.4 and 33.2 um). The maps'
VSS current therefore leaves by two ways:

=============================================  ===========  ============================
Path                                           Current      Voltage lost
=============================================  ===========  ============================
the six VSS straps on M7, south to the feed    3.95 mA at   16.9 to 18.6 mV from the V6
points at the centre of the VSS pad at         y = 100 um,  row under the upper map
(22.5, 69.86) um                               4.38 mA at   (y = 111.048 um) to the
                                               the pad      feed points
the carried VSS strap on M6 at y = 113.748 um  1.00 mA      15.2 mV on 11.6 um of
(0.288 um), west to the clipped VSS pad                     M6, 0.8 mV inside the pad
the same strap east to the VSS pad at          0.94 mA      14.5 mV on 11.7 um of
(47.5, 119.86) um                                           M6, 1.1 mV inside the pad
=============================================  ===========  ============================

Along the M7 straps the loss is about 3.9 mV inside the pad square (the feed
points lie at its centre), 2.8 mV from the pad's edge to y = 82.4 um, 4.6 mV to
93.2 um, 5.2 mV to 103.9 um and 1.3 mV to 111.0 um. The last 2.2 mV lie between those straps and the
macro's pins (V6, the maps' own M6 and M5, and the M4 pins).

The cause is the lack of a northern path. Under the VDD pad the upper map had
one VSS strap on M6 to the VSS pads of its own row, 12 um away on each side, so
two thirds of both maps' 5.9 mA went 41 um south on M7. The lower map's M6
straps join the same six M7 straps and add to it.

The worst VDD point, 17.2 mV at ``clkbuf_leaf_8__12811_`` (10.098, 110.97),
lies in the same corner, between the west VSS pad and the VDD pad over the
maps, where no M7 strap runs (x = 5.5 to 14.5 um). The core VDD strap on M6 at
y = 114.453 um stopped at the maps' grid at x = 12.24 um, 2.3 um short of the
VDD pad, and its other end lies under the west VSS pad, so it had no V6 cut at
all. The corner's cells drew their VDD through one V6 array at (3.125, 103.653)
um (0.215 mA) and the strap below.

Fix
---

``flow/pdn.tcl`` gives each map's grid two more VSS straps on M6 of the grid's
width (0.288 um), 1.854 and 5.098 um above the macro's lower edge, between its
pairs. Over the upper map they lie under the VDD pad, and the existing rule of
``flow/bump_pads.tcl`` carries them to the VSS pads west and east. Over the
lower map they join the column's VSS straps on M7. ``flow/bump_pads.tcl`` now
also carries a run of M6 that ends short of a pad of its own net, with no pad
of the other net between, on to that pad's centre. On this outline that joins
the two pieces of the core VDD strap at y = 114.453 um through the VDD pad over
the maps. The floorplan log::

  bump pads: VSS M6 strap at y 115.450 carried on from x 1.080 to x 16.494
  bump pads: VSS M6 strap at y 115.450 carried on from x 29.647 to x 55.500
  bump pads: VSS M6 strap at y 112.206 carried on from x 1.080 to x 16.494
  bump pads: VSS M6 strap at y 112.206 carried on from x 29.647 to x 55.500
  bump pads: VSS M6 strap at y 113.748 carried on from x 1.080 to x 16.494
  bump pads: VSS M6 strap at y 113.748 carried on from x 29.647 to x 55.500
  bump pads: VDD M6 strap at y 114.453 carried on from x 12.240 to x 22.500
  bump pads: VDD M6 strap at y 114.453 carried on from x 22.500 to x 33.096

Both nets pass the grid check, and ``make check-floorplan`` passes, with the
feed points regenerated from the new floorplan equal to
``signoff/mannar_hrw.sources.toml``. The pads, their bars and the bump lattice
are unchanged.

Three grids were tried:

1. Two straps of 0.544 um at 1.854 and 4.648 um. Global routing left one
   overflowed edge on M2 at (113.4, 51.9) um in the shift network, 58 um from
   the nearest changed strap. The routability-driven placement takes the grid
   into its routing estimate, ran one inflation round fewer and placed anew.
   The layout was not routed.
2. One strap of 0.288 um midway between each pair (1.854 and 4.554 um). Global
   routing ended without overflow, but the hold ECO's router left 128 markers:
   124 V6 cut shorts and 4 rect-only on M6 along y = 114.8 to 115.0 um. The
   strap at y = 114.906 um partly overlapped the core VSS strap at 114.837 um
   beside the VSS pads, so the bars drew two overlapping V6 arrays.
3. The higher strap moved to 5.098 um (y = 115.450 um on the upper map), 0.325
   um clear of the core strap. This is the layout measured below. A second
   ``make gds THREADS=8`` of the same sources gave the same final DEF.

Results
-------

At full load, with the same power as release 2.2 (56.70 mW at 833 ps and
51.91 mW at 909 ps)::

  1.2 GHz  drop/VDD 2.0449 % (at most 3), 14.3 mV at clkbuf_leaf_7__12798_ (52.758, 33.21)
           drop/VSS 2.0877 % (at most 3), 14.6 mV at u_mem_maps/u_macro_tc (22.327, 105.984)
  1.1 GHz  drop/VDD 1.8744 % (at most 3), 13.1 mV at clkbuf_leaf_7__12798_ (52.758, 33.21)
           drop/VSS 1.9151 % (at most 3), 13.4 mV at u_mem_maps/u_macro_tc (22.327, 105.984)

=======  =====  ===========================  ===========================
Grade    Rail   Release 2.2 (run 026)        This run
=======  =====  ===========================  ===========================
833 ps   VDD    17.2 mV, 2.46%, NW corner    14.3 mV, 2.04%, centre-west
                cells (10.1, 111.0)          cells (52.8, 33.2)
833 ps   VSS    20.8 mV, 2.96%, upper map    14.6 mV, 2.09%, lower map
909 ps   VDD    15.8 mV, 2.25%, NW corner    13.1 mV, 1.87%, centre-west
                cells (10.1, 111.0)          cells (52.8, 33.2)
909 ps   VSS    19.0 mV, 2.72%, upper map    13.4 mV, 1.92%, lower map
=======  =====  ===========================  ===========================

At 833 ps the upper map now reads 13.4 mV on VSS and the lower 14.6 mV. The
three carried straps take 3.39 mA to the northern VSS pads (1.74 mA west, 1.65
mA east) and 2.50 mA goes south on M7 at y = 100 um. The north-west corner's
cells read at most 9.5 mV on VDD. The worst VDD point is no longer in that
corner, and the lower map's VSS is 1 mV above the worst standard cell (13.6 mV
at (35.8, 44.3) um).

Global routing used 33.06% of M6 (a resource of 400,932 against 402,558 in
release 2.2) and ended without overflow. The flow's timing at 833 ps:

====================================  ==================  ==================
Stage                                 Release 2.2         This run
====================================  ==================  ==================
global route, setup                   +12.39 ps           +9.41 ps
detailed route, setup and hold        +21.47, -1.26 ps    +11.99, +1.90 ps
after the hold ECO, setup and hold    +21.46, +6.59 ps    +11.99, +6.56 ps
hold ECO cells, func and scan         172, none           270, 5
====================================  ==================  ==================

Setup stays positive but has 9.5 ps less than release 2.2 after routing. The
grid change moved the placement (attempt 1 above), so the paths differ.

Not checked
-----------

The rest of the sign-off (timing, electrical, routing, DRC and LVS) was not run
on this layout, nor the idle ratio, the hold cells by class or the release with
spare cells, which places the design again and must be judged at its own global
route and drop check. The drop rests on the specification's macro power and
typical-only macro models, as before.
