Release 2.2
===========

Release 2.2 is commit 9dd12af: the release 2.1 RTL on a layout whose
clock tree, hold repair and macro clocks were rebuilt (runs 023 to 025). The
flow of that commit was first run in the working build with
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` (commit f5dba67 with the
same flow and RTL), which wrote ``runs/signoff.csv`` and gave every figure
below. The release run then rebuilt it from a clean clone beside the lock
folder with an empty ``build/`` (``make signoff THREADS=8``, 44.4
minutes)::

  SIGNOFF PASS mannar_hrw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mannar_hrw_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures of the release run equal those of the first run, and its layout
the same (1,993 hold cells, +21.46 ps at 833 ps on the flow's extraction).
Excerpts of the sign-off's reports, 1.1 GHz and then 1.2 GHz::

  setup/func/SS 0.10905 ns (at least 0), u_delay/data_2[216]$_DFF_P_/QN to u_parser/checksum_3[31]$_DFF_P_/D
  hold/func/FF 0.002466 ns (at least 0), s_axis_tkeep[11] to u_input/head_keep[11]$_DFF_P_/D
  drop/VDD 2.2534 % (at most 3), 15.8 mV at clkbuf_leaf_8__12811_ (10.098, 110.97)
  drop/VSS 2.7199 % (at most 3), 19 mV at u_mem_maps/u_macro_pipe (22.327, 113.088)
  port_skew/func/SS/core_clk 0.028783 ns (at most 0.04545), u_input/tvalid_q$_SDFF_PP0_/CLK at 0.2746, mean 0.2458
  slew/func/TT 36.332 ps (at most 60), u_regs/read_data_q[0]$_DFF_P_/CLK; 0 of 12406 pins over

  setup/func/SS 0.033045 ns (at least 0), u_delay/data_2[216]$_DFF_P_/QN to u_parser/checksum_3[31]$_DFF_P_/D
  drop/VDD 2.459 % (at most 3), 17.2 mV at clkbuf_leaf_8__12811_ (10.098, 110.97)
  drop/VSS 2.9647 % (at most 3), 20.8 mV at u_mem_maps/u_macro_pipe (22.327, 113.088)
  port_skew/func/SS/core_clk 0.028783 ns (at most 0.04165), u_input/tvalid_q$_SDFF_PP0_/CLK at 0.2746, mean 0.2458

The worst hold end point is a packet-in port into the head register at FF, in
both modes and grades, and the worst setup the IPv4 checksum of stage 3.

Release 2.1 was rebuilt from commit 405219b the same way at the start of this
release (47.4 minutes)::

  SIGNOFF PASS mannar_hrw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mannar_hrw_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Hold cells
----------

``make hold-cells`` on the final layouts, by class:

=================================  ===========  ===========
Class                              Release 2.1  Release 2.2
=================================  ===========  ===========
scan link inside a gate group      227          29
scan link between gate groups      19           8
scan link from a scan_in port      11           10
scan link and functional path      7            1
functional path                    2,732        1,799
macro input                        448          146
total                              3,444        1,993
area (um2)                         255.5        149.3
=================================  ===========  ===========

The functional ones by what launches the path:

=====================  ===========  ===========
Launch                 Release 2.1  Release 2.2
=====================  ===========  ===========
another clock gate     1,128        346
an input port          808          948
logic                  796          505
=====================  ===========  ===========

The copies between gates that remain lie in the delay line (301), mostly
between stages whose gates hang on different copies of the cloned stage buffer
(design review R53). The same flow with the buffer held against cloning (in a
work tree of its own, on f63354d) gave 233 cells on those copies, but 1,137 on
the packet-in ports, 2,349 in all and +9.8 ps of setup at 833 ps, so it was
not taken. The packet-in ports take 948 cells against 808, because
the skid and head registers now see the clock later than the register mean
(the input stage's ``tvalid_q`` is the port register farthest from the mean,
32.7 ps at SS in ``make check-arrival``), and the specification's minimum
input delay of 0 ps counts from that mean. The macro inputs take 146 cells
against 448, with the macros clocked 48 ps after the registers at SS against
about 110 ps.

Hold margins
------------

``flow/hold_margins.tcl`` on the final database at FF, against the sign-off's
extraction of the 1.1 GHz run (the same in both modes)::

  estimate           ends    largest      99.9%     median  end point of the largest
  placement         13871      13.98       6.30       0.57  u_mem_l2/u_macro_1/wd_in[33]
  global route      13836      14.07       6.09       0.47  u_mem_l2/u_macro_1/wd_in[49]
  flow extraction    13747       5.75       4.23       0.55  u_input/head_data[451]$_DFF_P_/D

The ECO's margin of 6.5 ps covers the largest difference of the flow's
extraction, 5.75 ps, in both modes. The ECO added 172 cells in the functional
mode and none in scan shift.

Power
-----

The sign-off's groups at TT on the full-load window, in mW:

===========================  ===========  ===========  ===========  ===========
Group                        2.1, 909 ps  2.2, 909 ps  2.1, 833 ps  2.2, 833 ps
===========================  ===========  ===========  ===========  ===========
clock                        5.147        4.943        5.615        5.393
sequential                   17.223       17.243       18.789       18.811
combinational                7.767        7.209        8.471        7.862
macros                       22.520       22.520       24.638       24.638
total                        52.656       51.915       57.513       56.705
standard cells               30.136       29.395       32.875       32.066
===========================  ===========  ===========  ===========  ===========

By unit at 909 ps (``flow/power_by_unit.py``), in mW:

=====================  ===========  ===========
Unit                   Release 2.1  Release 2.2
=====================  ===========  ===========
delay line             7.256        7.249
output FIFO            6.271        6.156
shift network          5.729        5.631
clock tree buffers     4.992        4.803
input stage            1.871        1.876
parser                 0.985        0.877
label builder          0.838        0.846
port buffers           0.811        0.826
hold cells             0.642        0.393
walker                 0.459        0.456
others                 0.282        0.282
total                  30.136       29.395
=====================  ===========  ===========

Clock tree
----------

``flow/report_clock_tree.tcl`` at SS on the extracted wires, power from the
instance list at 909 ps:

=====  ======================================  ======================================
Level  Release 2.1: buffers, gates, sinks,     Release 2.2: buffers, gates, sinks,
       wire um, power uW                       wire um, power uW
=====  ======================================  ======================================
1      1, 0, 0, 96, 15                         1, 0, 0, 137, 18
2      2, 0, 0, 149, 28                        7, 0, 0, 335, 60
3      9, 0, 0, 309, 98                        17, 5, 0, 225, 140
4      13, 13, 0, 323, 139                     15, 14, 0, 1,568, 141
5      29, 6, 0, 2,532, 348                    81, 5, 5, 4,327, 483
6      147, 14, 960, 5,833, 1,118              375, 6, 8,476, 15,254, 2,457
7      578, 6, 11,275, 16,132, 3,304           162, 17, 3,826, 4,149, 1,572
8      12, 8, 72, 341, 24                      -
total  791, 47, 12,307, 25,804, 5,073          658, 47, 12,307, 26,042, 4,871
=====  ======================================  ======================================

The leaves carry about 23 sinks on average against 19.3, and the sign-off's
worst clock-pin slew at TT is 36.3 ps against 27.8 ps (limit 60 ps).

Worst path of each class
------------------------

``make report-paths`` on the hand-off views (the flow's extraction), in ps:

=====================  =============  =============  =============  =============
Class                  2.1 SS setup   2.2 SS setup   2.1 FF hold    2.2 FF hold
                       909 / 833 ps   909 / 833 ps
=====================  =============  =============  =============  =============
register to register   107.7 / 31.7   97.5 / 21.5    7.5            6.6
input to register      169.2 / 93.2   146.7 / 70.7   8.0            4.6
register to output     192.8 / 116.8  168.1 / 92.1   24.4           24.0
from a macro           140.7 / 64.7   116.3 / 40.3   216.4          169.3
into a macro           140.7 / 64.7   196.8 / 120.8  9.7            7.5
=====================  =============  =============  =============  =============

The sign-off's own worst slacks are those of the README. The SLVT share is
3.72% of the cells (``make check-slvt``), against 3.41%.

``make ci`` from a clean clone of 9dd12af with an empty ``HOME`` (``.ci/run``)
passed in 7.8 minutes.

Not checked: the power of the idle window at 833 ps in the sign-off; the
recovery's own saving.
