Release 2.4 ECO
===============

The metal ECO of release 2.4 was run on the release 2.3 layout of the build
(its digest equal to ``build/reports/base.digest``) with the patched RTL of
``eco/2_rtl.patch``, by ``make eco2-timing eco2-paths eco2-scan eco2-layout
eco2-report THREADS=4``. The run decided how the changed logic is found and
where its spares are taken.

Cones against corrections
-------------------------

The first run on the real patch rebuilt the whole input cone of each changed
register from the patched netlist. That gave 34 spare gates on eight
clusters, of which 30 rebuilt the address decode and the error and read-data
logic of ``hrw_regs``, and a setup miss of 200 ps at 909 ps on a chain of
gates spread over six clusters.

``flow/eco_cones.py`` now first looks for a net inside the old cones that one
gate can correct: the old net with AND, OR, AND NOT or OR NOT of one net of
the patched netlist, or of a product of old nets and a new register. A
correction must give every register input that the net reaches its new
function. It is chosen on random values and then proven by applying the whole
edit to a copy of the layout. The random values seldom meet the address
0x008, so a second set of patterns is drawn near those where a changed input
first differs. Without that set three false corrections passed the random
values and failed the proof. The search found three corrections::

  eco cones: net _31951_ of the layout takes and a net of the new netlist, 1 gates, for u_builder/ipv6_patch_4 D, u_builder/ipv4_patch_4 D
  eco cones: net _32019_ of the layout takes and not a net of the new netlist, 2 gates, for u_regs/decode_error_q D, u_regs/error_q D
  eco cones: net _30134_ of the layout takes or a net of the new netlist, 2 gates, for u_regs/read_data_q[0] D

The builder's header update takes the old ``uniform_last`` term AND the
``CONTROL`` flop's QN, so only one gate sits by the builder. The decode of
0x008 is built once and serves the error flags, the read data and the flop's
write enable.

Placement of the spares
-----------------------

A gate now goes to the cluster nearest to the pins of the cone that it
serves, and further out only when that cluster has no spare of its kind left.
The ``CONTROL`` flop is held on ``spare_regport_flop``. A net whose loads lie
more than 35 um from its driver is carried on spare buffers of the clusters
on the way, so the flop's QN reaches the builder through ``spare_r3c5``,
``spare_r2c5``, ``spare_r2c4`` and ``spare_r2c3`` in hops of 25 to 30 um.

With the cones mapped for area (12 cells), the flop's input path missed 833 ps
by 21.5 ps. It ran through four NOR2xp33 in series from the late address
decode, with slews up to 157 ps. The cones are now mapped for delay
(``flow/eco_cones.sdc``), which takes 17 cells with NAND2xp5, INVx2 and one
OAI22xp5 on that path. The path now ends 173.8 ps inside the period at
833 ps::

  eco path spare_regport_flop setup 173.75 hold 17.88
  eco path spare_r4c6_and setup 100.27 hold 123.85

Results
-------

Setup is at SS and hold at FF, on extracted wires of the spliced layout, by
``flow/report_corners.tcl`` for the whole layout and ``flow/eco_paths.tcl``
for the paths through the ECO's spares.

================================================  ================  ===================  =======================  =======================
Figure                                            Release 2.3       Whole cones          Corrections, area map    Corrections, delay map
================================================  ================  ===================  =======================  =======================
spare gates, buffers and flops                    none              34, 0, 1             12, 4, 1                 17, 4, 1
clusters used                                     none              8                    8                        8
touched nets                                      none              77                   40                       45
worst setup at 909 / 833 ps (ps)                  +83.28 / +7.28    -200.04 / -276.04    +54.50 / -21.50          +83.27 / +7.27
worst setup through ECO spares, 909 / 833 (ps)    none              -200.04 / -276.04    +54.50 / -21.50          +176.27 / +100.27
worst hold at FF, every mode (ps)                 +6.57             +6.43                +6.57                    +6.57
worst hold through ECO spares, every mode (ps)    none              not measured         not measured             +17.88
================================================  ================  ===================  =======================  =======================

The worst setup and hold of the ECO layout are those of release 2.3, on paths
that the ECO does not touch. No spare was needed for hold. The 45 touched nets
are routed on M1 to M4 with 596 um of wire, the splice keeps the wiring of
the other 41,063 nets, and the layout keeps the base digest (cells, M5 to M7
and V4 to V6 shapes, kit views) before and after the finishing and GDS merge.
Against the release 2.3 GDS, the ECO GDS differs on M2, M3, M4 and V1 to V3
alone, and it has no shape on M8, M9, V7 or V8. The scan shift check passes on
the ECO netlist::

  PASS scan_shift: every bit arrives after the chain length, 16 chains, 12407 flops (820 to 820 on core_clk, 107 on axil_clk)

The ECO uses 22 spare cells and leaves 490 (``build/eco2/reports/summary.txt``).

Two checks of ``signoff/mannar_hrw_eco2.toml`` were run alone. The frozen
check passed all 13 items with ``cells_added=0 cells_removed=0
cells_resized=0 cells_moved=0 nets_rerouted=45``, and the equivalence check
proved the ECO netlist equal to the patched synthesized netlist::

  pass registers: 12415 of 12415 registers' next states proved equal to the synthesised netlist
  pass macros: 460 of 460 macro inputs proved equal to the synthesised netlist

Sign-off's slack and electrical checks of both configurations, run alone,
pass. At 833 ps setup is +15.35 ps at SS, as on the release 2.3 layout, and
+91.35 ps at 909 ps. Hold at FF is +0.55 ps in both modes, on the packet-in
ports (``s_axis_tdata[508]`` to ``u_input/head_data[508]``), which the ECO
does not touch. No path through an ECO spare is among the reported worst.

``make eco2-equiv``, which compares the ECO netlist with the patched RTL as
``make equiv`` does for the placed base, ended ``INCONCLUSIVE (exit 2)`` after
8 minutes, with the hints of either synthesis and also with the new flop
renamed as in the patched netlist. It paired no registers behind
``m_axis_tvalid`` and asked for the reset to be named. The same comparison of
the routed release 2.3 netlist with the release 2.3 RTL gives ``EQUIVALENT
(exit 0)`` in 7 s, so the routed netlist alone does not stop it. Whether the
patched RTL or the edit does was not found.

On the release 2.3 layout
-------------------------

The figures above come from the layout of an earlier build of release 2.3,
whose hold ECO predates the input offset of the release (commit 04b2fa5). The
stages were run again on the release layout, whose DEF equals that of the
release run, with the same 17 gates, 4 buffers and flop on the same clusters
and 45 touched nets, 41,140 nets held as special wiring, and the digest of
cells, shapes and views equal after the splice and after the GDS merge::

  eco path spare_regport_flop setup 171.02 hold 18.01   (833 ps)
  eco path spare_r4c6_and setup 99.36 hold 124.37       (833 ps)
  eco path spare_r4c6_and setup 175.36 hold 124.37      (909 ps)

The whole layout keeps +83.27 ps and +7.27 ps of setup and +6.57 ps of hold on
the flow's extraction, the scan shift passes with 12,407 flops, the hand-off
views pass their checks with the CONTROL flop on chain 14 and 31 unstitched
spare flops, and the floorplan check's spare rule passes with the ECO's list
of the 22 spares that it uses and fails when the list leaves out the CONTROL
flop.

Sign-off in the working build
-----------------------------

Both ECO configurations were then run whole on that layout, in the working
build (commit 6d035a8, ``signoff run ... -j 8 --record``, 35.8 minutes for the
two), which wrote their rows of ``runs/signoff.csv``::

  SIGNOFF PASS mannar_hrw_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mannar_hrw_1200_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Excerpts, 1.1 GHz and then 1.2 GHz::

  setup/func/SS 0.091348 ns (at least 0), u_delay/data_2[237]$_DFF_P_/QN to u_parser/checksum_3[31]$_DFF_P_/D
  hold/func/FF 0.004376 ns (at least 0), s_axis_tdata[472] to u_input/head_data[472]$_DFF_P_/D
  cells_added 0 (at most 0)
  cells_removed 0 (at most 0)
  cells_moved 0 (at most 0)
  cells_resized 0 (at most 0)
  ir_drop_pct 1.9226 (at most 2.8)

  setup/func/SS 0.015348 ns (at least 0), u_delay/data_2[237]$_DFF_P_/QN to u_parser/checksum_3[31]$_DFF_P_/D
  drop/VSS 2.0957 % (at most 3), 14.7 mV at u_mem_maps/u_macro_tc (22.327, 105.984)

The frozen check found no change in ports, placement, base layers, clock
tree, pins, pin order and outline, and none on M5, V4, V5, M6, V6 and M7, with
45 nets rerouted. The ECO netlist's 12,415 register next states and 652
outputs were proved equal to the patched synthesized netlist, and against
the patched RTL 12,405 of 12,415 next states were proved and the rest held
over 64 random runs of 20,000 cycles. The patched testbench passed on the
RTL (16 of 16 runs) and on the ECO netlist from four starts, with 100% of
lines and branches and 29 of 30 and 20 of 20 mutants caught.

Split equivalence
-----------------

The inconclusive comparison of the ECO netlist with the patched RTL was then
split in two steps, each with its own target, run in a copy of the release
build with four threads of the equivalence checker and a wall budget of
1800 s::

  make eco2-equiv-synth THREADS=4
  make eco2-equiv-eco THREADS=4

From release 3.0 the two targets belong to the metal revision flow as
``metal-equiv-synth`` and ``metal-equiv-eco``.

The first step compares the patched synthesized netlist
(``build/eco2/synth/netlist.v``) with a reference written from the patched
RTL in ``build/eco2/src/rtl``, in the mode of ``make equiv``, with the stage
hints that the patched synthesis wrote beside its netlist. That netlist holds
no scan chains and ties ``scan_out`` low as the RTL does, so the scan outputs
stay on both sides. The second step compares the ECO netlist, written from
``build/eco2/layout/4_route.odb`` without ``scan_out``, with the patched
synthesized netlist without its tied scan outputs. It pairs the registers one
to one and uses no hints. Both steps hold ``scan_en`` at 0 and read the ECO's
files as they stand, and ``make -n`` showed that no flow stage would run.

The equivalence checker has no job key for a register map. The map is
therefore built from the ECO's cell list (``build/eco2/patch/cells.tsv``) and
the register list of the patched synthesis, and applied by renaming the
mapped spare flop in the compared copy of the ECO netlist, so that the names
pair it. The map holds one pair::

  spare_regport_flop    u_regs/control_q$_DFFE_PP_

The second target fails if the checker has to pair any register that the
names do not pair. In this run it paired 12,454 registers by name and left
31 registers of the ECO netlist unpaired, which are the spare flops that the
ECO does not use.

=============================  =========================  ===========================  ====================
Figure                         Run 031, ECO netlist       Step 1, patched synthesis    Step 2, ECO netlist
                               against patched RTL        against patched RTL          against patched
                                                                                       synthesis
=============================  =========================  ===========================  ====================
verdict                        inconclusive (exit 2)      equivalent (exit 0)          equivalent (exit 0)
registers                      free, no relation found    free                         paired one to one
registers paired by the map    renamed in one run         not applicable               1 of 12,454
hints                          did not serve              served                       none
outputs compared               652                        668                          652
macro pins compared            460                        460                          460
checker's wall time            8 minutes                  7.1 s                        5.9 s
target's wall time             not measured               8.6 s                        6.9 s
=============================  =========================  ===========================  ====================

Both steps pass, so the ECO netlist equals the patched RTL through the
patched synthesized netlist. The first step holds in the mode of ``make
equiv``, in which registers may be merged and an unknown value of the RTL may
take any value. The second step holds register by register.

No difference stopped run 031. The direct comparison ran out of search. The
hints that make the base comparison fast describe how one synthesis went from
the RTL to its own netlist. The ECO netlist is the release 2.3 netlist with
22 spare cells edited in, while the patched synthesis mapped the whole design
again (32,384 cells against the 32,509 of release 2.3), so the hints of
neither synthesis describe it. The checker's report of run 031 gives the
hints as not served, with 50,970 compare points undecided when their share
of the budget ran out, after which no relation between the registers was
found. In the split, the hints serve in the first step, whose candidate is
the netlist that they describe, and the second step needs none because every
used register pairs by name.

The unpaired ``CONTROL`` flop did not stop the second step. Two further runs
on the same inputs without the rename, started by hand, also passed: one in
the mode of ``make equiv`` (13.7 s) and one register by register (6.2 s), in
which the checker paired ``spare_regport_flop`` with
``u_regs/control_q$_DFFE_PP_`` by itself and listed it as a pair that the
names do not give. The map decides how the pair is found, not the verdict.

The steps do not check scan mode (``scan_en`` is held at 0), the scan outputs
of the ECO netlist, or pulses on clocks and resets, which are not looked for
with two clocks. The macros are compared at their pins, and the 31 unused
spare flops are not compared.

Not run
-------

The release run of release 2.4, ``make signoff`` of all four configurations
from a clean clone, was not run. The table's figures come from the flow's own
extraction. Paths into the macros rest on their typical-only timing views and
are estimates.
