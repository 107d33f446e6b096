Bump pads on M7, the lag fix and the fixed outline
==================================================

Three changes went into this run. The shift network no longer starts a shrinking frame one
beat late unless the frame is known to lose a beat, or its last beat has not been taken yet
and the input stage counts the late start as a debt (design review items R11 and W2). The
block now draws the bump pads on M7 and keeps the other rail's straps and every signal off
them (R12). The outline is fixed at 168.885 x 112.590 um, the size that the 46% rule gives
for the netlist of this RTL.

Global route on the pads
------------------------

With the pads drawn, the first global route ended with three gcell edges one track over
their adjusted capacity, where the old grid had ended with none::

  [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
  M2   ...  1 / 0 / 1
  M6   ...  1 / 0 / 2

All three lay in the shift network just north of the south row of pads (x 76 to 98 um,
y 22 to 32 um), the densest part of the placement at about 410 cells per 100 um2. The pads
take a fifth of M7, so nets that crossed them on M7 now turn onto M5 and M6. A hundred
rip-up rounds instead of thirty ended at the same three edges, so that setting was not
kept. M5 to M7 hold no cell pins, so the quarter of their tracks that the platform keeps for
pin access is more than they need. With a reserve of 0.15 on M5 to M7 and 0.25 kept on M2 to
M4 (``flow/fastroute.tcl``), global route ended with no overflow and the detailed route and
the hold ECO with no violation.

Sign-off
--------

``make signoff`` on commit 8b85211 rebuilt the layout, passed every project check and ran
the whole sign-off. Every check passed except ``record``, because the cell area (+3.2%) and
the wire length (+5.1%) had moved more than 2% from ``runs/signoff.csv``. The same sign-off
run again with ``--record`` wrote the new figures.

==========================================  ======================  ======================
Figure (sign-off)                           run 006 (1904127)       this run (8b85211)
==========================================  ======================  ======================
synthesized cells                           29,300                  29,499
setup worst slack, ``func``, slow           +42.5 ps                +49.4 ps
setup worst slack, ``scan``, slow           +5,580 ps               +5,484 ps
hold worst slack, fast                      +6.56 ps                +5.25 ps
router markers, DRC beyond a stock block's  0, 0                    0, 0
cell area                                   6,309 um2               6,508 um2
utilization, floorplan and routed           45.96%, 54.9%           45.99%, 55.7%
port-register skew, slow                    13.8 ps                 8.3 ps
static drop VDD, VSS                        2.55% (worst rail)      1.51%, 2.64%
power, workload run                         26.7 mW                 27.0 mW
signal wires on M7 over a pad               not checked             0
==========================================  ======================  ======================

On the same netlist with the old grid, the drop was 1.59% on VDD and 2.60% on VSS, so the
pads cost the VSS rail 0.03 points at the pipe-mode map macro, which lies half under a VDD
pad. The project's own checks on this layout: SLVT 1.39%, idle power 3.0% of full load
(typical corner, placement wires), port-register arrival 28.7 of 45.5 ps, scan shift through
all 16 chains, the reset simulation with every register read back, no shape above M7, and
the admission mix at 98.17% of full rate, which is listed as pending (design review W1).

``runs/007_routed_layout.png`` is the routed layout at a width of 600 pixels, with the pads
as the squares in three rows. The drop and power figures rest on the typical-only macro
models and the specification's macro power, so they are estimates.
