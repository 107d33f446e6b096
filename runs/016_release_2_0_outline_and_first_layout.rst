Release 2.0: freeze, outline and first layout
=============================================

The release 2.0 RTL (frozen at commit 1703bb6, merged as 0b52cde) was taken
through the whole flow on 8 threads, first with the outline derived from its
netlist and then fixed in ``flow/config.mk`` (commit ef74965).

Synthesis gave 32,509 cells and 12,406 registers, against 29,706 cells and
10,360 registers for release 1.1. The four added FIFO entries account for
almost all of the difference. With scan flops swapped in, the cells take
5,557 um2 and the macros 3,687 um2, which would fill the release 1.x core to
50.2%. A placement at that outline met 909 ps by 3.2 ps, but the floorplan
check allows one point around 46%, so the outline was derived anew::

  floorplan: cells 5556.8 um2, macros 3686.8 um2, core 173.988 x 115.290 um (427 rows), utilization 46.08%
  floorplan: die 176.175 x 117.450 um

Cause and fix in the power grid
-------------------------------

With the taller die the macro row moved 4.86 um north with the north core
edge, while the bump lattice, placed from the block's origin, stayed. The
upper map then stood wholly under a VDD pad, where the VSS straps on M7 are
cut, and its VSS was left unconnected (PSM-0069). Moving the lattice with the
die instead left the clipped northern pads over no M6 VDD strap, because the
M6 straps were counted from the south edge of the core.

The lattice is now placed so that the northern row of pads keeps its place
against the north edge (a VDD pad centre 2.41 um above the die's north edge,
which puts the origin 22.5 um east and 19.86 um north of a VDD pad centre),
and ``flow/pdn.tcl`` counts the M6 straps from the core's north edge. The
geometry along the north edge, macro row, pads and straps, is then that of
release 1.x, and the floorplan passed with its grid check.

Results
-------

================================  ===================  =====================
Stage                             Release 2.0          Release 1.0 (run 011)
================================  ===================  =====================
Global placement, WNS             +61.1 ps
Detailed placement, WNS           -19.7 ps, TNS -39.5
After clock trees, WNS / hold     +29.9 / +5.04 ps
Global route                      0 overflow
Detailed route, WNS / hold        +28.9 / +5.32 ps     +31.5 (sign-off)
Hold ECO                          823 cells, +8.69 ps
Router violations                 0
Utilization, floorplan / routed   46.08% / 54.9%       46.05% / 54.4%
================================  ===================  =====================

The only path over the limit after placement ran from the table command
register to the bank select of the level-1 pair, through a string of repair
buffers. It was within 5% of the period, and repair after the clock trees
closed it. The admission count from the FIFO count register to
``s_axis_tready`` had +68 ps at its worst (through the stage 3 drop) in the
placement on the release 1.x outline, and it is not among the worst paths
here.
