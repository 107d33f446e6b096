Spare cells
===========

The spare clusters were placed by ``flow/spare_cells.tcl`` after the first
global placement of the release 2.2 netlist and flow (commit ec76b89, with the
release 2.2 grid), and the layout was built to GDS with
``make gds THREADS=8``. The run decided the lattice's origin, the move rule
and the cluster's shape, and showed that the checks accept unconnected spares.

The origin of the plan, about 5 um north of the core corner, puts lattice rows
at 6, 31, 56 and 81 um. The cells under the macro row then lie up to 16 um
north of the row at 56 um, and a cell between two columns there is 20.3 um
from a point. The origin was derived instead (see Spare cells in the Mannar-HRW
specification) at 12 um east and 10.5 um north, and a point without room moves
up to half a pitch. The script's log::

  spare cells: spare_r3c1      at (27.08, 86.31) um, 11.00 um from its point
  spare cells: spare_r3c5      at (142.58, 86.58) um, 4.50 um from its point
  spare cells: spare_r4c0      at (10.08, 111.58) um, 3.00 um from its point
  spare cells: spare_r4c5      at (142.58, 111.58) um, 4.50 um from its point
  spare cells: 7 lattice points skipped: r3c2 r3c3 r3c4 r4c1 r4c2 r4c3 r4c4
  spare cells: 0 macro channels hold rows
  spare cells: spare_regport  at (156.00, 101.44) um, 0.00 um from its point
  spare cells: spare_walker   at (70.54, 70.49) um, 4.86 um from its point
  spare cells: 32 clusters, 512 cells

The walker's cells centre inside the macro row, so its cluster stands at the
row's south edge. The floorplan check's spare rule on the final layout::

  pass  28 of 28 lattice clusters present, 7 points without room
  pass  every spare flop a sink of core_clk through buffers and inverters alone
  pass  every placed standard cell within 20 um of a cluster centre, 0 of 101365 farther,
        worst TAP_TAPCELL_ROW_176_1715 at (125.87, 48.73) um, 17.51 um from spare_r2c5
  note  512 spare cells, 1.28% of 39916 placed cells besides fill and taps

The tree builder took the 32 spare flops as sinks of the ungated tree, for
example ``clknet_leaf_15_core_clk`` with the flops of ``spare_r0c0`` and
``spare_r1c0``.

Checks with the spares in place
-------------------------------

The checks that the plan names were run before anything else was changed.
None needed a change for unconnected spares, except the scan chain
description, which required every scan flop to lie on a chain. It now lists
a flop that no chain holds as an unstitched spare when its inputs are on tie
cells and its output drives nothing, and fails any other.

==============================================  ================================================
Check                                           Result
==============================================  ================================================
equivalence of the placed netlist with the RTL  ``Verdict: EQUIVALENT (exit 0)``
sign-off at 833 ps, ``--only`` equiv, rtl,      11 of 11 passed (``SIGNOFF PARTIAL``); rtl
structure, gatesim, crossings, clocks,          notes 10 of 38,338 points on random cycles, as
electrical, placement, routing, grid, slack     before
``make check-scan``                             16 chains, 12,406 flops, pass
``make check-reset``                            pass on the RTL and the final netlist
``make check-power``                            3.2% idle at both grades (release 2.2: 2.9%)
``make check-handoff``                          pass, 32 unstitched spare flops
``make check-utilization``                      46.08% at the floorplan, 53.83% routed
==============================================  ================================================

Against release 2.2, on the flow's reports and the partial sign-off at 833 ps:

==============================================  ==============  ==============
Figure                                          Release 2.2     With spares
==============================================  ==============  ==============
placed setup, 909 / 833 ps (ps)                 +133.8 / +57.8  +134.6 / +58.6
largest legalization move (um)                  56.3            56.3
global route overflow, usage                    0, 21.94%       0, 22.30%
setup at 833 ps, sign-off SS (ps)               +33.0           +21.6
hold at FF, sign-off (ps)                       +2.47           +2.97
port-register skew at 833 ps (ps)               28.8            17.3
hold cells                                      1,993           2,194
of which input ports and macro inputs           948, 146        1,123, 232
cells added by the hold ECO                     172             74
cell area (um2)                                 6,993.2         7,048.8
placed cells                                    39,174          39,916
==============================================  ==============  ==============

The spares take 47.6 um2 of the 55.6 um2 added. The layout's clock tree and hold repair were not changed, so the new
placement alone moved the packet-in and macro-input hold needs. Release 2.3
reports them beside release 2.2 and sets no target on them. The drop was not
measured on this layout, since the grid change follows (run 028).
