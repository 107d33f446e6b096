Release 1.1 ECO
===============

Release 1.1 changes the admission logic of release 1.0 by a functional ECO on
its final routed database. The rate rule of the release 1.1 testbench, run on
the release 1.0 RTL, gave the misses of ``012_rate_rule_on_release_1_0.rst``
(``w4`` 15, ``gaps,access`` 30, ``pairs,shrink`` 14, ``growth`` 1), and the
RTL patch ``eco/2_rtl.patch`` answers them in three changes:

* the shift network reports a debt carried into a frame that is known to lose
  a beat (``debt_absorbed``), and admission stops counting that debt,
* ``s_axis_tready`` stays high through a gap of the source inside a frame,
  which removes the two-cycle wake-up hold after every such gap,
* the top level wires the new signal. No register is added.

On the patched RTL the release 1.1 runs still miss ``w4`` 14, ``gaps,access``
4, ``pairs,shrink`` 14 and ``growth`` 1 (design review W4, R22 and R23), so
four runs of the list stand open.

The ECO was first run by ``make eco-handoff THREADS=8`` on commit 2c1fa47,
with the release 1.0 database up to date, and took about two minutes to the
checked hand-off views. The release run below repeated it from an empty build
folder with the same figures.

============================  ========  =============================================
Step                          Time (s)  Result
============================  ========  =============================================
Synthesis of the patched RTL  12        29,714 cells, 10,360 registers
Patch extraction              21        3 endpoints, 53 cells added, 43 removed
Read, timing before           7         fillers out
Edit, place, global route     2         no release 1.0 cell moved
Detailed route                3         0 violations
Repair                        9         12 cells resized, none added
Fill                          1         0 release 1.0 cells moved
Final database and GDS        28        timing after
Hand-off views                56        ``PASS handoff``
============================  ========  =============================================

The changed endpoints are ``u_input.tready_q``, ``u_input.tight_q`` and the
enable of ``u_gate_stage1``. Every other register, clock gate, macro input
and output keeps its function, although synthesis mapped much of the
unchanged logic to other cells.

Timing
------

Extracted parasitics, setup at SS and hold at FF, in ps, from the timing
reports of the read and final steps:

=============  ================  ===============  ===============  ==============
Mode           Setup before      Setup after      Hold before      Hold after
=============  ================  ===============  ===============  ==============
``func``       +19.74            +10.65           +7.13            +7.12
``scan``       +5,526.19         +5,524.48        +7.13            +7.12
=============  ================  ===============  ===============  ==============

Before repair the new cones missed setup by 28.5 ps, on the path from
``u_walker/l1_pop_3[0]`` to ``u_input/tight_q``. Repair at a setup margin of
10 ps sized 12 cells of the path, without buffers, and reached +10.8 ps. The
worst setup path of the final layout at SS, from the hand-off's worst-path
report, runs from ``s_axis_tvalid`` to ``u_input/tready_q`` with 10.8 ps in
that report, and the worst register-to-register path from
``u_walker/l1_pop_3[0]`` to ``u_input/tready_q`` with 16.2 ps. The worst hold
path at FF is unchanged, from ``s_axil_awaddr[6]`` to
``u_axil/write_address_q[4]`` with 7.4 ps.

Sign-off
--------

::

  signoff run signoff/mannar_hrw_eco1.toml --only frozen,equiv,placement,routing,timing -j 8 --out build/signoff/eco_check
  PASS  placement    4 of 4 items passed
  PASS  frozen       7 of 7 items passed
          note: placement: frozen.except allows 43 changes
  PASS  equiv        6 of 6 items passed
  PASS  electrical   13 of 13 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  corners      11 of 11 items passed
  PASS  slack        36 of 36 items passed
  PASS  routing      6 of 6 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  PASS  clocks       16 of 16 items passed
  PASS  sdc          21 of 21 items passed
  figures: ... setup_slack_ns=0.016842 hold_slack_ns=0.006992 ...
  SIGNOFF PARTIAL mannar_hrw_eco1 (not signed off): 12 passed

=================  =========  =========  ===========
Figure             Release    Goal       Release
                   1.0                   1.1
=================  =========  =========  ===========
Setup slack (ps)   +31.5                 +16.8
Hold slack (ps)    +6.99                 +6.99
cells_added                   106        53
cells_removed                 43         43
cells_resized                            12
cells_moved                              0
nets_rerouted                 258        211
=================  =========  =========  ===========

Extraction faults met on the way
--------------------------------

The flow was first run on a change of the admission logic in
``hrw_input.sv`` that adds one register, to exercise the scan path. Its
sign-off subset failed equivalence twice, and each failure changed the
extraction.

The first extraction reused a release 1.0 net of the synthesis netlist by the
name of its driver in the database. Repair had rebuilt that gate, so the net
carried another function and ``u_mem_l1.bank_q`` failed
(``fail registers: 1 of 10369 registers' next states differ``). Reusable nets
are now taken from signatures computed on the database's own netlist.

The second extraction matched the reset register's output to a gate that
differs from it only when two rare inputs are both high, a pattern that the
random bits never drew. All 606 registers under ``u_gate_stage1`` failed. A
signature now also holds a mask of the leaves that its cone reads, and the
script evaluates the edited netlist against the new one at every endpoint
before it writes the edits. The stand-in then passed the same subset with 279
cells added (205 of them hold buffers for macro address inputs), 144 removed
and the new flop stitched into chain 6.

Release run
-----------

``make signoff THREADS=8 ECO_SIGNOFF_FLAGS=--record`` on commit 7cd2df8, from
a clean clone with an empty build folder, rebuilt release 1.0 to GDS, ran the
ECO, the project's checks on both final layouts and the whole sign-off of both
configurations in 46.3 minutes. The clone had no lock folder beside it, so
both runs give the lock check as not applicable. ``signoff lock`` in the
checkout gave ``LOCK PASS`` (17 files)::

  SIGNOFF PASS mannar_hrw: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN mannar_hrw_eco1 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, antenna, rebuilt, levels, faults, record

  PASS  frozen       7 of 7 items passed, 119 s
  PASS  equiv        6 of 6 items passed, 541 s
  PASS  rtl          7 of 7 items passed, 738 s
  OPEN  bench        12 of 16 items passed, 748 s
  OPEN  gatesim      16 of 24 items passed, 809 s
  OPEN  coverage     1 of 2 items passed, 540 s
  OPEN  mutants      0 of 1 items passed, 687 s
  PASS  drc          3 of 3 items passed, 818 s
  PASS  goals        6 of 6 items passed, 0 s

==========================  ===========  ===========
Figure                      Release 1.0  Release 1.1
==========================  ===========  ===========
Setup slack, SS (ps)        +31.5        +16.8
Hold slack, FF (ps)         +6.99        +6.99
Cells after synthesis       29,628       29,706
Cell area (um2)             6,273.7      6,275.2
Utilization, routed         54.43%       54.44%
Power at TT (mW)            26.90        26.90
Static drop, worst rail     2.62%        2.62%
Port-register skew (ps)     10.0         10.0
Idle over full load         2.9%         2.9%
Port arrival spread (ps)    13.9         13.7
SLVT share                  1.87%        1.93%
==========================  ===========  ===========

Every project check passed on both layouts (scan shift through 16 chains of
10,360 flops, four-state reset, SLVT, utilization, idle power, port arrival,
mixed-growth rate, layer check, hand-off check). The bench, gate-level,
coverage and mutant checks of release 1.1 stand open in ``signoff/pending``:
the four runs that miss the rate rule fail on the RTL and on both netlists,
and coverage and the mutant draw need every run to pass first. The routed
layout of release 1.1 is ``013_routed_layout.png``. Its 19 record figures are
in ``signoff.csv``.

Not run
-------

Coverage and the mutant draw of the patched RTL could not run while four runs
fail. The goals were set from the patch's summary (53 gates to add, 43 to
remove, 129 nets touched) before the ECO of the release run. A new register
on a scan chain was run only on the stand-in change, since the patch adds
none.
