Scan chains stitched by clock-gate group
========================================

Run 003 found that most hold cells of the clock tree stage sit on scan links between flops of
different gated branches. The two flops of such a link share only the root of the tree, and
the derates on the rest of it (about 240 ps) leave a direct QN to SI connection short of hold
at the fast corner. The old stitch cut the flops of each clock into strips of equal count
from west to east and ran each chain south along the west half of its strip and north along
the east half, sorted by height alone. Flops of the 36 ``core_clk`` groups lie mixed in every
strip, so half of all links changed gate.

``flow/hold_cells.py`` (``make hold-cells``) follows every cell that hold repair inserted
(``hold*``: HB1 to HB4 delay cells, and BUFx2 and BUFx4 from the repair after global route)
to its loads and sorts it by the path that it delays. A cell ahead of both a scan input and a
functional load counts in a class of its own. On the layout of commit f71f091, which
``make signoff`` had just passed::

  class                              cells  area um2   links  delayed
  scan link inside a gate group         21      1.25    5155       23
  scan link between gate groups       4148    247.86    5189     4365
  scan link from a scan_in port          7      0.67      16        7
  scan link and functional path        585     34.79
  functional path                     2594    176.43
  macro input                          319     26.64
  total                               7674    487.64   10360

Fix
---

``flow/scan_stitch.tcl`` (commit 5cb42e8) now groups the scan flops by the clock gate above
them, with the ungated flops of each clock as one more group. The groups of a clock are laid
end to end, west to east by their mean x, and cut into chains of equal count, so a chain
changes gate only at a group border: 35 times over the 15 ``core_clk`` chains and never on
chain 15. The chain ends stay among the northernmost fifth of each chain's flops. Inside a
group the flops follow a path that halves the group's box across its longer side until eight
or fewer are left, and two-opt moves within a window of 20 flops then take out crossed links.

A first version ran through each group in rows of equal count. Because the groups overlap,
each group's flops are sparse, and that order gave 26.5 mm of scan links against 19.3 mm for
the old stitch, 129 of them longer than 20 um. Global route then ended with one M2 edge one
track over its adjusted capacity, which fails the flow (the log line is kept in
``tools/log_excerpts.rst``). The halving path gives 19.2 mm, with 66 links over 20 um, and
global route ended with no overflow.

Results
-------

Figures from the flow are at its own stages. Sign-off figures before are from
``make signoff`` on f71f091, and after from ``signoff run --only placement, routing,
parasitics, slack, clocks, electrical, power, ir, drc, lvs, equiv, rtl, structure, gatesim``
on the layout of 5cb42e8. Both layouts come from the same synthesized netlist.

=============================================  ====================  ====================
Figure                                         f71f091               5cb42e8
=============================================  ====================  ====================
scan links between gate groups                 5,189                 35
scan link wire, flop to flop                   19.3 mm               19.2 mm
hold cells after the clock tree                5,693                 3,519
of them on scan links, shared ones included    4,077                 42
of them on functional paths                    1,407                 3,243
hold cells, final                              7,674                 5,438
of them on scan links, shared ones included    4,761                 80
of them on functional paths                    2,594                 5,015
of them at macro inputs                        319                   343
hold cell area, final                          487.6 um2             365.7 um2
hold cells added by the ECO                    1,042                 1,025
placed cells, cell area (sign-off)             41,393, 6,431 um2     39,384, 6,322 um2
routed utilization                             55.28%                54.69%
setup worst slack, ``func``, SS (sign-off)     +50.4 ps              +39.4 ps
setup worst slack, ``scan``, SS (sign-off)     +5,528 ps             +5,501 ps
hold worst slack, ``func``, FF (sign-off)      +6.0 ps               +5.9 ps
hold worst slack, ``scan``, FF (sign-off)      +6.0 ps               +5.9 ps
wire length (sign-off)                         302.1 mm              304.1 mm
global route overflow, router violations       0, 0                  0, 0
DRC beyond a stock block's                     0                     0
power, workload run (sign-off)                 26.89 mW              26.87 mW
static drop                                    2.61%                 2.61%
idle over full-load cell power                 2.5%                  2.5%
clock latency, skew, port skew (sign-off)      247, 15.1, 9.4 ps     278, 16.9, 8.6 ps
port-register arrival spread, SS (own check)   16.7 of 45.5 ps       33.8 of 45.5 ps
SLVT share of cells                            1.0%                  2.4%
=============================================  ====================  ====================

The scan classes lost 4,681 cells. The functional class gained 2,421, so the final count fell
by 2,236 (29%) and not by the 4,700 that the scan links alone promised.

Functional paths
----------------

Two groups of endpoints account for much of the gain. With the hold cells taken out of the
database after the clock tree, the timer counts these endpoints below the 5 ps repair margin:

=============================================  =========  =========
Endpoints below 5 ps of hold slack, FF         f71f091    5cb42e8
=============================================  =========  =========
packet-in ports to the skid buffer             604        600
packet-in ports to the head register           289        599
delay line, stage 3 to stage 4                 2          289
delay line, stage 4 to stage 5                 68         95
=============================================  =========  =========

The delay line passes each beat from one stage register to the next through one inverter, and
each stage hangs under its own root gate, so these paths cross between gated branches too.
Over the 512 paths from stage 3 to stage 4, the clock-to-QN delay (33.5 against 33.4 ps) and
the inverter (6.5 ps) did not change, but the capture clock now arrives 23.3 ps after the
launch clock with the derates, against 19.0 ps, and the mean slack fell from 10.7 to 6.6 ps.
The ``core_clk`` tree came out later (latency 260.1 to 271.7 ps at SS after the build,
against 237.0 to 245.7 ps). The worst setup path in sign-off is now ``u_delay/data_2`` to
``u_parser/checksum_3``, whose stage 3 capture clock arrives 37 ps before its stage 2 launch
clock, 6 ps more than on the old layout by the flow's timing. In the old order 585 cells
delayed a scan link and a functional path at once, and they are counted apart above.

The tree builder times the data paths, and its branch latencies move by a few picoseconds
with small changes to the placement. To see how much of the gain comes from that, the clock
tree stage was run again on both placements, not kept: once with the builder's look at the
data paths switched off, and once each with sink clusters of 20 or 28 flops or a largest
cluster span of 30 or 50 um, and on the new placement also without the builder's wait for the
later tree. The settings are listed in ``tools/log_excerpts.rst``.
Over those builds and the flow's own, the functional hold cells after the tree ranged from
about 1,400 to 2,400 (mean 1,770) with the old order and from about 2,150 to 3,400 (mean
2,680) with the new one, and the total from 5,693 to 7,134 and from 2,386 to 3,613. About
570 of the mean difference of 910 are the cells that the old order shared between a scan
link and a functional path, and the rest lies within the spread between builds. The delay
line and the packet inputs have only about 10 ps of hold slack between balanced branches, so
their hold cells follow branch latencies that move by a few picoseconds from one tree build
to the next.

Not checked
-----------

The whole sign-off and the hand-off views with their check were not run on this layout. The
sign-off checks listed above passed (``SIGNOFF PARTIAL``, 14 passed), and so did
``make checks`` on the final layout (the scan shift through all 16 chains among them) and
``make check-floorplan``, ``make equiv`` and ``make early`` on the placed one.
``runs/signoff.csv`` still holds the figures of run 007, and the cell area of this layout
lies 2.8% below its 6,507.5 um2, so a whole sign-off will fail ``record`` until it is run
with ``--record``. The power and drop figures rest on the typical-only macro models, so they
are estimates.
