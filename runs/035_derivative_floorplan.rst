Release 3.1: the derivative's floorplan, drop and first timing
==============================================================

The derivative builds the release 3.0 netlist with the level-1 and level-2
wrappers of ``rtl/m128`` and four ``fakeram7_128x64`` behind each, in the
release 3.0 outline, pins and bump lattice (``make PRODUCT=m128``, under
``build/m128``). This record covers the runs that set its floorplan, the drop
runs made before any timing work, and the sign-off's timing of its first
closed layout.

Synthesis
---------

The first synthesis gives 32,649 cells against release 3.0's 32,376, 273
more. Of these, 4 are macros (eight ``fakeram7_128x64`` in place of four
``fakeram_256x64``), 4 are clock gates (one for each added macro), and 2 are flops (each
table's select register holds two bits, not one). The rest, 263 cells, is
logic: the two 64-bit read selects take four inputs where the base's take
two, which adds about one cell a bit, and the bank decode and gate enables
grow from two terms to four a table. The mapping of the other logic moved
too, by up to 327 cells of one kind, which cancel to the figure above.
Registers rose from 12,407 to 12,409 and starting utilization to 46.60%
(release 3.0: 46.04%).

Macro row
---------

Each table's four macros stand as two stacked pairs, mirror images whose pins
face one channel, in the lookup order of the base (maps, level 1, level 2,
next hop). A stacked pair reaches 44.32 um below the north core edge, 2.3 um
deeper than a 256-word macro. About 336 nets leave the channel between two
facing pairs (64 write data and 7 address bits and a write enable shared by
the four macros, 256 read data bits, four chip enables and four clocks),
against about 205 from a base pair whose 6 um channel routes cleanly, which
asks for 6 x 336 / 205 = 9.8 um. The runs below judged that width and its
neighbours on the global route's overflow:

=========================================  ===================================  =========  ==========
Run (through global route)                 Overflow after repair                Row ends   Spares
=========================================  ===================================  =========  ==========
9.8 um, placement density 0.60             1 M4 track in the shift network      145.47 um  512
                                           at (70.7, 26.8) um
the same, 60 rounds of congestion repair   1 track, the same edge               145.47 um  512
in place of 30
9.8 um, density 0.56, halos of half the    none                                 145.47 um  496
channel (drop runs below)
9.8 um, density 0.56, usual halo, strip    none                                 145.47 um  576
of rows open in each channel
the same, pads' M7 blockage 0.072 um       1 track at the north edge over the   145.47 um  576
wider                                      next-hop macro, (143.6, 115.1) um
7.9 um, density 0.56, halos of half the    none                                 141.58 um  512
channel, pad blockage 0.072 um wider
=========================================  ===================================  =========  ==========

No channel edge overflowed in any run, so the channel was not what limited
it. The first overflow lay in the shift network, far from the macro row,
where the window around it held 690 cells against 574 in the base, since the
deeper row and wider channels take about 400 um2 of rows; more rounds of
repair did not move it, and a target density of 0.56 in place of 0.60 spread
the cells. At 9.8 um the row ends 145.47 um from the west edge, under the
first 3.7 um of the base's north pin stretch (from 141.798 um), which the
derivative keeps so that its abstract stays the base's. Those pins' nets then
pass over the next-hop macro, and the global route overflowed there once the
pads' blockage grew. A channel of 7.9 um, 32% wider than the base's, is the
widest that keeps the row west of the pins, and its route has no overflow.

The row cutting gives a macro its widest halo on every side. With the usual
3 um halo a strip of rows stayed in each channel, where a macro gate fixed
under the channel blockage failed legalization, and with the strip left open
the spare rule found cells there 51.7 um from any cluster. The stacks
therefore take a halo of half the channel (3.95 um), which leaves the
channels without rows as the base's pairs do, and the spare lattice keeps 28
lattice clusters and 4 unit clusters, 512 spares, 1.25% of the placed cells.

The first routed layout put an M7 wire 0.02 um from a pad square, inside the
0.072 um that the floorplan check holds signals off a pad, where the base's
layouts have none. The pads' M7 blockage therefore reaches 0.072 um beyond
each square in the derivative (``PAD_BLOCKAGE_MARGIN``), and the base keeps
its released blockage.

Drop before timing
------------------

The static drop was run with ``signoff run ... --only power,ir`` on the first
routed layout of this floorplan (density 0.56, half-channel halos), before
any timing work, at the 1.2 GHz
grade's power (2.2 mW for each ``fakeram7_128x64``, from the derivative's
limits), and again with a copy of those limits in the build folder that puts
every ``fakeram7_128x64`` at 3 mW:

===================  ==========================  ==========================  ===========
Macro power          VDD                         VSS                         Total power
===================  ==========================  ==========================  ===========
2.2 mW (limits)      2.28%, 16.0 mV at           2.30%, 16.1 mV at           62.5 mW
                     ``u_mem_l1/u_macro_0``      ``u_mem_l2/u_macro_1``
3 mW                 2.97%, 20.8 mV at the       3.00%, 21.0 mV at the       68.9 mW
                     same macro                  same macro
===================  ==========================  ==========================  ===========

The 3 mW run was repeated on the 7.9 um floorplan kept, after its sign-off:
VDD 3.05% (21.3 mV at ``u_mem_l1/u_macro_0``) and VSS 2.94%, 68.6 mW, so
there the limit is passed by 0.05 points.

At the limits' power the worst rail is 2.30%, inside the 2.8% goal, so the
grid is left as the base's. The worst points moved from the maps (release
3.0: 2.08% VSS at 833 ps) to the level-1 and level-2 stacks. At 3 mW a macro
the drop reaches the 3% limit, so the 2.2 mW figure carries 0.7 points of the
margin.

First timing
------------

On the first layout of the 9.8 um floorplan, and on the 7.9 um floorplan
kept, both with the hold ECO of release 3.0, the sign-off's ``slack`` and
``electrical`` checks read:

==========================  ====================  ====================
Figure                      9.8 um, first layout  7.9 um, kept
==========================  ====================  ====================
setup at SS, 909 ps         +94.5 ps              +116.9 ps
setup at SS, 833 ps         +18.5 ps              +40.9 ps
hold at FF                  +4.92 ps              +5.25 ps
electrical                  13 of 13              13 of 13
==========================  ====================  ====================

The derivative's abstract equals the base's in size, 1,365 signal pins with
their shapes and order, and 12 VDD and 12 VSS pads on M7 (``make PRODUCT=m128
check-abstract`` against the release 3.0 working build), and a copy of the
base's with ``s_axis_tvalid`` one track north fails on that pin alone.

Sign-off
--------

``make PRODUCT=m128 signoff-product SIGNOFF_FLAGS=--record`` on commit b6803d2
in the working build gave::

  SIGNOFF PASS mannar_hrw_m128: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mannar_hrw_1200_m128: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with the drop at 2.14% (VDD) and 2.06% (VSS) at 909 ps and 2.34% and 2.24% at
833 ps, 57.0 and 62.2 mW, 3,270 hold cells, the registers' mean clock
arrival at 262.7 ps at SS (midway), the idle ratio 3.2% at both grades and
12,409 flops through the scan shift simulation. The base rebuilt with the
two-product flow gave cells, shapes and views equal to ``eco/base_3_0.digest``.
The routed layout is ``035_routed_layout.png`` and its floorplan
``doc/layout_floorplan_m128.png`` (``make PRODUCT=m128 picture-routed
picture-floorplan``).

Not checked here: the macro clock offsets keep the base's values per
wrapper, and the paths through the four-way selects were not read one by
one, since every class met at both grades.
