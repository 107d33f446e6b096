Mannar-HRW integration notes
============================

Mannar-HRW is a flat hard block, ``mannar_hrw``, placed once in each of the 32
egress pipelines. Its ports and registers are given in the Mannar-HRW
interface specification and its function in the Mannar-HRW specification.
These notes give what the chip must provide around it. Release 3.3 keeps the
outline, pins, bump lattice, pads, clocks and port budgets of release 2.3, and
places and routes the block afresh with ordered stage clocks, so its insertion
delays, reference registers, timing models and scan order are those of its
own layout. The figures below come from the hand-off of the release 3.3
sources built in the working build by the flow that the release run repeats
(``runs/042_release_3_3.rst``), unless they name another. What each release changed for the chip is given in the release
notes.

Outline and pins
----------------

==================  ===========================================================
Item                Value
==================  ===========================================================
Die                 176.175 x 117.450 um (20,691.8 um2), long side west to east
Core                173.988 x 115.290 um (427 rows), lower left corner at
                    (1.080, 1.080) um
Layers              M1 to M7 for signals and supplies, nothing above M7
Packet in           west edge, ``tdata`` bits north to south in byte order,
                    TUSER, TVALID, TREADY and TLAST at the north end
Packet out          east edge, in the same order as packet in
Register port       north edge, east of the macro row
Clocks and resets   north edge, clock pins at the middle
Scan                north edge
==================  ===========================================================

The outline was fixed at RTL freeze, and the flow takes it from
``FLOORPLAN_DIE`` in ``flow/config.mk``. The die and core above are those of
the floorplan of the release 3.3 layout, as in release 2.0 (``DIEAREA`` and the rows of
``build/layout/2_floorplan.def``).

Clocks and resets
-----------------

==============  ======================  ======================  ======================
Clock           ``func``, 1.1 GHz       ``func``, 1.2 GHz       ``scan``
==============  ======================  ======================  ======================
``core_clk``    909 ps                  833 ps                  10,000 ps (100 MHz)
``axil_clk``    1,818 ps (550 MHz)      1,666 ps (600 MHz)      10,000 ps (100 MHz)
==============  ======================  ======================  ======================

A part of either grade must get the functional constraints of its grade
(``mannar_hrw_func.sdc`` or ``mannar_hrw_1200_func.sdc``). The two differ only
in the periods.

``axil_clk`` must come from the same source as ``core_clk``, divided by two,
with rising edges aligned, because paths between the two are timed as
synchronous and have no synchronizer. In ``scan`` mode the two clocks are
edge aligned as well. Both resets are synchronous and active low and must each
be held low for at least 16 rising edges of ``core_clk`` (8 of ``axil_clk``)
with the clocks running. ``core_rst_n`` must be asserted together with a reset
of the stream ports of both neighbours. After it the block takes the next beat
on packet in as the first beat of a frame, so the traffic manager must resume
at a frame boundary. A frame that was partly sent on packet out is cut without
TLAST, so the MAC must discard the frame that it has open, or it joins the next
frame to it and sends both as one with a good FCS.

Clock insertion delay
---------------------

``make report-insertion``, which ``make handoff`` also runs, gives the clock
arrival at every rising-edge register clock pin of the routed block, and at
the macro clock pins apart, in ``build/reports/insertion_ss.rpt`` and
``insertion_ff.rpt``. Each corner is timed in a session of its own, with only
that corner's libraries, the corner's hand-off SPEF and the functional
constraints, and with the clocks propagated. Arrivals count from the edge at
the clock pin of the block, which the driving cell of Port constraints drives.
The table gives the late arrival in ps, with the 5% derate, as ``make
check-arrival`` reads it. The figures come from the routed database and
hand-off of release 3.3. Arrivals do not depend on the grade.

============  =========  ======  =======  =======  =======  =======  =======  =======
Clock         Sinks      Pins    SS mean  SS min   SS max   FF mean  FF min   FF max
============  =========  ======  =======  =======  =======  =======  =======  =======
``core_clk``  registers  12,332  277.7    245.4    315.6    159.6    140.4    183.7
``core_clk``  macros     8       329.6    309.3    377.3    183.4    169.0    210.4
``axil_clk``  registers  107     316.2    315.7    316.5    180.6    180.2    181.0
============  =========  ======  =======  =======  =======  =======  =======  =======

The macros' clocks pass through the clock gates of their wrappers, each moved
up the tree to a planned offset from the register mean (0 to 60 ps at SS, see
the Mannar-HRW specification, Clock gates and hold), so they arrive about
52 ps after the registers at SS on average. The registers of the stage copy
groups stand in a planned order, the head latest and stage 6 about 38 ps
earlier at SS (the Mannar-HRW specification, Stage clock order), which widens
the spread of the register arrivals. The early arrivals, which the hold
checks use, are in the same reports.

The port budgets of Port constraints count from the block's mean register
clock arrival. That mean is taken over the registers alone, without the macros,
and each register's arrival is midway between its early and late arrival. The
constraints time every port against the register nearest the mean, which the
hand-off SDC files name as the reference pin of each budget
(``u_output/head[178]$_DFF_P_/CLK`` on ``core_clk`` and
``u_axil/rdata_q[20]$_DFFE_PP_/CLK`` on ``axil_clk``), the same in the
files of both grades. The register is chosen at SS; at FF the ``core_clk``
one stands 2.2 ps before the FF mean, so the hold budgets count from that
much earlier.

============  ============  ============
Clock         SS mean (ps)  FF mean (ps)
============  ============  ============
``core_clk``  258.6         149.1
``axil_clk``  297.2         170.2
============  ============  ============

The chip must therefore clock the traffic manager's packet-in registers and the
MAC's packet-out registers so that ``core_clk`` reaches them 258.6 ps after it
reaches the block's ``core_clk`` pin at SS, and 149.1 ps after at FF. The
registers that drive and take the register port must see ``axil_clk`` 297.2 ps
after the block's ``axil_clk`` pin at SS, and 170.2 ps after at FF, in both
grades. An earlier
or later clock at those registers adds to or takes from the port budgets, in
setup or in hold.

Port constraints
----------------

The block is timed with every input driven by a ``BUFx4_ASAP7_75t_L`` and
every output loaded with 4 fF, in both modes, and the hand-off SDC files carry
the same drive and load. The timing models are written without the driving
cell (see Hand-off views), so the chip's own driver at each input is timed at
the chip level. Each budget below is the maximum delay outside the block,
counted from the clock arrival at the block's reference register (see Clock
insertion delay). Every minimum delay is 0 ps. Uncertainty is 27 ps for setup
and 8 ps for hold in both modes.

The traffic manager is far from the block and the MAC abuts it, so packet in
has the larger budget. The budgets are the same in both grades, except that
scan ports have 40% of their clock period in ``func`` mode (the 1.2 GHz
figure in parentheses), and in ``scan`` mode every port has 40% of the 10,000 ps shift period.
``scan_en`` is held by case analysis and has no budget.

==================================  =========  ============  =============  =============
Ports                               Direction  Clock         ``func`` (ps)  ``scan`` (ps)
==================================  =========  ============  =============  =============
``s_axis_*`` but ``s_axis_tready``  in         ``core_clk``  455            4,000
``s_axis_tready``                   out        ``core_clk``  455            4,000
``m_axis_*`` but ``m_axis_tready``  out        ``core_clk``  365            4,000
``m_axis_tready``                   in         ``core_clk``  365            4,000
``core_rst_n``                      in         ``core_clk``  455            4,000
``s_axil_*`` inputs                 in         ``axil_clk``  900            4,000
``s_axil_*`` outputs                out        ``axil_clk``  900            4,000
``axil_rst_n``                      in         ``axil_clk``  900            4,000
``scan_in[14:0]``                   in         ``core_clk``  363.6 (333.2)  4,000
``scan_out[14:0]``                  out        ``core_clk``  363.6 (333.2)  4,000
``scan_in[15]``                     in         ``axil_clk``  727.2 (666.4)  4,000
``scan_out[15]``                    out        ``axil_clk``  727.2 (666.4)  4,000
``scan_en``                         in                       held at 0      held at 1
==================================  =========  ============  =============  =============

Tables
------

Table contents are not initialized at power-up and survive both resets.
Software must write every level-1 entry (at least its valid bit) and every
entry that a valid entry points to before traffic is enabled, since a frame
that meets an uninitialized entry is rewritten by whatever it holds.

Power
-----

The block is fed from the chip's bumps on M7. Bumps are assumed in rows 50 um
apart, VDD and VSS alternating every 25 um along a row and the pattern shifted
by 25 um from row to row, each on a 16 um square pad on M7. The block draws
these pads itself, and the chip's pads must coincide with them. The block must
be placed so that a VDD pad centre lies 22.5 um east and 19.86 um north of
its origin, which puts a row of pads 2.41 um north of the die's north edge.
The table gives the pads as the abstract and the routed layout of release 3.3
draw them, as those of release 2.3 did.

==========================  ========================================================
Item                        Value
==========================  ========================================================
Pad                         16 x 16 um on M7, VDD or VSS
Pad drawing                 up to 25 vertical bars, 0.544 um wide, 0.625 um pitch
Pads on the die             12 VDD and 12 VSS, 12 of them cut by the die edge
Other net's M7 straps       stop 0.5 um short of the pad, no V6 under that part
==========================  ========================================================

The kit's rules allow no M7 shape wider than 0.64 um, so a pad is drawn as bars
of its own net rather than as one square. Over a pad the six straps of the pad's
own net run on, the six of the other net are cut, and bars fill the rest of the
square. Each bar joins the M6 straps of its net below it. Where a pad crosses
the core edge only the bars inside the core are drawn, and the rest of the pad
on the die is an M7 routing blockage. No signal runs on M7 over a pad. The bars
are the block's VDD and VSS pins, one port for each pad, in the GDS and in the
abstract. A chip pad drawn over the whole square and placed up to 0.4 um off it
still keeps the M7 spacing to the cut straps.

The drop is signed off on exactly that lattice, with a feed point on every bar
of every pad, and the specification's limit of 3% per rail is the block's own
share. The chip's drop above the bumps adds to it.

Scan
----

There are 16 chains. Chains 0 to 14 hold the 12,300 ``core_clk`` flops, 820
each, the ``CONTROL`` flop among them, and chain 15 holds the 107 ``axil_clk``
flops. ``scan_en`` must be 0 in operation.

The chains are stitched through whole clock-gate groups. The scan flops of each
clock are grouped by the clock gate above them, with the flops under no gate as
one more group. The groups are laid end to end from west to east by the mean x
of their flops and cut into chains of equal count, so a chain changes gate only
at a group border. This leaves few scan links between gated branches of the
clock tree, because such a link shares only the root of the tree and needs hold
cells at FF. The release 3.3 layout has 39 of them over the 15 ``core_clk``
chains and none on chain 15. Each chain runs south from its scan input and
back north to its scan output, so both ends lie among its northernmost flops,
near the scan ports on the north edge. Where a chain's first and last groups
reach its northern fifth, it runs through its groups from the latest planned
clock to the earliest (release 3.3; 6 of the 15 ``core_clk`` chains), so that
no link between groups is launched earlier than it is captured.

The scan flops of the kit have an inverting output, so a chain inverts what it
shifts when its flops and the inverters between them add up to an odd number.
In the base's release 3.3 layout chain 15 alone inverts (in the
derivative's, chains 0, 7 and 15). The flow
writes the order of every chain to ``build/layout/scan_chains.txt``.

Spare cells
-----------

From release 2.3 the layout holds 512 spare cells in 32 clusters of 16, placed
over the whole standard-cell area so that every cell lies within 20 um of a
cluster. They let a later change of the function be made as a metal
revision, with every cell and every base layer of the released layout kept.
Each cluster has two inverters, two buffers, two NAND2, two NOR2, an AOI22,
an OAI22, an XNOR2, an AND2, an OR2, one scan flop and one tie cell of each
value, with every input on one of the cluster's tie cells and every output
open. The spare flops are sinks of the ungated ``core_clk`` tree and lie on
no scan chain. The cells are named ``spare_CLUSTER_KIND`` (for example
``spare_r2c3_nand1``) in the netlist, the DEF and the GDS, and draw only
leakage and, for the flops, clock power, which the sign-off's power figures
include.

``make spare-report`` lists the clusters with their centres and free cells by
type (``build/reports/spares.rpt``) and every spare cell with its place,
orientation and state (``build/reports/spares.tsv``). ``make base-digest``
writes the digest of the layout's base, every cell's master, place and
orientation and every shape on M5 to M7 and V4 to V6. The copies of
release 3.3 are kept as ``eco/base_3_3.digest``,
``eco/spares_3_3.rpt`` and ``eco/spares_3_3.tsv`` (those of releases 3.2 and
3.0 beside them), and a metal revision must
start from a rebuilt database whose digest equals the committed one. The digest also covers the
kit's LEF files of the masters in use and its GDS libraries, so a rebuild on
changed kit views fails it.

Hand-off views
--------------

``make handoff`` writes the views of the block to ``build/handoff`` from the
routed database of the final stage. The GDS and netlist are copies of the
flow's files, and the scan chain description is traced from that netlist. The
abstract, parasitics, timing models and constraints are written by the
place-and-route tool, each corner and each mode in a session of its own.

================================  ==============================================================
File                              Contents
================================  ==============================================================
``mannar_hrw.gds``                the routed layout with the cells merged, nothing above M7
``mannar_hrw.lef``                abstract: outline, pins on their layers, obstructions
``mannar_hrw.v``                  the routed netlist, without filler and tap cells
``mannar_hrw_ss.lib``             timing model at SS (0.63 V, 100 C), library ``mannar_hrw_ss``
``mannar_hrw_ff.lib``             timing model at FF (0.77 V, 0 C), library ``mannar_hrw_ff``
``mannar_hrw_ss.spef``            extracted parasitics that the SS model was timed with
``mannar_hrw_ff.spef``            extracted parasitics that the FF model was timed with
``mannar_hrw_func.sdc``           functional mode constraints of the 1.1 GHz grade
``mannar_hrw_1200_func.sdc``      functional mode constraints of the 1.2 GHz grade
``mannar_hrw_scan.sdc``           scan shift mode constraints
``mannar_hrw_scan_chains.txt``    scan chain description traced from ``mannar_hrw.v``: scan
                                  enable, shift frequency, ports, clock, length and inversions
                                  of each chain, and its flops from scan input to scan output
``stack_trim.py``                 the script that builds the seven-metal platform from the kit
``MANIFEST``                      SHA-256 of every file above, for ``sha256sum -c``
================================  ==============================================================

In the hand-off of the release 3.3 layout, as of release 2.3, the abstract has 1,365 signal pins,
1,222 of them on M4 along the west and east edges and 143 on M5 along the north
edge, and the bars of the bump pads on M7 as VDD and VSS pins, with one port for
each of the 12 pads of a net. Every layer from M1 to M7 is obstructed over the whole
outline, because the block's own wiring and power grid use all seven, so the
chip routes nothing across the block. The implant layers that the writer also
obstructs are removed from the file.

The derivative with 128-word table macros (release 3.1) is placed in the same
slot as the base, so its abstract must match the base's. ``make
check-abstract`` compares ``ABSTRACT`` (by default
``build/m128/handoff/mannar_hrw.lef``) with ``ABSTRACT_REFERENCE`` (by default
``build/handoff/mannar_hrw.lef``). The macro's size, class, origin and symmetry
must be equal. Every signal pin must have the same name, direction and use,
must be listed in the same order, and must have the same shapes on the same
layers in every port, with coordinates compared as numbers and without a
tolerance. Of the VDD and VSS pins only the M7 shapes are compared, port by
port, so the pads must be drawn with the same bars. Obstructions and supply
shapes below M7 are not compared, because the derivative's grid may differ
over its macro row on M5 and M6. The check prints a pass or FAIL line for each
rule and also fails on a file that it cannot parse, on an empty signal pin
list and on a missing size or supply pin. The same target runs it on a copy of
the reference with ``s_axis_tvalid`` moved one M4 track north, which must fail
on that pin alone.

Each timing model is written in a session that has only its own corner's
libraries loaded. The parasitics are extracted afresh in that session and
written to the SPEF file, which is then read back, so that the model is timed
from exactly the file that is handed off. ASAP7's extraction rules hold a
single process model, so both SPEF files carry the same wire resistance and
capacitance, and they differ only in the last digits of a few values. The
models describe the functional mode. They are written from the functional
constraints of the 1.1 GHz grade with the ports' ``set_driving_cell`` removed,
to avoid a model
whose arcs hold the delay of a driver outside the block. The arcs do not
depend on the period, so both grades take the same models. Their arcs count from
the clock ports, so clock-to-output and the input checks include the block's
clock tree. The models' clock tree arcs of the release 3.3 layout are given
below at an ideal clock edge (0 ps transition at the clock pin). They carry no
derate, so they differ from the arrivals under Clock insertion delay.

============  ===========  ===========  ===========  ===========
Clock         SS min (ps)  SS max (ps)  FF min (ps)  FF max (ps)
============  ===========  ===========  ===========  ===========
``core_clk``  199.4        337.1        118.6        191.5
``axil_clk``  278.1        286.8        161.3        165.9
============  ===========  ===========  ===========  ===========

The three SDC files are the mode constraints in ``constraints/`` as the timer
reads them on the routed block with the SS parasitics, written back out as
plain SDC. Every port budget then names the register clock pin that the
constraints chose as its reference, the clocks are propagated, and the files
need neither the project's port groups nor the sign-off procedures that the
source files use. Times are in ps and loads in fF.

``make check-handoff``, which ``make handoff`` runs, reads both Liberty files
with OpenSTA and requires that they, the abstract and the netlist have the same
ports with the same directions, that the abstract names no layer outside M1 to
M7 and the vias between them, and that the worst clock-to-output of the FF
model lies below that of the SS model. It also requires that the functional
constraints of each grade create both clocks with the grade's periods and
carry the packet-in, packet-out and register port budgets. It must also fail
on a copy of the abstract without ``scan_en``, with the SS model given as the
FF one and with the 1.2 GHz constraints carrying the 909 ps period. The
figures below are read from the models of the release 3.3 layout at 20 ps
input transition and a 4 fF load, the larger of the rising and falling
values.

========================  =========  =========
Output                    SS (ps)    FF (ps)
========================  =========  =========
``m_axis_tvalid``         476.9      272.1
``m_axis_tdata[0]``       408.0      224.7
``m_axis_tdata[511]``     397.9      218.4
``s_axis_tready``         424.7      242.3
``s_axil_rdata[0]``       548.1      299.0
========================  =========  =========

========================  ============  ============  ===========  ===========
Input                     setup SS      setup FF      hold SS      hold FF
========================  ============  ============  ===========  ===========
``s_axis_tvalid``         30.4          14.6          189.8        114.7
``s_axis_tdata[0]``       -50.9         -40.0         171.2        108.0
``m_axis_tready``         86.6          36.8          183.5        115.4
``s_axil_wdata[0]``       -125.9        -82.0         212.9        131.8
``core_rst_n``            19.6          8.3           173.8        109.6
========================  ============  ============  ===========  ===========

The worst clock-to-output, as ``make check-handoff`` reads it, is 556.0 ps at
``s_axil_bresp[1]`` in the SS model and 308.0 ps at the same port in the FF
model, on the register port with its budget of 900 ps.

Scan chain description
----------------------

``mannar_hrw_scan_chains.txt`` gives the chains as they stand in the hand-off
netlist. ``make handoff`` traces them in ``mannar_hrw.v`` from each
``scan_in`` port, through buffers and inverters, to the scan input of a scan
flop, from its output to the next flop and so on to a ``scan_out`` port. A
chain's clock is the port that the clock pins of its flops lead back to
through the clock tree and its gates. The shift frequency is taken from the
scan mode constraints.

The file is plain text, one record a line, with fields separated by spaces.
Five header lines come first. Each chain then has one line, followed by one
line for each of its flops in shift order, from the scan input to the scan
output.

=====================  ===================================================================
Record                 Fields
=====================  ===================================================================
``design``             block name
``scan_enable``        port, then ``active`` and the value that selects shift
``shift_frequency``    shift clock frequency of every chain, then ``MHz``
``chains``             number of chains, then ``flops`` and the number of stitched scan flops
``unstitched``         number of spare scan flops that no chain holds (from release 2.3)
``chain``              chain number, then the keyword and value pairs ``in`` (scan input
                       port), ``out`` (scan output port), ``clock`` (clock port),
                       ``length`` (flops), ``inversions`` and ``inverts`` (``yes`` or ``no``)
``flop``               chain number, position from 0 at the scan input, instance name,
                       cell, and the inversions from the scan input port to its scan input
``spare``              instance name and cell of an unstitched spare flop, after the chains
=====================  ===================================================================

Instance names are those of the netlist without the Verilog escape character.
The scan flops of the kit pass on their scan input inverted, so every flop
counts as one inversion, as does every inverter between two flops. The value
that a flop captures is the bit at the scan input port inverted as many times
as its ``flop`` record gives. It reaches the scan output port inverted the
chain's ``inversions`` less that number of times. A chain that ``inverts``
shifts out the complement of what was shifted in. The start of the file of the
release 3.3 layout:

.. code-block:: text

   design mannar_hrw
   scan_enable scan_en active 1
   shift_frequency 100 MHz
   chains 16 flops 12407
   unstitched 32
   chain 0 in scan_in[0] out scan_out[0] clock core_clk length 820 inversions 822 inverts no
   flop 0 0 u_input/head_data[24]$_DFF_P_ SDFHx1_ASAP7_75t_L 0
   flop 0 1 u_input/head_data[27]$_DFF_P_ SDFHx1_ASAP7_75t_L 1

``make check-handoff`` traces the chains of the netlist again with its own
reader and requires every record to agree with that trace. It finds each
flop's clock forward from the clock ports of ``mannar_hrw_scan.sdc``, checks
that ``scan_en`` at its active value sets the scan enable of every scan flop,
and compares the shift frequency with the periods of that file. It must also
fail on a copy, made by ``tests/cases/scan_chains_bad.awk``, in which two
flops of chain 2 are swapped, chain 7 is one flop short and one spare flop is
left out of the unstitched list.

The spare flops have D, SI and SE on a tie cell, their clock on the ungated
``core_clk`` tree and their output open. They shift nothing and capture 0 in
every mode, so a pattern generator must treat them as unscanned flops held at
a known value. The check requires every flop that no chain holds to be
listed, tied and unloaded.

The derivative
--------------

The derivative with 128-word table macros takes the base's slot. Its outline,
signal pins, their layers, shapes, positions and order, and its VDD and VSS
pads on M7 equal the base's, which ``make check-abstract`` proves on every
``make signoff``. Its ports, register map, clocks, resets, port budgets and
constraint files are those of the base, so the chip's clocking, port timing
and bump pads need no change between the two. Its own hand-off views, which
hold its own timing models, SPEF and scan chain description (12,409 flops,
since each table's select register holds two bits), are written by ``make
PRODUCT=m128 handoff`` to ``build/m128/handoff`` with the same checks. Its
clock insertion delays and reference registers are those of its own layout
and are read from its reports, not from the tables above.
