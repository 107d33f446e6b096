Release 3.0: the registers' clock arrival
=========================================

Release 2.3 saw the registers' clock about 45 ps later than release 2.2 on the
routed layout (288.6 against 245.8 ps at SS), 445 more hold cells and setup at
833 ps down from +33.0 to +15.3 ps. Its record read the cause from the tree's
depth and did not isolate it. The runs below isolate it at the clock tree
stage: the stage was run again on fixed placements with the spare flops on
the ungated tree as planned, with the spare flops off the tree build, and with
no spare cells at all, and on placements of release 2.2, release 2.3 and the
merged RTL of release 3.0.

Every figure is read from the stage's database at SS on placement estimates
under the 833 ps constraints, with ``make report-tree``
(``flow/report_tree_depth.tcl``): the buffer levels from the ``core_clk`` port
to each register, clock gates passed through, and the mean clock arrival of
the registers midway between early and late, as the sign-off counts it. The
hold cells are those that the stage's own repair added
(``flow/hold_cells.py``). The tree stage gives the same database at four and
at eight threads on the release 2.3 placement, so runs at either count are
compared.

Runs
----

=====================================================  ==========  ===============================  =======  =======
Run of the clock tree stage                            Placement   Registers by buffer levels       Arrival  Hold
                                                                                                    (ps)     cells
=====================================================  ==========  ===============================  =======  =======
release 2.2 as released                                2.2         5: 8,442, 6: 3,839, 7: 18        259.9    1,570
release 2.2 placement, release 2.3 tree stage          2.2         5: 8,442, 6: 3,839, 7: 18        260.4    1,511
release 2.3 as released, spare flops on the tree       2.3         5: 3,045, 6: 3,435, 7: 5,851     307.9    2,052
spare cells deleted before the tree build              2.3         6: 6,384, 7: 5,915               292.0    1,773
spare flops off the build, on one leaf afterwards      2.3         6: 6,416, 7: 5,915               297.7    1,911
spare flops behind a buffer and tree of their own      2.3         6: 6,384, 7: 5,947               300.6    1,211
stage gate buffer BUFx12 in place of BUFx4             2.3         4: 2,595, 5: 9,655, 6: 81        279.1    1,178
release 2.3 flow without spare cells, placed anew      new         5: 12,235, 6: 64                 287.0    1,332
release 2.3 flow placed at four threads                2.3 (4)     5: 128, 6: 7,856, 7: 4,347       291.4    1,519
the same, spare cells deleted before the tree build    2.3 (4)     5: 1,827, 6: 6,307, 7: 4,165     294.8    2,005
the same, spare flops behind a buffer of their own     2.3 (4)     6: 1,735, 7: 8,996, 8: 1,568     301.3    2,192
the same, stage gate buffer BUFx12                     2.3 (4)     6: 5,395, 7: 6,933, 8: 3         310.7    2,092
release 3.0, spare flops on the tree (kept)            3.0         5: 1,700, 6: 10,601, 7: 31       275.7    2,393
release 3.0, spare flops off the build, each on the    3.0         2 to 5: 25, 6: 8,080, 7: 4,227   299.0    2,926
nearest net of the ungated tree afterwards
=====================================================  ==========  ===============================  =======  =======

A placement marked (4) was made at four threads, and "new" is the release 2.3
flow with ``flow/spare_cells.tcl`` left out. Spare flops are counted among
the registers where the run has them.

Cause
-----

The spare flops do not make the tree late. Taking them off the build made the
registers 16 ps earlier on the release 2.3 placement, 3 ps later on the same
flow's four-thread placement and 23 ps later on the release 3.0 placement.
A larger stage gate buffer moved the arrival by -29 ps and +19 ps on two
placements of the same flow. The arrival follows the number of buffer levels
that the tree builder gives the bulk of the registers, five in release 2.2
and in the 275.7 ps tree of release 3.0, six or seven in release 2.3, and
that number changes with small changes to its input (a different placement of
the same netlist, one more register, one buffer's size). Over the placements
of the same tree stage the arrival spans 259.9 to 307.9 ps. The 45 ps of
release 2.3 is therefore the builder's spread over placements, and release
2.3 sat near its late end. ``-max_skew 10`` in place of 20 gave the identical
tree on the release 3.0 placement, since the builder reports a skew of
14.0 ps and counts it as met either way.

The hold cells do not follow the mean arrival. They follow the skew between
the gated subtrees of consecutive pipeline stages, whose registers are copied
from stage to stage with little logic between them. On the release 3.0 tree
the stage 1 to stage 5 gates' registers arrive at 282.5, 289.4, 296.2, 290.2
and 301.7 ps, so three of the four copies are captured 7 to 12 ps after they
are launched, and the tree stage's repair gave the delay line 744 cells where
release 2.3 needed 7.

Flow kept
---------

The spare flops stay on the ungated tree as planned. They are then balanced
like every register (mean arrival 299.3 ps in release 3.0, against 275.7 ps
for all registers), so a metal revision finds a flop clocked within the
tree's skew and changes no clock net. Hanging them on the built tree instead
gave release 3.0 a later tree, 533 more hold cells at the stage and spare
flops up to 54 um from the net that clocks them.

The release 3.0 layout then missed release 2.3's setup and hold in the
sign-off (``--only slack`` at each grade): setup +81.1 and +5.1 ps, hold
+1.76 ps. The worst setup path ran from ``s_axis_tvalid`` to the enable of
``u_input/u_gate_skid``, whose input buffer the hold ECO had changed into an
``HB1xp67`` delay cell, and the worst hold paths ended at macro data inputs,
which the sign-off read 5.8 ps tighter than the ECO's session. The ECO now
keeps 20 ps of setup at SS and repairs the macro data inputs 6 ps harder
(Mannar-HRW specification, Clock gates and hold). On the same routed database
the sign-off then read:

==========================  ==============  ==============  ================
Figure                      Release 2.3     Release 3.0,    Release 3.0,
                                            ECO as before   ECO kept
==========================  ==============  ==============  ================
setup at SS, 909 ps         +91.3 ps        +81.1 ps        +119.6 ps
setup at SS, 833 ps         +15.3 ps        +5.1 ps         +43.6 ps
hold at FF                  +4.50 ps        +1.76 ps        +4.70 ps
cells added by the ECO      153             893             840
==========================  ==============  ==============  ================

Not checked: the variants were not routed, so their arrival on extracted
wires is not known. The release 2.2 placement was timed under the release 2.3
tree stage but not routed again. Whether a tree rule that keeps consecutive
stage gates' subtrees in order would remove the delay line's hold cells was
not tried.
