Mannar-HRW release notes
========================

Every release is one commit of the main branch, built from a clean clone by
``make signoff THREADS=8`` with an empty ``build/`` and signed off at each
grade that it names. Its release run is recorded in ``runs/``.

=======  ========  =======================================  ==============================================
Release  Commit    Release run                              Change
=======  ========  =======================================  ==============================================
3.3      f151f7b   ``runs/042_release_3_3.rst``             three RTL defects mended, table registers unreset
3.2      d99d783   ``runs/040_release_3_2.rst``             ordered stage clocks, hold ECO on sign-off timing
3.1      b6803d2   ``runs/036_release_3_1.rst``             derivative with 128-word table macros
3.0      b21ae13   ``runs/034_release_3_0.rst``             ``CONTROL`` in the RTL, full-layer layout
2.4      9e0725a   ``runs/032_release_2_4.rst``             ``CONTROL`` added to release 2.3 in metal
2.3      1f636d5   ``runs/029_release_2_3.rst``             512 spare cells, drop margin
2.2      9dd12af   ``runs/026_release_2_2.rst``             clock tree and hold repair rebuilt
2.1      405219b   ``runs/022_release_2_1.rst``             second speed grade, 1.2 GHz
2.0      ae234ca   ``runs/018_release_2_0.rst``             new RTL and outline, exact rate rule met
1.1      7cd2df8   ``runs/013_release_1_1_eco.rst``         admission change by a functional ECO
1.0      c8e3052   ``runs/011_release_1_0.rst``             first release
=======  ========  =======================================  ==============================================

Release 3.3
-----------

Release 3.3 is commit f151f7b, signed off in all four configurations by
record runs of its sources in the working build. A run from a clean clone
repeated the base at both grades, with equal figures and digest, and was
stopped before the derivative's checks and sign-off
(``runs/042_release_3_3.rst``). It
mends three defects of the release 3.2
RTL (``runs/041_rtl_mends.rst``):

* The walker set its stage-2 slot flag for every table access and decoded
  the current table code at the level-2 capture, so a finished access of
  another table that stood in stage 2 behind a stalled output raised the
  capture of the next level-2 read, which returned a frame's entry. Only a
  level-2 access now sets the flag.
* Admission allowed one beat more in a cycle without an accepted beat while
  the skid buffer held a beat, which leaves no empty slot, so a first beat
  accepted as the sink came back from a stall could leave 15 cycles after it
  was accepted. Such a cycle now counts as an empty slot only while the skid
  buffer is empty.
* ``TABLE_INDEX``, ``TABLE_DATA_LO``, ``TABLE_DATA_HI`` and
  ``TABLE_COMMAND`` were cleared by the core reset, so a table command after
  it wrote zeros into entry 0 with OKAY. They now have no reset, keep their
  values through both resets and are undefined after power-up until written.

The testbench gained the latency, held-access and reset-table sets, which
fail on release 3.2's RTL, and judges the latency bound in every run wherever
the sink was ready from the cycle before a frame's first beat was accepted.
The four-state reset check judges the table registers on their response
alone. The interface specification states the holds of ``s_axis_tready``,
the latency bound's start, the rate rule's table slot and scope and the
counters' read latency more exactly. The layout is built by the release 3.2
flow, with the stage order's head asked 5 ps ahead on the base and 4 ps on
the derivative; ``make macro-slack`` gives the macro paths' slack apart, as
an estimate. A metal revision starts from ``eco/base_3_3.digest`` and
``eco/spares_3_3.*``.

The sign-off lines of the record runs, and of the clean clone's run for the
base (records compared)::

  SIGNOFF PASS mannar_hrw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mannar_hrw_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mannar_hrw_m128: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mannar_hrw_1200_m128: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  SIGNOFF PASS mannar_hrw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mannar_hrw_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures against the limits are in the README.

Release 3.2
-----------

Release 3.2 is commit d99d783, signed off by its release run from a clean
clone (``runs/040_release_3_2.rst``, 98.0 minutes), after record runs of
its sources in the working build. The RTL, function, ports, register map,
outline, pins, bump lattice, macro row and limits are release 3.1's; both
products are laid out again by a new flow:

* The stage clocks stand in a planned order: the copy groups (the head with
  its skid, stages 1 to 5, stage 6 with its frame and main gates) are asked of
  the tree builder as latencies 6 ps apart at SS, the head 4 ps more (6 ps in
  the derivative, whose other registers are asked 3 ps lower), and built as
  skew below the stage buffer; the stage buffer,
  gates and subtrees are then held. The tree stage reports each group against
  its plan and each copy's hold slack at FF before any delay cell, and stops
  where a group stands later than its plan (``flow/stage_order.tcl``,
  ``runs/037_stage_clock_order.rst``).
* The scan chains run through their gate groups from the latest planned clock
  to the earliest where the chain's ends stay north.
* The setup repairs after the tree and global route aim at 20 ps, the global
  route's hold repair at 0 ps, and the hold ECO sizes setup to 40 ps at SS.
* The hold ECO times the routed layout on the sign-off's extraction, with the
  port budgets' reference registers taken per corner as the sign-off takes
  them; its 12 ps input offset and 6 ps macro clock offset are gone and its
  margin is 5.8 ps. It sizes setup to 40 ps at SS first and repairs once
  more, to 0 ps, the hold misses that its slew repair leaves. ``make
  correlation``, run after the sign-off, sets the flow's slack beside the
  sign-off's (``runs/038_hold_eco_correlation.rst``).
* The derivative's table macros have M5 straps every 1.35 um; its drop with
  every ``fakeram7_128x64`` at 3 mW reads 2.72% at most
  (``runs/039_derivative_grid.rst``).
* The locked testbench reads its cases from ``tests/cases/`` again.
* A metal revision starts from ``eco/base_3_2.digest`` and
  ``eco/spares_3_2.*``.

The sign-off lines of the release run::

  SIGNOFF PASS mannar_hrw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mannar_hrw_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mannar_hrw_m128: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mannar_hrw_1200_m128: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Hold cells fell from 3,667 to 2,265 in the base (2 of them on copies between
stage groups, against 1,422), setup at 833 ps from +43.6 to +42.7 ps and
hold at FF from +4.70 to +4.57 ps; cell area fell from 7,102.5 to
7,063.0 um2. Its figures against the targets are in the README, which
lists the targets missed.

Release 3.1 was rebuilt once from commit b6803d2 in a clean clone with no lock
folder beside it and an empty ``build/`` (``make signoff THREADS=8``,
88 minutes)::

  SIGNOFF PASS mannar_hrw: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mannar_hrw_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mannar_hrw_m128: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mannar_hrw_1200_m128: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Release 3.1
-----------

Release 3.1 adds a derivative product, built from the same tree with ``make
PRODUCT=m128``, for a memory list without ``fakeram_256x64``: its level-1 and
level-2 tables hold four ``fakeram7_128x64`` each (wrappers in ``rtl/m128``,
model in ``models/fakeram7_128x64.v``), and everything else is release 3.0's.
Its configurations are ``mannar_hrw_m128`` and ``mannar_hrw_1200_m128``. The
base builds as before and its layout equals release 3.0's digest. ``make
signoff`` builds and signs off both products and holds the derivative's
abstract to the base's, and ``make ci`` covers both memory lists.

The derivative's sign-off in the working build on commit b6803d2, with
``--record``::

  SIGNOFF PASS mannar_hrw_m128: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mannar_hrw_1200_m128: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff THREADS=8`` from a clean clone beside the lock folder, with an
empty ``build/``, then built both products and gave SIGNOFF PASS for all four
configurations, 29 passed each, with the records compared and the
derivative's abstract equal to the base's, in 87.4 minutes
(``runs/036_release_3_1.rst``). Its figures against the targets are in the
README, and its floorplan, drop and first timing runs in
``runs/035_derivative_floorplan.rst``. The
synthesized derivative has 32,637 cells in the sign-off's count against the
base's 32,376: four macros and four clock gates more, two more select flops,
and the wider read selects and bank decode.

Release 3.0
-----------

Release 3.0 is commit b21ae13, signed off by its release run
(``runs/034_release_3_0.rst``, 41.4 minutes). Against
release 2.4:

* ``CONTROL`` and the gating of the header write are part of the RTL, the
  reference model, the testbench and the case generator (commit 7354ed2),
  taken from the three patches of release 2.4 with no other change to the
  function, ports, register map or pipeline. The testbench equals the locked
  one.
* Release 2.4's sign-off configurations (``mannar_hrw_eco2`` and
  ``mannar_hrw_1200_eco2``), patches and design descriptions are removed,
  because their base RTL is.
* The layout is built from the merged RTL by the release 2.3 flow: the same
  outline, pins, bump lattice, macro row, grid, spare lattice, cell mix, hold
  and clock settings. The flow stitches ``CONTROL`` like any other register,
  so the 16 chains hold 12,407 flops.
* The stages of the release 2.4 ECO that do not depend on its patch stay as
  the metal revision flow (``doc/eco.rst``), which starts from release 3.0's
  committed digest and spare report.

The sign-off lines of the working build's record runs::

  SIGNOFF PASS mannar_hrw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mannar_hrw_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Beside release 2.3, setup rose from +91.3 and +15.3 ps to +119.6 and
+43.6 ps and hold from +4.50 to +4.70 ps, since the hold ECO keeps 20 ps of
setup and repairs the macro inputs 6 ps harder (``runs/033_clock_arrival.rst``).
The hold cells rose from 2,438 to 3,667, 1,551 of them on copies between
stage gates, and the registers' mean clock arrival at SS fell from 288.6 to
263.1 ps. Cell area fell from 7,158.8 to 7,102.5 um2 and the sign-off's power at full
load from 52.42 / 57.26 to 52.21 / 57.02 mW.
``make ci`` passed on the same commit from a clean clone with an empty
``HOME`` in 7.0 minutes.

Its figures against the targets are in the README.

Release 2.4
-----------

Release 2.4 is commit 9e0725a, the metal revision of release 2.3 that adds
``CONTROL`` at 0x008. ``make signoff THREADS=8`` from a clean clone beside the
lock folder, with an empty ``build/``, built release 2.3 to GDS, held the
rebuilt base to the committed digest, made the ECO on 22 spare cells with 45
nets routed on M4 and below, and ran all four configurations in 101.6 minutes
(``runs/032_release_2_4.rst``)::

  SIGNOFF PASS mannar_hrw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mannar_hrw_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mannar_hrw_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS mannar_hrw_1200_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check found 0 cells added, removed, moved and resized and no change
on M5 to M7 or V4 to V6. Setup is +91.3 and +15.3 ps and hold +4.38 ps, as on
release 2.3 (``runs/031_release_2_4_eco.rst``). ``make ci``, with the ECO
configuration's function checks on the patched copy, passed from a clean clone
with an empty ``HOME`` in 11.1 minutes on commit 6d035a8, whose sources equal
the release's but for documents.

Against release 2.3, in the metal layers alone:

* 22 of the 512 spare cells are connected, among them ``spare_regport_flop``,
  which holds ``CONTROL``. 490 spares remain free.
* ``spare_regport_flop`` joins scan chain 14 at position 227, so every
  ``core_clk`` chain holds 820 flops, 12,407 flops in all, and chain 14 no
  longer inverts. The scan chain description lists 31 unstitched spare flops.
* The hand-off views are written from the ECO database with the same files
  as the base's.

The change to the RTL, the reference model, the testbench and the case
generator was kept as three patches (``eco/0_model.patch``,
``eco/1_tests.patch`` and ``eco/2_rtl.patch``), which make applied to a copy
of the release 2.3 sources, so that make still rebuilt release 2.3. The
patched testbench passed on the patched RTL and failed on release 2.3
(``runs/030_release_2_4_testbench.rst``). The ECO had its own sign-off
configurations, ``signoff/mannar_hrw_eco2.toml`` and
``signoff/mannar_hrw_1200_eco2.toml``, each with a ``[frozen]`` table on the
release 2.3 layout, and its own design descriptions of the patched copy.

The ECO's timing on extracted wires, at SS for setup and FF for hold, from the
ECO stages on the release 2.3 layout (``runs/031_release_2_4_eco.rst``):

=====================================  ================  ================
Figure                                 Release 2.3       Release 2.4 ECO
=====================================  ================  ================
worst setup, 909 ps (ps)               +83.28            +83.27
worst setup, 833 ps (ps)               +7.28             +7.27
worst hold at FF, every mode (ps)      +6.57             +6.57
setup through ECO spares, 909 ps       none              +175.36
setup through ECO spares, 833 ps       none              +99.36
hold through ECO spares, every mode    none              +18.01
spare cells used, free                 0, 512            22, 490
touched nets, wire                     none              45, 596 um
=====================================  ================  ================

Open in release 2.4: ``make eco2-equiv`` (the ECO netlist against the patched
RTL by the project's equivalence tool) ended inconclusive, where the
sign-off's RTL check proves 12,405 of 12,415 next states and holds the rest
over random runs, and the project's reset check did not list ``CONTROL``.
For release 3.0 the comparison was split in two, the patched synthesized
netlist against the patched RTL and the ECO netlist against the patched
synthesized netlist with the ``CONTROL`` flop paired by a register map, and
both steps are equivalent (``runs/031_release_2_4_eco.rst``, Split
equivalence).
Release 3.0 also adds ``CONTROL`` to the reset check.

Release 2.3
-----------

Release 2.3 is commit 1f636d5, the release 2.2 RTL on a new layout that holds
512 spare cells for later metal-only changes and a power grid with more drop
margin, signed off against the specification's limits at 909 ps and against
the 1.2 GHz grade's limits at 833 ps. ``make signoff THREADS=8`` from a clean
clone beside the lock folder, with an empty ``build/``, built it from RTL to
GDS, ran the project's own checks at both grades, the hand-off views, the
spare report and the base digest, and then ran both sign-off configurations,
in 55.9 minutes (``runs/029_release_2_3.rst``)::

  SIGNOFF PASS mannar_hrw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mannar_hrw_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record checks compared the figures with ``runs/signoff.csv``, which a run
of the same flow wrote (``SIGNOFF_FLAGS=--record`` on commit 04b2fa5).
``make ci`` passed on the same commit in 8.5 minutes. The figures below come
from the release run. Power is the sign-off's full-load figure
(``runs/023_power_measurement.rst``). Drop and power rest on the typical-only
macro models and the specification's macro power, so they are estimates.

========================================  =========================  ============================  =========================  =======================
Target                                    Limit                      Release 2.3, 1.1 GHz          Release 2.3, 1.2 GHz       Release 2.2 (9dd12af),
                                                                                                                              1.1 / 1.2 GHz
========================================  =========================  ============================  =========================  =======================
Core clock, setup at SS, ``func``         909 ps, 833 ps             worst slack +91.3 ps          worst slack +15.3 ps       +109.0 / +33.0 ps
Register port clock                       1,818 ps, 1,666 ps         met                           met                        met
Scan shift, both clocks                   10 ns                      worst slack +5,643 ps         the same                   +5,617 ps
Hold at FF, both modes                    0 ps                       worst slack +4.50 ps          worst slack +4.50 ps       +2.47 ps
Throughput, workload run                  100%                       100%                          100%                       100%
Latency, first beat in to first beat out  at most 14 cycles          14 cycles                     14 cycles                  14 cycles
Cells                                     planned 32,500 (limit      32,501 after synthesis,       the same                   32,501, 39,174 placed
                                          60,000)                    40,352 placed with 512
                                                                     spares
Starting utilization                      46%                        46.08% at the floorplan       the same                   46.08%, 53.6% routed
                                                                     (46.32% with the spares),
                                                                     54.4% routed
Outline                                   176.175 x 117.450 um       as required (20,692 um2)      the same                   the same
Edges                                     packet in west, out east,  as required                   the same                   as required
                                          register port and scan     (``make check-floorplan``)
                                          north
SLVT share of cells                       at most 32%                4.9% (``make check-slvt``)    the same                   3.7%
Static drop per rail, at full load        at most 3%                 VDD 1.87%, VSS 1.92%          VDD 2.04%, VSS 2.10%       VDD 2.25 / 2.46%,
                                                                     (13.5 mV)                     (14.7 mV)                  VSS 2.72 / 2.96%
GDS shapes on M8, M9, V7, V8              none                       none (``make check-layers``)  the same                   none
Idle over full-load cell power            at most 15%                3.3% (``make check-power``,   3.3% at 833 ps             2.9%, 2.9%
                                                                     typical corner, extracted)
Power at full load, TT                    none                       52.4 mW, cells 29.90 mW       57.3 mW, cells 32.62 mW    51.9 / 56.7 mW, cells
                                                                     (estimate)                    (estimate)                 29.39 / 32.07 mW
Port-register clock skew                  5% of the period           16.0 ps of 45.5 (sign-off);   16.0 ps of 41.7; 23.7 ps   28.8 ps of 45.5 / 41.7
                                                                     23.7 ps (``make
                                                                     check-arrival``)
Router markers, DRC beyond a stock block  0                          0, 0                          the same                   0, 0
LVS, equivalence, crossings, gate-level   pass                       pass                          pass                       pass
Mutants caught, all and control           85%, 70% (26 of 30, 14 of  29 of 30, 20 of 20            29 of 30, 20 of 20         29 of 30, 20 of 20
                                          20)
Coverage, lines and branches              90%                        100%, 100%                    100%, 100%                 100%, 100%
Scan shift through every chain            pass                       16 chains, 12,406 flops, 32   the same                   16 chains, 12,406 flops
                                                                     unstitched spare flops
                                                                     (``make check-scan``)
Hold cells                                none                       2,438 (``make hold-cells``)   the same                   1,993
Hand-off views against the netlist        pass                       pass                          the same                   pass
                                                                     (``make check-handoff``)
========================================  =========================  ============================  =========================  =======================

The job of release 2.3 set targets of its own, judged on the release run:

=============================================  ==================  ============================  ========
Target of the job                              Goal                Release 2.3                   Reached
=============================================  ==================  ============================  ========
spare rule of the floorplan check              met                 met (``make check-spares``)   yes
spare cells                                    1% to 2% of placed  512, 1.27% of 40,352 placed   yes
                                               cells, at least     cells besides fill and taps,
                                               500, every type in  every type in every cluster
                                               every cluster
base digest committed                          yes                 ``eco/base_2_3.digest``       yes
drop at full load, each rail, both grades      at most 2.8%        2.10% worst (VSS, 833 ps)     yes
idle ratio at both grades                      at most 15%         3.3%, 3.3%                    yes
starting utilization at the fixed outline      46% within 1 point  46.08% (46.32% with spares)   yes
SIGNOFF PASS at both grades                    both                both                          yes
=============================================  ==================  ============================  ========

Beside release 2.2, on the sign-off's figures of the two release runs:

===================================================  =====================  =====================
Figure                                               Release 2.2            Release 2.3
===================================================  =====================  =====================
setup at SS, 909 / 833 ps                            +109.0 / +33.0 ps      +91.3 / +15.3 ps
hold at FF                                           +2.47 ps               +4.50 ps
hold cells: copies between gates, input ports,       346, 948, 505, 146,    58, 1,312, 803, 217,
logic, macro inputs, scan links                      48                     48
power at 1.1 GHz: clock, sequential, combinational,  4.94, 17.24, 7.21,     5.02, 17.33, 7.55,
leakage, macros (mW)                                 1.10, 22.52            1.12, 22.52
cells' power at full load, 909 / 833 ps              29.39 / 32.07 mW       29.90 / 32.62 mW
port-register skew at SS                             28.8 ps                16.0 ps
mean register clock arrival, SS late (``core_clk``)  265.6 ps               311.0 ps
cell area                                            6,993.2 um2            7,158.8 um2
SLVT share                                           3.72%                  4.92%
===================================================  =====================  =====================

The spares take 47.6 um2, and the cell area also grew by 445 hold cells. The
tree is one to two buffers deeper, since the 32 spare flops hang on the
ungated tree all over the die, and the registers see the clock about 45 ps
later at SS. The hold ECO now repairs the inputs against data 12 ps earlier,
because the flow and the sign-off time the port budgets against different
reference registers (the Mannar-HRW specification, Clock gates and hold),
which added most of the input-port hold cells.

Against release 2.2:

* 32 clusters of 16 spare cells, placed after the first global placement on a
  25 um lattice and beside four units, with their inputs tied and their flops
  on the ungated ``core_clk`` tree (``doc/plan.rst``, Spare cells;
  ``runs/027_spare_cells.rst``),
* the floorplan check's spare rule, the spare report and the base digest, with
  the release run's copies in ``eco/``,
* two more VSS straps on M6 in each map's grid, carried under the VDD pad to
  the VSS pads of its row, and a VDD strap joined to its pad in the north-west
  corner (``runs/028_drop_margin.rst``),
* the eastern scan chain is the short one, for the flop of a metal revision
  near the register port, and the scan chain description lists the spare
  flops as unstitched,
* the hold ECO's input offset, and a goal of at most 2.8% on the drop in both
  configurations.

For the chip, the outline, pins, bump lattice, pads, function and registers
are unchanged. The spare cells appear in the netlist, the DEF, the GDS and
the hand-off netlist, and the 32 spare flops are sinks of the ungated
``core_clk`` tree on no scan chain. The worst drop at full load fell from
2.96% to 2.10% at 1.2 GHz and from 2.72% to 1.92% at 1.1 GHz. The design was
placed and routed afresh, so the insertion delays, the reference registers of
the port budgets, the timing models, the scan chains and the hold cells
changed, and the registers see ``core_clk`` about 45 ps later at SS than in
release 2.2.

Closed in release 2.3: the spare cells and their rule, the base digest, the
drop margin at 1.2 GHz (R55, R65: 2.96% to 2.10% on VSS), the two power figures'
window (since release 2.2), design review items R62, R63, R65 and R66 to R73
as the review document gives them, and both sign-offs.

Open in release 2.3:

* Design review R61 and R64 concern the metal revision of release 2.4, whose
  release run closes them (the frozen check and the patched testbench's R64
  case). R74 is fixed by the spare rule's cell list of a metal revision.
* Setup at 833 ps fell from +33.0 to +15.3 ps and the hold cells rose from
  1,993 to 2,438 on the new placement. Neither is a limit or a target of this
  release, and neither was recovered.
* The registers see the clock about 45 ps later than in release 2.2, which the
  integration notes give. The cause was read from the tree's depth and not
  isolated in a run of its own.
* The flow's sessions choose the port budgets' reference register among the
  macros and over both corners, unlike the sign-off. The ECO's offset covers the
  11.2 ps seen on this layout and no more.
* Design review R32, the register-port mutant survivor, and drop and power as
  estimates, as in release 2.2.

Release 2.2
-----------

Release 2.2 is commit 9dd12af, the release 2.1 RTL on a new layout in the same
two speed grades (``runs/026_release_2_2.rst``). Its figures are given beside
release 2.3's above. Against release 2.1:

* The outline, pins, bump lattice, grid, latency, function and registers are
  unchanged.
* The clock tree is rebuilt: the gates of the pipeline stages hang behind a
  buffer of their own, the leaves carry up to 36 sinks, and the macros' gates
  are moved up the tree, so the macros now see the clock about 48 ps after
  the registers at SS, against about 110 ps.
* The insertion delays, the reference registers of the port budgets, the
  timing models and the scan chains change, and the layout carries 1,993 hold
  cells against 3,444.
* The sign-off's power is now the full-load figure, so the power and drop
  figures are higher than those given for release 2.1 on the same workload,
  which averaged the reset and table loading in.

Release 2.1
-----------

Release 2.1 is commit 405219b, the release 2.0 RTL on one new layout, closed
at 833 ps and signed off in two speed grades, 1.1 GHz and 1.2 GHz
(``runs/022_release_2_1.rst``). The chip takes the same views for both and the
functional constraints of its grade. Against release 2.0:

* ``core_clk`` may run at 833 ps and ``axil_clk`` at 1,666 ps, still divided
  by two and edge aligned. The port budgets keep their values in ps.
* The outline, pins, bump lattice, latency, function and registers are
  unchanged. The layout, clock insertion, the reference registers of the port
  budgets, the timing models and the scan chains change.
* The power grid carries one VSS strap on M6 from under a VDD pad to the
  VSS pads beside it, so the grid differs over the upper map.
* The hand-off holds ``mannar_hrw_1200_func.sdc`` beside
  ``mannar_hrw_func.sdc``.

Release 2.0
-----------

Release 2.0 is commit ae234ca, a new implementation of a changed RTL
(``runs/018_release_2_0.rst``), so the chip must take all of its views
together. Against release 1.x:

* The outline is 176.175 x 117.450 um, 7.29 um wider and 4.86 um taller,
  derived at 46% from the release 2.0 netlist. The pins keep their edges,
  layers and order, and they are spread over the longer edges by the same
  script, so their positions change.
* The bump lattice is placed from the north edge. A VDD pad centre must lie
  22.5 um east and 19.86 um north of the block's origin (15 um north in
  release 1.x). Pads, bars and feed points are otherwise drawn as before.
* The latency is unchanged, nominally 9 cycles and at most 14 while the sink
  is ready. The output now stores the extra beat of a growing frame, so frames
  leave back to back where release 1.x idled the output for a cycle, and the
  block holds up to 6 beats behind the output beat.
* ``FRAMES_OUT`` and ``MTU_EXCEEDED`` count at the output handshake.
* Clock insertion, the reference registers of the port budgets, the timing
  models and the scan chains change. The 16 chains hold 12,406 flops.

Releases 1.0 and 1.1
--------------------

Release 1.0 is commit c8e3052 (``runs/011_release_1_0.rst``). Release 1.1 is
commit 7cd2df8, a functional ECO on the release 1.0 routed database that
changes the admission logic by an RTL patch (``runs/013_release_1_1_eco.rst``).

Release 1.1 is not signed off: under its exact rate rule four runs miss,
because an extra beat holds stages 1 to 7 and an owed beat cannot be carried
past a frame that does not shrink (design review R22, R23). Release 2.0
removes that cause.

Rebuilds
--------

Each release is rebuilt from its own commit, from a clean checkout with an
empty ``build/``. A release whose commit lacks the current lock's limits files
is rebuilt with no lock folder beside it, because the lock holds the limits of
later releases (design review R39), and its lock check then reads not
applicable.

Releases 2.3 and 2.4, for release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Releases 2.3 and 2.4 were rebuilt together from commit 9e0725a with no lock
folder beside it (``make signoff THREADS=8``, 95.2 minutes,
``runs/034_release_3_0.rst``). Every figure and record check equals that of
the release run::

  SIGNOFF PASS mannar_hrw: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mannar_hrw_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mannar_hrw_eco2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS mannar_hrw_1200_eco2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Release 2.2, for release 2.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.2 was rebuilt from commit 9dd12af with no lock folder beside it,
since its commit lacks the lock's new limits files (``make signoff
THREADS=8``, 44.7 minutes, ``runs/029_release_2_3.rst``)::

  SIGNOFF PASS mannar_hrw: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mannar_hrw_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its figures equal those of its release run.

Release 2.1, for release 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 was rebuilt from commit 405219b beside the lock folder of release
2.2 (47.4 minutes, ``runs/026_release_2_2.rst``)::

  SIGNOFF PASS mannar_hrw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mannar_hrw_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Releases 1.0, 1.1 and 2.0, for release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each was rebuilt with no lock folder beside it (``runs/022_release_2_1.rst``):

=======  =======  ==============================  =============================================================
Release  Commit   Command                         Sign-off line of the rebuild
=======  =======  ==============================  =============================================================
1.0      c8e3052  ``make signoff THREADS=8``      ``SIGN   OFF PASS mannar_hrw: 28 passed; not applicable: lock,
                                                  frozen, antenna, rebuilt, levels, faults``
1.1      7cd2df8  ``make signoff THREADS=8        ``SIGN   OFF PASS mannar_hrw: 28 passed; not applicable: lock,
                  ECO_SIGNOFF_FLAGS=--record``    frozen, antenna, rebuilt, levels, faults``, then
                  (release 1.0 to GDS, then the   ``SIGNOFF OPEN mannar_hrw_eco1 (not signed off): 24 passed;
                  release 1.1 ECO)                open: bench, coverage, mutants, gatesim; not applicable: lock,
                                                  antenna, rebuilt, levels, faults, record``
2.0      ae234ca  ``make signoff THREADS=8``      ``SIGN   OFF PASS mannar_hrw: 28 passed; not applicable: lock,
                                                  frozen, antenna, rebuilt, levels, faults``
=======  =======  ==============================  =============================================================
