Release 3.2: ordered stage clocks
=================================

Release 3.0 carried 3,667 hold cells, and the copies between the stage gates
drew most of them because the tree builder left the stage groups' subtrees in
no particular order (``runs/033_clock_arrival.rst``). The runs below take the
baseline on release 3.0's placement and tree, try ways of building an order
of the stage clocks below the shared stage buffer, and keep one. Unless a run
says otherwise the tree stage ran at four threads on a fixed placement with
the scratch driver that runs the flow's ``do-cts`` on a copy of a build's
``3_place.odb``, and figures come from the stage's own report
(``flow/stage_order.tcl``, ``4_stage_order.rpt``) and from
``flow/hold_cells.py`` on the stage's database.

Copy groups
-----------

The groups are those of ``CLOCK_STAGE_GROUPS`` in pipeline order: the head
with the skid that feeds it (``u_input/u_gate_head``, ``u_input/u_gate_skid``),
stages 1 to 5 (``u_gate_stage1`` to ``u_gate_stage5``), and stage 6 with its
frame and main gates (``u_shift/u_gate_stage6``, ``u_gate_frame``,
``u_gate_main``). The skid gate is new on the stage buffer. ``flow/hold_cells.py``
now counts a functional hold cell as a copy between stage groups when the flop
that launches its path and every flop that it feeds lie under gates of
different stage groups.

Baseline on release 3.0
-----------------------

The tree stage of release 3.0 was run again on release 3.0's placement at
eight threads with the report added before any repair; it built the same tree
(607 buffers, latency 262.7 to 276.7 ps) and the same repair (2,421 hold
buffers) as the release. Mean arrival of each group, midway between early and
late, and each copy's worst hold slack at FF before any delay cell:

==========  ======  ===========  ===========  =============================
Group       Regs    SS mean      FF mean      Copy into it: worst FF hold,
                    (ps)         (ps)         ends under 5 ps
==========  ======  ===========  ===========  =============================
head        1,224   277.7        156.6
stage 1     605     263.7        152.6        +12.29 ps, 0
stage 2     718     269.7        158.0        -8.15 ps, 304
stage 3     960     276.5        157.0        -3.75 ps, 133
stage 4     809     270.7        155.8        +2.32 ps, 7
stage 5     775     282.5        158.9        -1.63 ps, 382
stage 6     1,372   280.5        160.4        -1.48 ps, 171
all         12,340  275.8        157.9        997 ends under 5 ps
==========  ======  ===========  ===========  =============================

The head stood 1.9 ps after the register mean at SS and 1.4 ps before it at
FF. The five figures of run 033 (282.5 to 301.7 ps) are late arrivals of
stages 1 to 5 on the same tree; those above are midway arrivals. Release 3.0's
hold cells by class, counted again with the new class: 1,422 on copies
between stage groups in the final layout (1,039 after the tree stage), 1,681
on paths into ``u_input`` from the input ports, 225 at macro inputs and 73 on
scan links (41 inside gate groups, 7 between them, 25 from the scan inputs).

Step
----

On release 3.0's routed layout at FF a plain copy (``head_data[392]`` to
``data_1[392]``) launches through the flop's clock-to-QN of 31.1 ps and an
inverter of 8.9 ps, against a hold time of 6.1 ps, the 8 ps hold uncertainty
and the 5% early and late derates on about 100 ps of unshared clock path from
the stage buffer (about 10 ps together, less 3.2 ps of reconvergence credit on
the shared part). A copy between two registers of equal nominal arrival thus
holds about +16 ps. The copies fail because the means stand up to 12 ps out
of order at SS and because the builder's skew inside a group (up to 8 ps
between a group's earliest and latest registers at FF) pairs early launching
leaves with late capturing ones. With the order built, the copies carried no
end under the 5 ps margin once the FF step of the means reached 3 to 4 ps,
and up to 35 ends where it stood near 2 ps (trials below), so the step is 3 ps
or more at FF. The realized steps of the trials gave a ratio of SS to FF of
1.73 over the six copies, so the builder is asked for 6 ps at SS.

Costs of the order on release 3.0
---------------------------------

Setup at 833 ps and hold at FF on release 3.0's routed layout in the flow's
timing, one corner each, for the paths that the order touches
(``order_costs.tcl`` in the scratch folder of this run):

* Copies between groups have 300 ps or more of setup; the paths with logic
  between groups are stage 1 to stage 2 (+36.1 ps, ``keep_1`` to
  ``debt_2``), stage 2 to stage 3 (+35.6 ps, ``data_2`` to the parser's
  ``checksum_3``), stage 3 to stage 4 (+92.4 ps) and stage 5 to stage 6
  (+43.2 ps). Each loses its step and the groups' own skew.
* Macros into stage registers: +51.4 ps into stage 3 from the level-2
  macros, +105.4 ps into stage 2 from the level-1 macros.
* The stage gates' enables (+44.8 ps at the skid gate, +48.4 ps at the head
  gate, 98.8 ps and more at the others) do not move: the order is built below
  the gates, whose clock pins stay on the stage buffer's net.
* Out of stage 6 the least FF hold slack was +17.4 ps (``main_user`` into an
  output FIFO entry, through the FIFO's write mux) and out of stage 5 +12.8 ps.
  An order whose spread at FF exceeds about 12 ps therefore costs delay cells
  on the FIFO's write paths. R84's condition, an end group reached only
  through logic slower than the spread, is not met by the output FIFO: the
  spread came out at 20 ps at FF (head 166.1 ps, stage 6 145.9 ps in the
  release layout's tree stage), and the FIFO's write paths carry 314 hold
  cells launched under the stage gates in the release layout (release 3.0:
  none).

Trials
------

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Buffers
     - Hold cells
     - Copy cells (ends under 5 ps)
     - Head after the mean, SS / FF (ps)
   * - release 3.0 as built (eight threads)
     - 607
     - 2,421
     - 1,039 (997)
     - +1.9 / -1.4
   * - latencies 0 to -36 ps asked, gates sized by the builder
     - 474
     - 1,977
     - 0 (36)
     - +10.3 / +5.9
   * - the same, head asked 4 ps more
     - 897
     - 2,526
     - 59 (67)
     - +15.6 / +9.9
   * - tree built twice around sized, held gates
     - 953
     - 2,177
     - 0 (0)
     - +16.9 / +10.1
   * - the same, trimmed at FF by the stage gates' sizes
     - not kept
     - 2,442
     - 116 (115)
     - +25.8 / +10.5
   * - the same, trimmed at FF by a cell after each stage gate
     - 946
     - 2,157
     - 11 (43)
     - +22.9 / +14.3
   * - steps of 3 to 5 ps, tree built twice
     - 869 to 906
     - 2,661 to 2,846
     - (550 to 763)
     - not kept
   * - head +4 ps, steps 6 ps, one build, skew limit 20 ps
     - 890
     - 2,103
     - 11 (38)
     - +7.7 / +4.8

The trim by gate sizes moved every group at once, since all the gates load the
stage net; the trim by a cell after the gates delayed a group by 8 ps at FF at
least and spread the order to 30 ps. The builder planned the two-pass trees
well against the other registers, but the head then stood 10 ps or more
after the mean at FF. On the first placement of the new flow the skew limit of 20 ps
made the builder add about 400 buffers (871 against 462 with no latencies);
the limit counts the order's span of 40 ps, and with ``-max_skew`` 40, 50 or
60 it built the identical tree of 556 buffers, 1,797 hold cells and 10 on
copies. Steps of 0 ps for the head to stage 1 copy gave 1,696 cells at the
tree stage on that placement but 2,516 and 180 on copies in the full flow on
its own placement, and were not kept.

The tolerance is one-sided. On release 3.0's placement the builder put each
group 1.6 to 3.5 ps later against the head than asked, so the head is asked
4 ps more and no group stands later than its plan. The flow stops where one
does: the check stopped the tree stage of the trial that asked the head
nothing more (six groups 1.1 to 3.4 ps late), and the derivative's first
placement with its own grid (stage 5 0.7 ps late), where the head is now
asked 6 ps more.

Flow kept
---------

``flow/pre_cts.tcl`` asks the builder for the latencies (``STAGE_CLOCK_STEPS``
6 ps each, ``STAGE_CLOCK_HEAD`` 4 ps in the base and 6 ps in the derivative,
``STAGE_CLOCK_OTHERS`` 0) with ``-latency_as_skew`` and ``-max_skew 60``; the
stage gates keep the size that the builder gives them; ``flow/post_cts.tcl``
reports the order before any repair, stops the flow where a group stands later
than its plan, and holds the stage buffer, the tree below it, the gates and
their subtrees (dont_touch), so that no later repair clones or resizes them.
The setup repairs after the tree and after global routing aim at 20 ps, the
global route's hold repair at 0 ps, and the hold ECO sizes setup to 40 ps at
SS (``runs/038_hold_eco_correlation.rst``).

The scan chains run through their gate groups from the latest planned clock to
the earliest where the chain's first and last groups reach its northern fifth
(9 of 16 chains in the base, 6 in the derivative), and keep the geographic
order elsewhere, since the project's floorplan check holds every chain's ends
among its northernmost flops. A stitch in planned order for every chain broke
that check on chains 5 to 9 and was taken out. Scan-link hold cells after the
tree stage and in the final layout: 27 and 73 in release 3.0 (5 and 7 on links
between gate groups), 23 and 46 in release 3.2's base (2 and 4 between gate
groups), 23 and 36 in the derivative. With the order in place, the old stitch
ran once, on release 3.0's placement (below); the stitch was not otherwise
compared on one placement.

Order on the layouts
--------------------

Base, release flow (tree stage at eight threads, before any repair):

==========  ========  ========  ========  =========  ==========================
Group       SS mean   SS plan   SS over   FF mean    Copy into it: worst FF hold,
            (ps)      (ps)      (ps)      (ps)       ends under 5 ps
==========  ========  ========  ========  =========  ==========================
head        288.3     288.3     +0.0      166.1
stage 1     279.2     282.3     -3.1      164.1      +7.85 ps, 0
stage 2     274.3     276.3     -2.0      160.8      -1.22 ps, 32
stage 3     266.8     270.3     -3.6      156.4      +1.17 ps, 5
stage 4     262.0     264.3     -2.3      152.4      +7.32 ps, 0
stage 5     255.6     258.3     -2.8      148.3      +5.99 ps, 0
stage 6     249.8     252.3     -2.6      145.9      +5.44 ps, 0
==========  ========  ========  ========  =========  ==========================

All registers 281.1 ps at SS and 162.7 ps at FF; the head stands 7.2 ps after
that mean at SS and 3.4 ps at FF (release 3.0: +1.9 and -1.4 ps). The tree has
575 buffers (607). 37 copy ends stood under the 5 ps margin before any repair.

Derivative, release flow (head asked 6 ps more, the other registers 3 ps below
the head's base level, see below): every group 2.6 to 5.6 ps before its plan,
FF steps 2.8 to 7.6 ps, one copy end under 5 ps; head 12.2 ps after the mean
at SS and 9.3 ps at FF; 610 tree buffers. With the other registers at the
head's level, the derivative's layouts put ``u_input/frame_in_q`` 46 ps after
the register mean at SS, and the sign-off's port-register skew failed at
1.2 GHz (46.3 ps against 41.65 ps, with the head asked 5 and 6 ps more); asked
3 ps lower, it passed.

Base placement at four threads: synthesis, floorplan, placement and the tree
stage at four threads on commit beccb95, in a second worktree with its own
build folder, gave a ``3_place.def`` identical to the eight-thread one and the
same report as the table above; the tree stage's repair added 2 cells on
copies between stage groups (2,030 in all).

Full flow
---------

Three full runs of the flow kept above differ in the scan stitch alone, and
so in the placement, and the tree builder answers each placement differently:

==========================================  ========  ========  ==========  ==========
Stitch                                      Hold      Copy      Setup at    Cell area
                                            cells     cells     833 ps      (um2)
==========================================  ========  ========  ==========  ==========
planned order for every chain               1,966     15        +39.0 ps    7,018.0
release 3.0's chain order                   2,585     376       +48.5 ps    7,151.2
planned order where the ends stay north     2,265     2         +42.7 ps    7,063.0
(kept; ECO setup sizing added)
==========================================  ========  ========  ==========  ==========

Setup is the sign-off's (``--only slack``) for the first and the kept run and
the ECO session's reading on the sign-off's extraction for the second. The
first broke the scan chains' northern-end rule of the floorplan check, the
second is release 3.0's placement. The kept run misses the total of 2,000 hold
cells: 1,499 cells sit on the input ports' paths into ``u_input``, since the
head stands 3.4 ps after the mean at FF and the inputs' minimum delay is 0,
and 314 on the output FIFO's write paths (R84). The kept run's setup without
the ECO's sizing was +30.0 ps at 833 ps in the ECO's session.
