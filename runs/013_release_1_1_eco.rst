Release 1.1 ECO
===============

The release 1.1 RTL fix (``eco/2_rtl.patch``, commit 8ff1d44) was applied to
the release 1.0 routed database by ``make eco-handoff THREADS=8`` on commit
2c1fa47. The release 1.0 database was up to date, so the run started from
the patched sources. It took about two minutes to the checked hand-off views.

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

Before repair the new cones missed setup by 28.5 ps. Repair at a setup margin
of 10 ps sized 12 cells of the path, without buffers, and reached +10.8 ps.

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

Not run
-------

The bench, gate simulation, coverage, mutants, the RTL check, structure,
crossings, the power grid, IR drop, power, DRC and LVS were not run on the
release 1.1 layout, nor were the project's own checks (scan shift, reset
simulation, idle power, port arrival). The goals check was left out because
it also needs the bench's figures. The figures above are compared with the
goals by hand. The goals were set from the patch's summary (53 gates to add,
43 to remove, 129 nets touched) before the ECO of the release run.
