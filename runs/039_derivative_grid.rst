Release 3.2: the derivative's grid at 3 mW a macro
==================================================

Release 3.1's derivative read 3.05% on VDD with every ``fakeram7_128x64`` at
3 mW (run 035), over the 3% limit. Release 3.2 changes the grid over its
macro row alone, on M5, M6 and V4 to V6, so that the M7 straps, pads, feed
points and the abstract stay the base's. Each drop figure below is the
sign-off's ``ir`` check (``signoff run ... --only power,ir``) with a copy of
the grade's limits in the build folder that puts every ``fakeram7_128x64`` at
3 mW, on the derivative's layout of the release 3.2 flow; the committed limits
are not touched.

==============================================  ===============  =====================  ======================
Grid over the table macros                      Global route     Drop at 3 mW,          Drop at 3 mW,
                                                                 1.2 GHz grade          1.1 GHz grade
==============================================  ===============  =====================  ======================
release 3.1: M5 every 2.7 um, the core's M6     no overflow      VDD 3.05% (run 035)    not run
M6 pairs 2.7, 5.4 and 8.1 um above each core    no overflow      not run: the ECO's     not run
pair, in a grid of the macros' own                               route left 100 V6
                                                                 cut shorts
M6 pairs 2.7 and 5.4 um above each core pair    no overflow      VDD 9.22%, VSS 9.34%   VDD 9.17%, VSS 9.29%
M5 every 1.35 um, the core's M6 (kept)          no overflow      VDD 2.72%, VSS 2.65%   VDD 2.70%, VSS 2.63%
==============================================  ===============  =====================  ======================

A macro grid's M6 straps take the core grid's M6 straps off the macros: the
core pairs at 82.05, 92.85 and 103.65 um were gone over the level-1 stacks,
and the grid's own straps span the macros alone, so the macro row lost its M6
path to the M7 straps beyond each macro and the drop tripled. The third pair
(8.1 um above) lay 0.07 um off the VSS strap that ``flow/bump_pads.tcl``
carries over the upper level-1 stack to the pads, and the partly overlapping
straps got overlapping V6 arrays, which the hold ECO's route reported as cut
shorts.

The grid kept gives the table macros M5 straps every 1.35 um (``PDN_TABLE_CELLS``,
``PDN_TABLE_M5_PITCH`` in the derivative's settings), twice the density of
the other macros', which doubles the V4 cuts onto their M4 supply pins and the
V5 cuts up to the core M6 straps. The global routes of the four layouts ended
with no overflow; the router's intermediate report counted 1 overflowing track
on the release 3.1 grid with the new flow and 3 with the dense M5. The drop
above was first read on a layout whose scan stitch later changed, and again on
the derivative's layouts of commits 0e3015e and a726acb, the latter the one
that the release builds: each time VDD 2.72% and VSS 2.65% at 1.2 GHz and VDD
2.70% and VSS 2.63% at 1.1 GHz, worst at ``u_mem_l1/u_macro_0`` and
``u_mem_l1/u_macro_2``.
The drop at the limits' power is in the release record.
