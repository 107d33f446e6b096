Macro clock gates at the channel mouths
=======================================

After global placement the worst slack in ``func`` was +64.5 ps, and after detailed
placement -55.6 ps (TNS -114.8 ps), on the enable of a macro clock gate::

  Startpoint: u_regs/table_req_q$_DFFE_PP_
  Endpoint:   u_mem_nh/u_gate_0/u_icg/ENA (ICGx2_ASAP7_75t_L)
      2   22.33  124.22  155.17  831.41 v _29949_/Y (OA211x2_ASAP7_75t_L)
                                 -55.57   slack (VIOLATED)

The clock, chip enable, write enable and address pins of every macro lie at its north end
(``clk`` 41.66 um above the origin of ``fakeram_256x64``), at the top of the channels and
against the north core edge, and the clock ports stand at the middle of that edge. The
placer drew the macro clock gates and their enable logic there, over the macros and into
the channels, where no row lies. The macro row abuts the core edge, so the density field
pushes cells that stray into its upper half against that edge rather than out of the row,
and they stayed there. The legalizer then moved 314 cells by more than 5 um, up to 53.5 um,
each to the nearest row: some to the channel mouths below the row, some east of it. The
failing path ran from ``u_regs`` at the east end down to the L1 channel mouth, west under
the maps and back east to the next-hop gate, which had moved from the next-hop channel
(125.5, 98.8) to east of the row (140.9, 98.5).

``flow/pre_place.tcl`` now fixes each macro's clock gate, before global placement, on the
free site nearest to the macro's clock pin: at the mouth of the shared channel for the
mirrored pairs (row 66.69 um), and beside the pin for the two maps, whose pins face open
rows. The enable logic then gathers at the gates, below the row, and the path no longer
crosses it. The gates stay FIRM, so later legalization keeps them there.

Two regions were tried with the gates and dropped. The placer closes any region that holds
cells to all other cells, whatever its type (GPL-9040). An inclusive region that kept the
register port's 597 registers and clock gates east of the macro row gave +59.3 ps after
detailed placement but raised the total displacement to 20,783 um, because the register
port's logic outside the group was pushed from that corner and legalized up to 48 um away.
A region of all standard cells over the rows stopped global placement (GPL-0303), since the
port buffers then had no rows outside it.

============================  ==========  ==========
Figure                        Before      After
============================  ==========  ==========
GP worst slack, func          +64.5 ps    +51.4 ps
GP worst slack, scan          +5603.6 ps  +5596.5 ps
DP worst slack, func          -55.6 ps    +44.1 ps
DP TNS, func                  -114.8 ps   0
DP worst slack, scan          +5603.5 ps  +5585.1 ps
Total displacement            14,429 um   12,611 um
Largest displacement          53.5 um     55.7 um
Cells moved over 5 um         314         312
GPL final overflow            0.0992      0.0992
Global-route overflow         0           0
Utilization (rows)            52.1%       52.1%
============================  ==========  ==========

About 300 cells still start over the macro row and are legalized far, mostly the table
read-data path from ``u_walker/table_rdata`` to the register port and the drivers of the
macros' address and data pins. Their moves no longer decide the worst slack, which is now
a counter in ``u_regs``. The trial global route found one gcell edge over the adjusted
capacity by one track, with free tracks left. Hold, the clock tree and routing were not run.
