Release 2.1: routing at 833 ps
==============================

The layout of commit 6e8a91b was taken from the placement of
``020_first_placement_at_833_ps.rst`` through clock trees, repair, global and
detailed routing, the hold ECO and GDS on 8 threads (``make gds``).

====================================  =====================  =====================
Stage                                 Release 2.1 at 833 ps  Release 2.0 at 909 ps
====================================  =====================  =====================
Detailed placement, WNS               +57.8 ps               -19.7 ps
After clock trees, WNS / hold         +19.3 / +5.06 ps       +29.9 / +5.04 ps
Global route                          0 overflow             0 overflow
Detailed route, WNS / hold            +31.7 / +5.16 ps       +28.9 / +5.32 ps
Hold ECO                              743 cells, +7.51 ps    823 cells, +8.69 ps
Router violations                     0                      0
Utilization, floorplan / routed       46.08% / 55%           46.08% / 54.9%
====================================  =====================  =====================

The slack figures are the flow's, at SS for setup and at FF for hold, under
the closing grade's constraints, on placement estimates up to the clock trees
and on extracted wires after routing. Timed at 909 ps, the routed layout has
+107.7 ps.

==========================  ==================  ==========  =========
Class                       Release 2.0 layout  Routed      at 909 ps
==========================  ==================  ==========  =========
register to register        -47.1               +31.7       +107.7
packet in                   +54.7               +93.2       +169.2
admission count             -25.1               +37.6       +113.6
packet out and m_axis       +62.0               +99.1       +175.1
from and into a macro       -0.2                +64.7       +140.7
register port               +133.7              +144.2      +220.2
==========================  ==================  ==========  =========

The three classes that the release 2.0 layout missed at 833 ps met once the
repair aimed at 833 ps, on the same netlist. None needed a change of logic
depth, floorplan or flow setting, so the release 2.0 RTL and its nominal
latency of 9 cycles stand (R36).

Hold cells
----------

``make hold-cells`` classifies each delay cell of the final layout by the
path that it delays:

===============================  ======  =========  ======  =========
Class                            2.1     area um2   2.0     area um2
===============================  ======  =========  ======  =========
scan link inside a gate group    227     16.04      159     10.12
scan link between gate groups    19      1.15       16      0.99
scan link from a scan_in port    11      0.95       13      1.06
scan link and functional path    7       0.42       7       0.41
functional path                  2,732   198.68     4,885   329.19
macro input                      448     38.29      274     22.56
total                            3,444   255.53     5,354   364.33
share of the cells               8.4%               12.8%
===============================  ======  =========  ======  =========

The release 2.0 column is the same script on the final layout of commit
ae234ca. Release 2.0 reported only the 823 cells of its hold ECO, but its
final layout held 5,354. In release 2.1 the repair after the clock trees
added 1,687 (``make hold-cells`` on the clock tree layout), the repair after
global routing 1,014 and the ECO 743.

Functional paths hold most of them in both releases. ``make hold-cells`` also
sorts those by the unit of the flops that they feed and by what launches the
path: a flop under the same clock gate, a flop under another gate, an input
port, or logic:

=============  =====  ==========  ==========  =====  =====  ==========
Unit           2.1    other gate  input port  logic  2.0    other gate
=============  =====  ==========  ==========  =====  =====  ==========
``u_input``    1,221  0           754         467    1,230  0
``u_delay``    1,051  1,015       0           36     2,628  2,616
``u_axil``     177    0           9           168    152    0
``u_builder``  95     53          0           42     142    125
``u_output``   79     0           1           78     143    4
``u_shift``    17     17          0           0      445    384
others         92     43          45          4      145    111
=============  =====  ==========  ==========  =====  =====  ==========

No hold cell lies on a path between two flops under the same gate. Two causes
account for most of the rest. The delay line passes each beat from one
stage's register to the next with no logic between, and each stage has its own
root clock gate, so launch and capture share only the root of the tree. At FF
the 8 ps hold uncertainty and the 5% derate on the unshared branches then
exceed the clock-to-output of the launching flop. The packet-in inputs have a
minimum delay of 0 ps against the mean register clock arrival, so every input
bit whose first flop sees the clock later than the mean needs delay. The
macro inputs need about 50 ps of hold. The ECO found no failing end point and
padded 932 that met hold by less than the router's own allowance for coupling
and variation.

Release 2.1 has 1,601 fewer hold cells in the delay line and 367 fewer in the
shift network, all on paths between gated branches. The skew between those
branches in the two clock trees was not compared, so the cause of the
difference is not known.

Not checked here: the sign-off's own slack, which the release run gives.
