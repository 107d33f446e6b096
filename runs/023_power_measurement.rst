Release 2.2: the two standard-cell power figures
================================================

Release 2.1's sign-off gave 27.2 mW of workload power at 909 ps, of which the
macros drew 19.8 mW, so the standard cells drew 7.4 mW. The idle check gave
30.8 mW of standard-cell power at full load on the same layout and workload
run. Both were measured again on the release 2.1 layout, rebuilt from commit
405219b beside the lock (``make signoff THREADS=8``, the same layout as the
release run), at TT.

Cause
-----

The two figures cover different stretches of the same run. The sign-off's
power check had no window, so it averaged the activity over the whole
workload run, 5,386 ns at 909 ps. Reset and the table loading through the
register port take the first 4,088 ns, during which the packet path is idle
and its gates are closed. Frames stream at the full rate only from 4,088 to
5,198 ns (the bench's ``workload_start_ns`` and ``workload_end_ns``), which is
20.6% of the run. The idle check takes exactly that window as full load, as
the specification's idle ratio asks.

Each measurement was repeated over the other's stretch. The check's method
(the netlist simulated, its VCD counted per net, the activity set on each
driver, the same report) over the whole run gave 7.45 mW, 0.9% above the
sign-off's 7.38 mW. The sign-off's power check with the bench's window
(``from_ns = "workload_start_ns"``, ``to_ns = "workload_end_ns"``, its own
folder) gave 30.14 mW, 2.1% below the check's 30.79 mW::

  note: activity is counted from 4088.18 to 5198.38 ns of the run's 5386.06
  figures: power_mw=52.656

So neither calculation is wrong. The check counts activity per period, the
clock nets and every net the same way as the sign-off, and it reads its report
correctly. The sign-off configuration was the one that did not state full
load. The residue of about 2% comes from the parasitics (the check reads the
hand-off's SS extraction at TT) and from the 1% of nets whose driver the
check does not find.

=================================  =========  ==========  =============  =========  ============
Release 2.1 layout, 909 ps, TT     Clock      Sequential  Combinational  Leakage    Cells (mW)
=================================  =========  ==========  =============  =========  ============
sign-off, whole run                1.558      4.093       1.731          0.070      7.38
idle check's method, whole run     1.654      4.041       1.757          incl.      7.45
sign-off, full-load window         5.147      17.223      7.767          0.076      30.14
idle check, full-load window       5.318      17.419      8.049          incl.      30.79
=================================  =========  ==========  =============  =========  ============

Leakage is included in each group's total; the sign-off reports it apart as
well (the cells' share is the total leakage less the macros' 1.031 mW).

Fix
---

Both sign-off configurations now state the window (commit cf1a30c), so the
sign-off's ``power_mw`` is the full-load power, the job's power target is on
that figure less ``macro_power_mw`` and ``pad_power_mw``, and the drop is
judged at that power. The idle check was not changed, since it was not the
one in error. Its bad-input case (the workload run given as the idle run,
100%, failed) stands.

The drop at full load was then read on the release 2.1 layout. It stays
within the 3% limit at both grades, but with little margin at 1.2 GHz::

  1.1 GHz  drop/VDD  2.3619 % (at most 3), 16.5 mV at _33283_ (11.718, 112.59)
           drop/VSS  2.722 % (at most 3), 19.1 mV at u_mem_maps/u_macro_pipe (22.327, 113.088)
  1.2 GHz  drop/VDD  2.5774 % (at most 3), 18 mV at _33283_ (11.718, 112.59)
           drop/VSS  2.967 % (at most 3), 20.8 mV at u_mem_maps/u_macro_pipe (22.327, 113.088)

The macros draw more at full load too (22.5 and 24.6 mW against 19.8 and
21.8 mW over the whole run), since their Liberty power follows their
activity. The worst point is the one of run 019, under the upper map.

Idle ratio of release 2.1, restated
-----------------------------------

The idle check's own runs on the release 2.1 rebuild (``make checks``)::

  PASS idle_power 1.1 GHz grade: 2.8% of full load (0.855 over 30.786 mW of standard cells, limit 15%)
  PASS idle_power 1.2 GHz grade: 2.8% of full load (0.925 over 33.585 mW of standard cells, limit 15%)

The sign-off's power check on the idle run's window (``workload = "+test=idle"``,
``from_ns = "idle_start_ns"``, ``to_ns = "idle_end_ns"``, 1,820 ns, at 909 ps)
gave 0.846 mW of standard-cell power (clock 0.620, sequential 0.181,
combinational 0.046 mW) against the check's 0.855 mW (0.627, 0.180, 0.048 mW).
Over the sign-off's full-load figure that is 2.81%.

The ratio of release 2.1 is therefore 2.8% at both grades, as stated before.

Baseline of release 2.2
-----------------------

=================================  ==========  ==========
Release 2.1, full-load window, TT  909 ps      833 ps
=================================  ==========  ==========
power_mw                           52.66       57.51
macro_power_mw                     22.52       24.64
clock_power_mw                     5.15        5.62
sequential_power_mw                17.22       18.79
combinational_power_mw             7.77        8.47
standard cells                     30.14       32.88
job's target (5% below)            28.63       31.23
VDD / VSS drop                     2.36/2.72%  2.58/2.97%
=================================  ==========  ==========

Power by unit
-------------

``flow/power_by_unit.py`` gives each named cell its unit, and each cell of
synthesized logic the unit that most of its loads (else its drivers) belong
to. From the sign-off's instance list of the full-load window at 909 ps:

=====================  ======  =======  ===========  ==========  ======
Unit                   Cells   Flops    Clock gates  Logic       Total
=====================  ======  =======  ===========  ==========  ======
delay line             6,208   6.642    0.000        0.614       7.256
output FIFO            11,084  3.716    0.028        2.527       6.271
shift network          7,643   3.692    0.033        2.005       5.729
clock tree buffers     809     0.000    0.000        4.992       4.992
input stage            3,711   1.453    0.016        0.402       1.871
parser                 1,598   0.462    0.000        0.522       0.985
label builder          1,084   0.740    0.000        0.098       0.838
port buffers           1,359   0.000    0.000        0.811       0.811
hold cells             3,444   0.000    0.000        0.642       0.642
walker                 919     0.386    0.001        0.073       0.459
others                 3,176   0.131    0.078        0.073       0.282
total                  41,035                                    30.136
=====================  ======  =======  ===========  ==========  ======

The flops draw 57% of the cells' power, nearly all of it on their clock pins,
and the tree's buffers 17%. The hold cells draw 2.1%, so removing them alone
cannot reach the 5% target.

The clock tree by level
-----------------------

``flow/report_clock_tree.tcl`` on the routed databases at SS with their
extracted wires; power from the same instance list (each driver with its
net's switching power). Release 2.0 was rebuilt from commit ae234ca by
``make gds`` and ``make handoff`` (4 threads), and has no power list.

=====  ============================================  ===========================================
Level  Release 2.1: buffers, gates, sinks, wire um,  Release 2.0: buffers, gates, sinks, wire um
       power uW
=====  ============================================  ===========================================
1      1, 0, 0, 96, 15                               1, 0, 0, 198
2      2, 0, 0, 149, 28                              8, 0, 0, 302
3      9, 0, 0, 309, 98                              14, 12, 0, 646
4      13, 13, 0, 323, 139                           34, 7, 0, 2,905
5      29, 6, 0, 2,532, 348                          179, 16, 2,236, 7,713
6      147, 14, 960, 5,833, 1,118                    526, 10, 10,069, 15,133
7      578, 6, 11,275, 16,132, 3,304                 0, 2, 2, 90
8      12, 8, 72, 341, 24                            -
total  791, 47, 12,307, 25,804, 5,073                762, 47, 12,307, 27,073
=====  ============================================  ===========================================

Leaf nets carry 19.3 sinks and 27.6 um of wire on average, and the leaf
level draws 65% of the tree's power. At SS the worst clock-pin slew of the
registers is about 45 ps (27.8 ps at TT in the sign-off), and the macro gates
(ICGx2) drive the macros' clock pins with up to 161 ps.

Gated branches of releases 2.0 and 2.1
--------------------------------------

Insertion below each gate (mean sink arrival less the arrival at the gate's
clock pin) and the gate's level, at FF, in ps:

===============================  ================  ================
Gate                             Release 2.0       Release 2.1
===============================  ================  ================
``u_gate_stage1`` to ``3``       level 2, 84-89    level 3, 73-86
``u_gate_stage4``, ``5``         level 2, 69-71    level 3, 80-86
``u_input/u_gate_head``, skid    level 3, 55       level 4, 56-58
``u_shift/u_gate_stage6``        level 3, 53       level 4, 57
macro gates                      level 5-6, 43-57  level 7, 41-56
===============================  ================  ================

The settings of the tree, the margins and the hold ECO are the same in both
commits. Release 2.1 needed 1,910 fewer hold cells (3,444 against 5,354),
and 1,881 of them were saved by the repair after the tree. Two effects of the
833 ps closing did it, neither by design:

1. The tree put one more buffer above every stage gate, so consecutive
   stages share 6.8 to 9.7 ps of clock path at FF against 4.0 ps in 2.0, and
   the skew from stage 5 to stage 6 turned from +6.2 to -2.3 ps.
2. The setup repair during the floorplan step, which at 833 ps saw
   ``u_input/tready_q`` 5.1 ps short, resized 8,624 cells and left 4,946 INVxp33
   on the QN-to-D paths between stages (12.0 ps against 5.8 ps for INVx1).
   That repair runs before the flow's list of barred cells is applied.

A replay of the repair after the tree, on each database with its hold cells
taken out, gave 3,412 cells for 2.0 and 1,544 for 2.1, and 2,273 for 2.1 with
the INVxp33 put back to INVx1. The tree accounts for about 1,140 of the
difference and the slow inverters for about 730. The replay also showed that
the repair padded every stage transfer up to 11 or 12 ps of slack, about 6 ps
past its 5 ps margin: in 2.0, 1,837 of the 1,923 transfer end points below
11 ps got a cell, although only 72 were below the margin.

Not checked: the sign-off's power on the idle window at 833 ps. The replays
used placement estimates and the FF libraries alone.
