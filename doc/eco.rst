Release 2.4 metal ECO
=====================

Release 2.4 adds ``CONTROL`` to release 2.3 in the metal layers alone. The
change is made by a script on the release 2.3 layout, with spare cells of the
base wired up by new metal on M1 to M4. Every cell, cell position and fill
cell of release 2.3 stays, and M5 to M7 and V4 to V6 keep their shapes. The
masks of M1 to M4 and V1 to V3 are cut anew, so the base digest covers the
cells and the layers that stay, not M1 to M4. The
RTL and testbench changes are the patches of ``eco/``, which ``make
eco-sources`` applies to a copy of the sources in ``build/eco2/src``.

Targets
-------

Each target builds the ones above it.

========================  ==========================================================  =======================================
Target                    Result                                                      Output
========================  ==========================================================  =======================================
``eco-sources``           release 2.3 sources with the patches of ``eco/``            ``build/eco2/src``
``eco-synth``             the patched RTL, synthesized by the release 2.3 script      ``build/eco2/synth/netlist.v``
``eco2-start``            the base layout held to the release 2.3 digest              ``build/eco2/start.log``
``eco2-cones``            changed register inputs and the logic that corrects them    ``build/eco2/patch/cones.v``
``eco2-map``              that logic mapped onto the spare kinds                      ``build/eco2/patch/mapped.v``
``eco2-bind``             spares chosen, the edit written and proven, new scan        ``build/eco2/patch/edits.tcl``
                          chains
``eco2-edit``             the edit applied to the base DEF                            ``build/eco2/layout/1_edit.def``
``eco2-route``            touched nets routed on M4 and below and spliced back        ``build/eco2/layout/4_route.def``
``eco2-timing``           database, netlist and timing of the spliced layout          ``build/eco2/reports/after.*.rpt``
``eco2-paths``            setup and hold through every spare that the ECO uses        ``build/eco2/reports/paths.*.rpt``
``eco2-base-timing``      the base layout timed the same way                          ``build/eco2/reports/before.*.rpt``
``eco2-scan``             scan shift through every chain of the ECO netlist           ``build/eco2/reports/scan_shift.log``
``eco2-equiv``            the ECO netlist against the patched RTL                     ``build/eco2/equiv``
``eco2-layout``           final DEF, netlist and GDS by the base's finishing stages,  ``build/eco2/layout/6_final.*``
                          and the scan chains                                         ``build/eco2/layout/scan_chains.txt``
``eco2-report``           spares used and left, the ECO's cells and routed nets       ``build/eco2/reports/summary.txt``
``eco2-handoff``          hand-off views of the ECO layout, checked as the base's     ``build/eco2/handoff``
                          are (``eco2-check-handoff``)                                ``build/eco2/reports/handoff``
``signoff-eco2``          the ECO layout, scan shift, spare report and hand-off       ``build/signoff/mannar_hrw_eco2``
                          views, then both ECO configurations                         ``build/signoff/mannar_hrw_1200_eco2``
========================  ==========================================================  =======================================

The stages read the DEF and netlist of the release 2.3 layout in
``build/layout``, which must be built first. None of them depends on a stage
of the base flow, so they can run at another thread count than the base.

The rebuilt base is compared with ``eco/base_2_3.digest``, the digest of the
release 2.3 release run, which is committed. Every ECO stage stops with a
message when that file is missing. A digest of the base in the build folder
never stands in for it, because it would pass any rebuild.

Changed inputs and their corrections
------------------------------------

Register, clock gate and macro inputs of the patched modules are compared
between the release 2.3 and patched netlists by a proof, since random values
seldom meet a full address decode. Five inputs change: ``ipv4_patch_4`` and
``ipv6_patch_4`` of the label builder, and ``decode_error_q``, ``error_q`` and
``read_data_q[0]`` of the register port. ``control_q`` is new.

A changed input is not rebuilt from the patched netlist where one gate can
correct a net inside its old cone. The correction is the old net combined by
AND, OR, AND NOT or OR NOT with one net of the patched netlist, or with a
product of old nets and a new register. It must give every input that the net
reaches its patched function, and it is chosen on signatures (see below) and
then proven by applying the whole edit to a copy of the layout. What has no
correction is rebuilt from the patched netlist as far as nets of the layout
reach. The new register's input is always rebuilt that way.

Signatures are 4,096 random bits a leaf, evaluated through the gates. The
change shows on only a few of them, so 64 further patterns are drawn near
each of the first 64 bits where a changed input differs. Each is a copy of
that bit with every leaf flipped at a chance of 1 in 16. Corrections found
without them passed the signatures and failed the proof.

================================  ==========================================================
Changed input                     New function
================================  ==========================================================
builder header update             the old ``uniform_last`` term AND the QN of ``control_q``
decode error and error flags      the old unmapped term AND NOT the decode of 0x008
read data bit 0                   the old value OR (the decode of 0x008 AND ``control_q``)
``control_q``                     rebuilt: the write under the decode and
                                  ``s_axil_wstrb[0]``, cleared by the core reset
================================  ==========================================================

The decode of 0x008 is built from three nets of the layout's own address
decode, in its true form and in its inverse. After mapping, the ECO takes 17 gates, one of them by the
builder.

Mapping and spares
------------------

The corrections and rebuilt logic are mapped onto the spare kinds for delay
(``flow/eco_cones.sdc``). Mapped for area they took 5 cells fewer, but the
``control_q`` input then ran through four NOR2xp33 in series and missed
833 ps by 21.5 ps.

The new register takes ``spare_regport_flop``, whose clock pin is already on
the ungated ``core_clk`` tree. Each gate goes to the cluster nearest to the
pins of the cone that it serves, and to the next cluster only when that one
has no spare of its kind left. A net whose loads lie more than 35 um from its
driver is carried on spare ``BUFx4`` cells of the clusters on the way, each hop
at most 35 um. ``control_q`` reaches the builder so, through ``spare_r3c5``,
``spare_r2c5``, ``spare_r2c4`` and ``spare_r2c3``.

``control_q`` joins ``core_clk`` chain 14, which then holds 820 flops like the
others: 12,300 ``core_clk`` flops and 12,407 in all. The chain description
of the ECO is ``build/eco2/patch/scan_chains.txt``.

Routing
-------

An incremental route on the routed database would move neighbours and clock
trunks on every layer. The edited DEF is therefore routed in a scratch session
in which every other net is held as special wiring and M4 is the top layer,
and the new wiring of the touched nets is spliced into the edited DEF. The
splice must keep every other net's wiring, and the result must give the
release 2.3 digest of cells, M5 to M7 and V4 to V6 shapes and kit views,
before and after the finishing and GDS merge.

Hand-off and sign-off
---------------------

The hand-off views of release 2.4 are written from the ECO database by the
recipe of the base's ``handoff`` and hold the same files, listed in their own
``MANIFEST``. They are checked as the base's are, and the broken copies must
fail the same way. The scan description must also list 12,407 flops on 16
chains, with ``spare_regport_flop`` (``CONTROL``) on chain 14, and the other
31 spare flops as unstitched.

``make signoff`` runs ``make signoff-base``, which builds and signs off
release 2.3 alone, and then ``make signoff-eco2``. Both ECO configurations
must end in SIGNOFF PASS like the base ones. A base configuration that fails
does not stop the ECO. CI runs the function checks of
``signoff/mannar_hrw_eco2.toml`` on the patched copy (``make
ci-function-eco2``) beside those of the base.

Results
-------

Setup at SS and hold at FF, on extracted wires of the ECO layout:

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

The worst paths of the ECO layout are those of release 2.3. Sign-off's
frozen check gives 0 cells added, removed, resized and moved and 45 nets
rerouted, and its equivalence check proves the ECO netlist equal to the
patched synthesized netlist. The run is recorded in
``runs/031_release_2_4_eco.rst``.
