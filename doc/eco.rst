Metal revision flow
===================

A metal revision changes the function of a released layout in the metal
layers alone, so that its masks can go onto wafers whose base layers are
already made. The change is made by scripts on the released layout, with spare
cells of the base (see Spare cells in the Mannar-HRW specification) wired up
by new metal on M1 to M4. Every cell, cell position and fill cell stays, and
M5 to M7 and V4 to V6 keep their shapes. The masks of M1 to M4 and V1 to V3
are cut anew, so the base digest covers the cells and the layers that stay,
not M1 to M4.

The base is the release 3.0 layout, which make rebuilds from the committed
RTL and scripts. The RTL, reference model and testbench stay as they are, and
a revision's change to them is a set of patches that make applies to a copy.

A revision
----------

A revision adds three kinds of file to the tree:

* its patches, ``eco/*.patch``, applied in the order of their names to a copy
  of the sources in ``build/metal/src``,
* two sign-off configurations, one for each grade, listed in
  ``METAL_CONFIGS``,
* the design descriptions of the patched copy at each grade, which those
  configurations name, listed in ``METAL_DESIGN_1100`` and
  ``METAL_DESIGN_1200``.

Each configuration includes the locked limits of its grade, so the limits
equal those of the base configuration, and adds a ``[frozen]`` table that
starts from the release 3.0 final layout, with ``keep`` set to ports,
placement, base_layers, clock_tree, pins, pin_order and outline, and
``layers`` set to M5, V4, V5, M6, V6 and M7. Its bench, coverage and mutants
run on the patched copy, and its equivalence check and gate-level simulation
of the patched testbench on the revision's netlist. With a revision in place, ``make signoff`` runs
``signoff-metal`` after the base, and every configuration of
``METAL_CONFIGS`` must end in SIGNOFF PASS like the base ones. With no patch
in ``eco/`` the stages have nothing to do, and in release 3.0 none of them
has run, since the release carries no revision.

The testbench reads its cases from ``tests/cases/``. A revision whose
patches change the cases must therefore also point the patched testbench's
``CASE_DIRECTORY`` at ``build/metal/src/tests/cases/``, where
``metal-sources`` writes them.

Stages
------

Each stage builds the ones above it and writes under ``build/metal``. The
stages read the DEF and netlist of the base in ``build/layout``, which must be
built first. None of them depends on a stage of the base flow, so they can run
at another thread count than the base.

========================  ====================================================================
Target                    Result
========================  ====================================================================
``metal-sources``         the sources with the revision's patches, in ``build/metal/src``
``metal-synth``           the patched RTL, synthesized by the base's script
``metal-start``           the rebuilt base held to ``eco/base_3_0.digest``
``metal-cones``           changed register inputs and the logic that corrects them
``metal-map``             that logic mapped onto the spare kinds
``metal-bind``            spares chosen and bound, the edit written and proven, new scan
                          chains
``metal-edit``            the edit applied to the base DEF
``metal-route``           touched nets routed on M4 and below in a scratch session and
                          spliced back, with the digest held
``metal-timing``          database, netlist and timing of the spliced layout
``metal-layout``          final DEF, netlist and GDS by the base's finishing stages, and the
                          scan chains
``metal-scan``            scan shift through every chain of the revision's netlist
``metal-report``          spares used and left, the revision's cells and routed nets
``metal-check-spares``    the spare rule with the revision's list of used spares
``metal-handoff``         hand-off views of the revision, checked as the base's are
``metal-equiv-synth``     the patched synthesized netlist proven equal to the patched RTL
``metal-equiv-eco``       the ECO netlist proven equal to the patched synthesized netlist,
                          each used spare flop paired with its register by name
``metal-picture``         the layout with the spare clusters, the used spares and the new
                          wiring marked
``signoff-metal``         the stages above, then every configuration of ``METAL_CONFIGS``
========================  ====================================================================

Base digest and spare report
----------------------------

The rebuilt base is compared with ``eco/base_3_0.digest``, the digest that
the release 3.0 release run (``runs/034_release_3_0.rst``) wrote with ``make base-digest``. The digest
covers every cell's master, place and orientation, fill, taps and macros
included, every shape on M5 to M7 and every via with a cut on V4 to V6, and
the kit's LEF and GDS views of the masters in use. Every stage stops with a
message when the file is missing. A digest of the base in the build folder
never stands in for it, because it would pass any rebuild. The same run's
spare report is committed beside it as ``eco/spares_3_0.rpt`` (clusters with
their centres and free cells by type) and ``eco/spares_3_0.tsv`` (every spare
cell with its place, orientation and state). These files are generated and
are not edited by hand.

Changed inputs and their corrections
------------------------------------

Register, clock gate and macro inputs of the patched modules are compared
between the base and patched netlists by a proof, since random values seldom
meet a full address decode. A register that the patched netlist adds is new.

A changed input is not rebuilt from the patched netlist where one gate can
correct a net inside its old cone. The correction is the old net combined by
AND, OR, AND NOT or OR NOT with one net of the patched netlist, or with a
product of old nets and a new register. It must give every input that the net
reaches its patched function, and it is chosen on signatures and then proven
by applying the whole edit to a copy of the layout. What has no correction is
rebuilt from the patched netlist as far as nets of the layout reach. A new
register's input is always rebuilt that way.

Signatures are 4,096 random bits a leaf, evaluated through the gates. A change
shows on only a few of them, so 64 further patterns are drawn near each of the
first 64 bits where a changed input differs. Each is a copy of that bit with
every leaf flipped at a chance of 1 in 16. Without them, corrections passed
the signatures and failed the proof.

Mapping and binding
-------------------

The corrections and rebuilt logic are mapped onto the spare kinds for delay
(``flow/eco_cones.sdc``), because a mapping for area can chain several small
gates on one input. In release 2.4 it took 5 cells fewer and missed 833 ps by
21.5 ps on the ``CONTROL`` input through four ``NOR2xp33`` in series.

A new register takes the spare flop of the cluster that ``METAL_FLOP_CLUSTER``
names, whose clock pin is already on the ungated ``core_clk`` tree, so the
tree is not changed. Each gate goes to the cluster nearest to the pins of the
cone that it serves, and to the next cluster only when that one has no spare
of its kind left. A net whose loads lie more than 35 um from its driver is
carried on spare ``BUFx4`` cells of the clusters on the way, each hop at most
35 um. The new flop joins the nearest ``core_clk`` chain by metal, and the
revision's scan chain description lists it there and the other spare flops as
unstitched.

Routing
-------

An incremental route on the routed database would move neighbours and clock
trunks on every layer, ``FIXED`` wires and ``dont_touch`` notwithstanding, and
lowering the top layer on a routed database stops at the old guides. The
edited DEF is therefore routed in a scratch session in which every other net
is held as special wiring and M4 is the top routing layer. The new wiring of
the touched nets is then spliced into the edited DEF. The splice must keep
every other net's wiring, and the result must give the base digest of cells,
M5 to M7 and V4 to V6 shapes and kit views, before and after the finishing and
the GDS merge. Sign-off's frozen check then proves the same on the final
layout.

Hand-off
--------

The hand-off views of a revision are written from its database by the recipe
of the base's ``handoff`` and hold the same files, listed in their own
``MANIFEST``. They are checked as the base's are, and the broken copies must
fail the same way. The scan chain description must give the chain and flop
counts of the binding's chains, which hold the base's 12,407 flops on 16
chains with the revision's new flops on the chains that they joined, and list
every other spare flop as unstitched.

Equivalence
-----------

A fresh synthesis of the patched RTL maps the whole design anew, so neither
synthesis's hints describe the ECO netlist, which is the base netlist with a
few spare cells wired up. The comparison is therefore made in two steps:
the patched synthesized netlist against the patched RTL, with that
synthesis's hints, then the ECO netlist against the patched synthesized
netlist, register by register. The second step pairs each spare flop that the
revision uses with its register through a map built from the binding's cell
list and the synthesis's register list, and fails when any other pair has to
be found beyond the names. In release 2.4 the one-step comparison ended
inconclusive and both steps passed (``runs/031_release_2_4_eco.rst``, Split
equivalence).

Release 2.4
-----------

Release 2.4 is the one use of the flow so far. It added ``CONTROL`` to
release 2.3 on 22 spare cells (17 gates, 4 buffers and the flop) with 45
nets routed on M4 and below. Five inputs changed (the header update of the
label builder for IPv4 and IPv6, and the decode error, error and read data
bit 0 of the register port), and ``control_q`` was new. The decode of 0x008
was built from three nets of the layout's own address decode, in its true form
and in its inverse. ``control_q`` took ``spare_regport_flop`` and joined
``core_clk`` chain 14, and its bit reached the builder through four spare
buffers. The stages then had names of their own (``eco2-*``) and started from
the release 2.3 digest. The run that decided the design is recorded in
``runs/031_release_2_4_eco.rst`` and the release run in
``runs/032_release_2_4.rst``, and the release notes give its figures.
