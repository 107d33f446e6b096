Release 1.1 functional ECO
==========================

Release 1.1 changes the logic of release 1.0 on its final routed database.
The release 1.0 sources stay as they are, so make still rebuilds the release
1.0 database, and the change is made by a script on a copy of that database.
The RTL and testbench changes are patches in ``eco/``, which ``make
eco-sources`` applies to a copy of the sources in ``build/eco/src``.

Targets
-------

Each target builds the ones above it, and each step saves its own database,
so that make starts again from the first step whose inputs changed.

===================  ==============================================================  =============================
Target               Result                                                          Output
===================  ==============================================================  =============================
``eco-sources``      release 1.0 RTL and testbench with the patches of ``eco/``      ``build/eco/src``
``eco-synth``        the patched RTL, synthesized by the release 1.0 script          ``build/eco/synth/netlist.v``
                     and constraints
``eco-patch``        network edits of the routed database, with a summary and the    ``build/eco/patch``
                     list of nets whose pins change
``eco-read``         release 1.0 database without fillers, the list of its cells     ``build/eco/layout/1_read.*``
                     and places, timing before the ECO
``eco-edit``         edits applied, new cells placed, new scan flops stitched,       ``build/eco/layout/2_edit.*``
                     global routes of the changed nets
``eco-route``        detailed route of the changed nets                              ``build/eco/layout/3_route.*``
``eco-repair``       setup and hold repair of the edited paths, and its own route    ``build/eco/layout/4_repair.*``
``eco-fill``         fillers, and the check that no release 1.0 cell moved           ``build/eco/layout/5_fill.*``
``eco-layout``       final database, netlist, DEF and GDS by the release 1.0         ``build/eco/layout/6_final.*``
                     finishing stages, timing after the ECO
``eco-handoff``      the hand-off views and their checks, by the release 1.0         ``build/eco/handoff``
                     recipe
===================  ==============================================================  =============================

Timing before and after the ECO is reported with extracted parasitics, setup
at SS and hold at FF, in both modes (``build/eco/reports/before.*.rpt`` and
``after.*.rpt``). The sign-off configuration of release 1.1 is
``signoff/mannar_hrw_eco1.toml``.

Patch extraction
----------------

Synthesis does not keep the gates of unchanged logic when the RTL changes.
Flat synthesis maps the same function to other cells (``AO32`` in place of
``OA211``, for example), so the new netlist cannot be compared with the old
one gate by gate. Only register, clock gate and macro names match.

The cones are therefore compared by function. Every leaf of a cone (register
output, clock gate output, macro output and input port) is given the same
4,096 random bits in every netlist, drawn from its name, and each gate is
evaluated on them bitwise. A quarter of the bits lean to 1 and a quarter to 0,
so that wide AND and OR terms also change. A signature holds these bits and a
mask of the leaves that the cone reads. Two nets with equal signatures are
taken to carry the same function.

1. An endpoint changed where its signature differs between the release 1.0
   and release 1.1 netlists. Endpoints are the inputs of registers, clock
   gates and macros, and the output ports.
2. The cone of a changed endpoint is copied from the new netlist, from the
   endpoint towards the leaves. The copy stops at every net whose signature
   is carried by a net of the routed database. Signatures of the database are
   computed on its own netlist, so that repair, resizing and buffers of the
   layout are taken as they are. Nets of gates and registers are preferred to
   nets of buffers, delay cells and ports.
3. A changed endpoint takes its new net at the head of the buffers and delay
   cells that the flow put in front of it. A buffer whose loads all move to
   the same net moves with them, so hold and repair buffers stay in place.
4. Gates of the database left without loads are removed, and so are the nets
   left without pins.
5. The edited netlist is evaluated again, and every endpoint must match the
   new netlist, the scan outputs aside.

Signatures are a simulation, not a proof. The sign-off ``equiv`` check proves
the final netlist against the resynthesized one.

New flops
---------

A new register is placed as the scan flop of its size. After placement it
takes the clock leaf net and the scan enable net of the nearest release 1.0
flop under the same clock gate, and it follows that flop in its scan chain.
The chain description in ``build/eco/layout/scan_chains.txt`` is written
again with the flop in its place, and ``make eco-handoff`` traces the chains
of the hand-off netlist anew. A removed register is taken out of its chain,
and the next flop's scan input takes the removed flop's own.

Placement and routing
---------------------

New cells start at the mean place of the placed cells that they connect to,
leaving out nets with more than 24 pins. Detailed placement then legalizes
them with every release 1.0 cell locked, and the cells get their own status
back afterwards. The router updates the global routes only of the nets that
were edited within one incremental session, so the edits, the placement and
the incremental global route are one step. That session removes the wires of
the nets whose pins changed, and the detailed route then wires them again.

Repair runs at a setup margin of 10 ps and a hold margin just under zero.
Release 1.0 meets setup by 19.7 ps and hold by 7.1 ps on these parasitics,
so only the paths that the edit made are repaired. At a hold margin of zero
the repair also pads release 1.0 paths that meet hold narrowly (160 buffers
on the first run), which is left out. Sizing keeps each cell's footprint,
registers keep their size and no buffer is removed, so that no release 1.0
cell has to move. A flop sized up on the first run was legalized one place
aside. The fill step compares every release 1.0 cell with its place and
orientation in the read step and fails if one moved.

Frozen figures
--------------

The ``[frozen]`` table of the sign-off configuration starts from the release
1.0 layout and keeps its ports, pins, pin order, outline, placement and clock
tree. The release 1.0 gates that the fix removes, and a new flop on the clock
tree, must be listed under ``except`` with the reason. The summary in
``build/eco/patch/summary.txt`` lists both. The goals were set from the
patch's summary before the ECO was run: 53 gates to add, 43 to remove and 129
nets touched gave at most 106 cells added, 43 removed and 258 nets rerouted.
