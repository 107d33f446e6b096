Runs
====

Each row is one run of the flow on the committed sources of the named commit.
Slack figures are at the slow corner in ``func`` mode with 5% derates and
27 ps of setup uncertainty, by the placement-based estimate unless the stage
says otherwise. Area is the standard-cell area and utilization includes the
macros. The record of each run that decided something is beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells, area
     - Record
   * - trial placement, planned clock pins
     - 65889c4
     - detailed placement
     - -55.6 (global placement +64.5)
     - -114.8
     - not timed
     - 0 (global route outside the flow)
     - not routed
     - 29,271 cells, 4,730 um2 at synthesis, 52.0% placed
     - ``001_trial_placement.rst``
   * - macro clock gates fixed at the channel mouths
     - a9fd1de
     - detailed placement
     - +44.1 (global placement +51.4)
     - 0
     - not timed
     - 0 (global route outside the flow)
     - not routed
     - 29,271 cells, 52.1% placed
     - ``002_placement_macro_gates.rst``
   * - clock trees, first build
     - working tree after a9fd1de
     - clock tree
     - +10.0
     - 0
     - -1.09 at FF, TNS -302.1, hold repair at its buffer limit
     - not routed
     - not routed
     - 53% placed
     - ``003_clock_tree_balance.rst``
   * - ``axil_clk`` root delayed to the ``core_clk`` arrival, delay cells for hold
     - working tree after a9fd1de
     - clock tree
     - +2.1
     - 0
     - +5.4 at FF
     - not routed
     - not routed
     - 54.7% placed
     - ``003_clock_tree_balance.rst``
   * - first route and GDS
     - 7889f8a
     - GDS, whole sign-off
     - +21.7 in sign-off (global route +12.5)
     - 0
     - -0.9 at FF in sign-off, one endpoint
     - 0 at global route
     - 3 router markers in sign-off, 0 DRC beyond a stock block's
     - 10,076 um2, 55% (filler cells aside)
     - ``004_first_route.rst``
   * - DECERR, reset last bit, gap between the stacked maps
     - 98646a1
     - GDS, whole sign-off
     - +42.5 in sign-off
     - 0
     - -0.26 at FF in sign-off, two endpoints
     - 0 at global route
     - 0 router markers, 0 DRC beyond a stock block's
     - 6,249 um2 of cells, 54.6%
     - ``005_structure_and_stack_gap.rst``
   * - hold margin 8 ps, or 12 ps more at the macro clock pins
     - trials on 98646a1, not kept
     - global route
     - +54.1 after the tree
     - 0
     - +5.7 after the tree
     - 1 to 3 tracks, routing stopped
     - not routed
     - not recorded
     - ``005_structure_and_stack_gap.rst``
   * - hold ECO on the routed database
     - 1904127
     - GDS, whole sign-off: SIGNOFF PASS
     - +42.5 in sign-off
     - 0
     - +6.56 at FF in sign-off
     - 0 at global route
     - 0 router markers, 0 DRC beyond a stock block's
     - 6,309 um2 of cells, 54.9%
     - ``006_hold_eco.rst``
   * - ``make signoff`` from a clean checkout
     - c9f825d
     - GDS, own checks, whole sign-off: SIGNOFF PASS
     - +42.5 in sign-off
     - 0
     - +6.56 at FF in sign-off
     - 0 at global route
     - 0 router markers, 0 DRC beyond a stock block's
     - 6,309 um2 of cells, 54.9%
     - ``006_hold_eco.rst``
   * - bump pads on M7, lag fix, outline fixed; M5 to M7 routing reserve 0.15
     - 8b85211
     - GDS, own checks, whole sign-off: SIGNOFF PASS with ``--record``
     - +49.4 in sign-off
     - 0
     - +5.25 at FF in sign-off
     - 3 tracks with the stock reserve, 0 with 0.15 on M5 to M7
     - 0 router markers, 0 DRC beyond a stock block's
     - 29,499 cells, 6,508 um2, 55.7%
     - ``007_pads_and_freeze.rst``
   * - stages 1 to 5 close empty slots; no late start without a spare hold
     - 022bfab
     - GDS, own checks, whole sign-off: SIGNOFF PASS
     - +50.4 in sign-off
     - 0
     - +6.03 at FF in sign-off
     - 0 at global route
     - 0 router markers, 0 DRC beyond a stock block's
     - 29,448 cells, 6,431 um2, 55.3%
     - ``008_stage_loads.rst``
   * - bench cases for the surviving mutants, documents
     - e109197
     - GDS, own checks, whole sign-off: SIGNOFF PASS, no surviving mutant
     - +50.4 in sign-off
     - 0
     - +6.03 at FF in sign-off
     - 0 at global route
     - 0 router markers, 0 DRC beyond a stock block's
     - 29,448 cells, 6,431 um2, 55.3%
     - ``008_stage_loads.rst``
   * - locked limits with the outline goal and 60,000 cells
     - f71f091
     - GDS, own checks, whole sign-off: SIGNOFF PASS
     - +50.4 in sign-off
     - 0
     - +6.03 at FF in sign-off
     - 0 at global route
     - 0 router markers, 0 DRC beyond a stock block's
     - 29,448 cells, 6,431 um2, 55.3%; die 19,015 um2 (goal at most 19,015)
     - ``008_stage_loads.rst``, ``009_scan_stitch_by_gate.rst`` (before)
   * - scan chains stitched through whole clock-gate groups
     - 5cb42e8
     - GDS, own checks, sign-off checks of the layout: all passed (``--only``)
     - +39.4 in sign-off
     - 0
     - +5.92 at FF in sign-off
     - 0 at global route
     - 0 router markers, 0 DRC beyond a stock block's
     - 39,384 cells, 6,322 um2, 54.7%; hold cells 7,674 to 5,438
     - ``009_scan_stitch_by_gate.rst``
   * - stage-4 debt clear of dropped frames, with the new scan stitch
     - df6321f
     - GDS, own checks, whole sign-off: SIGNOFF PASS with ``--record``
     - +28.2 in sign-off
     - 0
     - +7.15 at FF in sign-off
     - 0 at global route
     - 0 router markers, 0 DRC beyond a stock block's
     - 29,598 cells, 6,165 um2, 53.8%; 29 of 30 mutants caught
     - ``010_dropped_frame_debt.rst``
   * - stage-3 debt clear in the loads and the count (second change)
     - trial on df6321f, not kept
     - GDS
     - -17.0 after the hold repair
     - not recorded
     - +7.87 after the hold repair
     - 0 at global route
     - not checked
     - not recorded
     - ``010_dropped_frame_debt.rst``
   * - stage-3 debt clear for admission (third change), recording run
     - e026a13
     - GDS, own checks, whole sign-off: SIGNOFF PASS with ``--record``
     - +31.5 in sign-off
     - 0
     - +6.99 at FF in sign-off
     - 0 at global route
     - 0 router markers, 0 DRC beyond a stock block's
     - 29,628 cells, 6,274 um2, 54.4%; hold cells 4,907; 30 of 30 and 19 of 20 mutants caught
     - ``010_dropped_frame_debt.rst``
   * - release 1.0, ``make signoff`` from a clean checkout
     - c8e3052
     - GDS, own checks, hand-off, whole sign-off: SIGNOFF PASS (18.9 minutes, 8 threads)
     - +31.5 in sign-off
     - 0
     - +6.99 at FF in sign-off
     - 0 at global route
     - 0 router markers, 0 DRC beyond a stock block's
     - 29,628 cells, 6,274 um2, 54.4%; 30 of 30 and 20 of 20 mutants caught
     - ``011_release_1_0.rst``
   * - release 1.1 ECO on the release 1.0 routed database (release run)
     - 7cd2df8
     - GDS and hand-off views; sign-off OPEN (bench, gate-level, coverage and
       mutants wait on four rate runs), every other check passed
     - +16.8 in sign-off
     - 0
     - +6.99 at FF in sign-off
     - incremental global route of the changed nets
     - 0 router markers, 0 DRC beyond a stock block's
     - 53 cells added, 43 removed, 12 resized, 0 moved; 211 nets rerouted
     - ``013_release_1_1_eco.rst``
   * - release 2.0 testbench, strict rate rule, on the release 1.0 and 1.1 RTL (bench check only)
     - 981ae76 (testbench), c8e3052 and 0702213 (RTL)
     - testbench on the RTL: five of twelve runs fail on both (1.0: 187 misses, 1.1: 111)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``015_strict_rule_on_release_1_0.rst``
   * - release 2.0, outline derived from the frozen netlist, first layout to GDS
     - ef74965
     - GDS, hand-off views and the project's checks, all passed
     - -19.7 placed, +28.9 routed
     - -39.5 placed, 0 routed
     - +8.69 at FF after the hold ECO (823 cells)
     - 0
     - 0 router markers
     - 32,509 cells at synthesis, 5,557 um2 with scan flops; 46.08% at the floorplan, 54.9% routed
     - ``016_release_2_0_outline_and_first_layout.rst``
   * - function checks on release 2.0: coverage and mutants
     - 504e066, then e918022
     - lock, design, bench, coverage and mutants passed on both; lines 100%, branches 323 then
       325 of 325, mutants 29 of 30 and 20 of 20
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``017_coverage_and_mutants_2_0.rst``
   * - release 2.0 (release run from a clean clone)
     - ae234ca
     - GDS, hand-off views, project checks; SIGNOFF PASS, 28 passed
     - +33.8 in sign-off
     - 0
     - +8.62 at FF in sign-off
     - 0
     - 0 router markers, 0 DRC beyond a stock block's
     - 32,501 cells, 7,256 um2, 54.9%; 29 of 30 and 20 of 20 mutants caught
     - ``018_release_2_0.rst``
   * - release 2.0 layout at the 1.2 GHz grade's power (drop only)
     - ae234ca
     - GDS; sign-off power and drop of ``signoff/mannar_hrw_1200.toml``
     - not timed
     - not timed
     - not timed
     - 0
     - not checked
     - VDD 1.65%, VSS 2.85% at 29.74 mW
     - ``019_grid_at_the_1_2_ghz_grade.rst``
   * - synthesis at 909 ps, layout closed at 833 ps, grid of release 2.0
     - 37b36e3
     - GDS; sign-off power and drop at the grade
     - +14.6 at 833 ps, routed (flow)
     - 0
     - +7.14 at FF (flow)
     - 0
     - 0 router violations
     - VDD 1.64%, VSS 2.85% at 29.71 mW
     - ``019_grid_at_the_1_2_ghz_grade.rst``
   * - synthesis at 833 ps, placed at 833 ps (trial)
     - e7330a1
     - clock trees
     - -34.9 placed, +7.4 after the clock trees, at 833 ps
     - 0 after the clock trees
     - +5.46 at FF (flow)
     - not routed
     - not routed
     - 32,509 cells, 9,149.5 um2 at synthesis
     - ``020_first_placement_at_833_ps.rst``
   * - layout closed at 833 ps with the grid fix
     - 6e8a91b
     - GDS; sign-off power and drop at the grade
     - +57.8 placed, +19.3 after the clock trees, +31.7 routed (flow), at 833 ps; +107.7 at 909 ps
     - 0
     - +7.51 at FF (flow)
     - 0
     - 0 router violations
     - 41,035 cells, 7,265 um2, 55%; VDD 1.64%, VSS 1.93% at 29.68 mW
     - ``020_first_placement_at_833_ps.rst``, ``021_routing_at_833_ps.rst``
   * - release 2.0 rebuilt without a lock folder
     - ae234ca
     - GDS, hand-off views, project checks; SIGNOFF PASS, 28 passed, lock not applicable
     - +33.8 in sign-off
     - 0
     - +8.62 at FF in sign-off
     - 0
     - 0 router markers, 0 DRC beyond a stock block's
     - 32,501 cells, 7,256 um2, 54.9%; record check passed
     - ``022_release_2_1.rst``
   * - release 2.1, first release run with --record (CI then failed)
     - 5a03164
     - GDS, hand-off views, project checks at both grades; SIGNOFF PASS for mannar_hrw and mannar_hrw_1200, 28 passed each
     - +118.0 at 909 ps, +42.0 at 833 ps, in sign-off
     - 0
     - +6.03 at FF in sign-off
     - 0
     - 0 router markers, 0 DRC beyond a stock block's
     - the same as the release run
     - ``022_release_2_1.rst``
   * - release 2.1 (release run from a clean clone)
     - 405219b
     - GDS, hand-off views, project checks at both grades; SIGNOFF PASS for mannar_hrw and mannar_hrw_1200, 29 passed each
     - +118.0 at 909 ps, +42.0 at 833 ps, in sign-off
     - 0
     - +6.03 at FF in sign-off
     - 0
     - 0 router markers, 0 DRC beyond a stock block's
     - 32,501 cells, 7,203 um2, 54.6%; 29 of 30 and 20 of 20 mutants caught
     - ``022_release_2_1.rst``
   * - release 1.0 rebuilt without a lock folder
     - c8e3052
     - GDS, hand-off views, project checks; SIGNOFF PASS, 28 passed, lock not applicable
     - as release 1.0; record check passed
     - 0
     - as release 1.0
     - 0
     - 0 router markers, 0 DRC beyond a stock block's
     - 29,628 cells
     - ``022_release_2_1.rst``
   * - release 1.1 rebuilt without a lock folder
     - 7cd2df8
     - release 1.0 to GDS, then the ECO; SIGNOFF PASS mannar_hrw, SIGNOFF OPEN mannar_hrw_eco1 as in its release run, lock not applicable
     - as release 1.1
     - 0
     - as release 1.1
     - 0
     - 0 router markers
     - as release 1.1
     - ``022_release_2_1.rst``
   * - release 2.1 layout, power and drop on the full-load window
     - 405219b, rebuilt beside the lock
     - sign-off power and drop of both grades on the window; SIGNOFF PASS for both configurations, 29 passed each
     - as release 2.1
     - 0
     - as release 2.1
     - 0
     - as release 2.1
     - cells 30.14 and 32.88 mW at full load; VSS 2.72% and 2.97%
     - ``023_power_measurement.rst``
   * - lane-group gates, shared buffers, hold repair that leaves met ends alone
     - 5525b5b
     - GDS; sign-off timing at 833 ps and power at 909 ps
     - +23.9 at 833 ps (flow)
     - 0
     - +6.5 at FF in sign-off at 833 ps
     - 0
     - 0 router violations
     - 38,707 cells, 7,111 um2; 1,493 hold cells; cells 31.26 mW at full load
     - ``024_lane_group_gates.rst``
   * - tree from the slew limit at SS, gate sizes, power recovery (lane gates)
     - 3daf1a0
     - GDS; sign-off power of both grades, timing and drop at 833 ps
     - +39.1 at 833 ps (flow), +47 in sign-off
     - 0
     - +0.06 at FF in sign-off at 833 ps
     - 0
     - 0 router violations
     - 38,884 cells, 7,081 um2; 1,543 hold cells; cells 31.24 and 34.08 mW
     - ``025_power_attempts_and_margins.rst``
   * - leaves of 72 sinks with BUFx16f (lane gates)
     - 3daf1a0 with the tree settings changed, in a work tree
     - GDS, with one overflowed edge passed by hand; sign-off power at 909 ps
     - +30.1 at 833 ps (flow)
     - 0
     - +3.35 at FF (flow)
     - 1 edge after global routing
     - not checked
     - 38,782 cells, 7,099 um2; 1,533 hold cells; cells 31.82 mW
     - ``025_power_attempts_and_margins.rst``
   * - without lane gates (release 2.1 RTL)
     - 3daf1a0 flow with the release 2.1 RTL, in a work tree
     - GDS; sign-off power at 909 ps
     - +21.5 at 833 ps (flow)
     - 0
     - +2.53 at FF (flow)
     - 0
     - not checked
     - 39,005 cells, 6,983 um2; 1,824 hold cells; cells 29.37 mW
     - ``025_power_attempts_and_margins.rst``
   * - stage and ECO margins of 14.5 and 6.5 ps (lane gates)
     - 3daf1a0 with the margins changed
     - GDS
     - +30.2 at 833 ps (flow)
     - 0
     - +8.64 at FF (flow)
     - 0
     - not checked
     - 4,585 hold cells
     - ``025_power_attempts_and_margins.rst``
   * - stage buffer held against cloning
     - f63354d with the buffer held, in a work tree
     - GDS
     - +9.8 at 833 ps (flow)
     - 0
     - +6.60 at FF (flow)
     - 0
     - not checked
     - 39,661 cells, 7,025 um2; 2,349 hold cells, 233 on copies between gates
     - ``026_release_2_2.rst``
   * - release 2.2 flow in the working build, with --record
     - f5dba67
     - GDS, hand-off views, project checks at both grades; SIGNOFF PASS for mannar_hrw and mannar_hrw_1200, 28 passed each
     - +109.0 at 909 ps, +33.0 at 833 ps, in sign-off
     - 0
     - +2.47 at FF in sign-off
     - 0
     - 0 router markers, 0 DRC beyond a stock block's
     - 39,174 cells, 6,993 um2, 53.6%; 1,993 hold cells; cells 29.39 mW at 909 ps
     - ``026_release_2_2.rst``
   * - release 2.2 (release run from a clean clone)
     - 9dd12af
     - GDS, hand-off views, project checks at both grades; SIGNOFF PASS for mannar_hrw and mannar_hrw_1200, 29 passed each
     - +109.0 at 909 ps, +33.0 at 833 ps, in sign-off
     - 0
     - +2.47 at FF in sign-off
     - 0
     - 0 router markers, 0 DRC beyond a stock block's
     - 39,174 cells, 6,993 um2, 53.6%; 1,993 hold cells; cells 29.39 and 32.07 mW at full load
     - ``026_release_2_2.rst``
   * - spare cells on the release 2.2 flow
     - ec76b89
     - GDS, hand-off views, project checks; sign-off at 833 ps with --only (11 of 11 passed)
     - +21.6 at 833 ps, in sign-off
     - 0
     - +2.97 at FF in sign-off
     - 0
     - 0 router markers; DRC not run
     - 39,916 cells (512 spares), 7,049 um2, 53.8%; 2,194 hold cells
     - ``027_spare_cells.rst``
   * - drop margin: VSS straps in the maps' grids carried to the pads (no spares)
     - the grid of 16ccafa on a9d5b62, without the spare cells, in a work tree
     - GDS; sign-off power and ir at both grades (--only)
     - +12.0 at 833 ps (flow)
     - 0
     - +6.56 at FF (flow)
     - 0
     - 0 router markers; DRC not run
     - drop at full load 2.04% VDD, 2.09% VSS at 833 ps; 1.87%, 1.92% at 909 ps
     - ``028_drop_margin.rst``
   * - spare cells and grid change together, eastern chain short, first record run
     - 83368a7, in the working build
     - GDS, hand-off views, project checks; SIGNOFF FAIL for mannar_hrw on hold (1 end point); the 1.2 GHz run stopped
     - +7.28 at 833 ps (flow)
     - 0
     - -1.15 at FF in sign-off (s_axis_tdata[508])
     - 0
     - 0 router markers, 0 DRC beyond a stock block's
     - 40,275 cells, 7,154 um2; 2,361 hold cells
     - ``029_release_2_3.rst``
   * - release 2.3 flow in the working build, with --record
     - 04b2fa5
     - GDS, hand-off views, spare report, base digest, project checks at both grades; SIGNOFF PASS for mannar_hrw and mannar_hrw_1200, 28 passed each
     - +91.3 at 909 ps, +15.3 at 833 ps, in sign-off
     - 0
     - +4.50 at FF in sign-off
     - 0
     - 0 router markers, 0 DRC beyond a stock block's
     - 40,352 cells (512 spares), 7,159 um2, 54.4%; 2,438 hold cells; drop 1.92% and 2.10%
     - ``029_release_2_3.rst``
   * - release 2.3 (release run from a clean clone)
     - 1f636d5
     - GDS, hand-off views, spare report, base digest, project checks at both grades; SIGNOFF PASS for mannar_hrw and mannar_hrw_1200, 29 passed each
     - +91.3 at 909 ps, +15.3 at 833 ps, in sign-off
     - 0
     - +4.50 at FF in sign-off
     - 0
     - 0 router markers, 0 DRC beyond a stock block's
     - 40,352 cells (512 spares), 7,159 um2, 54.4%; 2,438 hold cells; drop 1.92% and 2.10%; cells 29.90 and 32.62 mW at full load
     - ``029_release_2_3.rst``
   * - release 2.4 testbench on the patched RTL and on the release 2.3 RTL (bench check only)
     - 3f51426 (testbench and model patches), 24c80db (RTL patch)
     - testbench on the RTL: twelve of twelve runs pass on the patched RTL; two fail on release 2.3
       (``registers,control`` and ``reset_min``, every access at 0x008 answered DECERR)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``030_release_2_4_testbench.rst``
   * - release 2.4 metal ECO on the release 2.3 layout: corrections inside the old cones, spares by cone, repeaters to the builder
     - 6519266, ECO stages on the release 2.3 build
     - spliced route, finishing and GDS merge; no sign-off
     - +7.27 at 833 ps, +83.27 at 909 ps (flow, extracted; through the ECO +100.27, +176.27)
     - 0
     - +6.57 at FF (flow; through the ECO +17.88)
     - not global routed (scratch route on M1 to M4)
     - 0 router markers; DRC not run
     - 17 spare gates, 4 spare buffers and 1 spare flop; 45 nets, 596 um of wire
     - ``031_release_2_4_eco.rst``
   * - release 2.4 sign-off of both ECO configurations in the working build, with --record
     - 6d035a8
     - ECO layout, checks and hand-off views; SIGNOFF PASS for mannar_hrw_eco2 and mannar_hrw_1200_eco2, 29 passed each
     - +91.3 at 909 ps, +15.3 at 833 ps, in sign-off
     - 0
     - +4.38 at FF in sign-off
     - 0 (scratch route on M4 and below)
     - 0 router markers, 0 DRC beyond a stock block's
     - 0 cells added, removed, moved and resized; 45 nets rerouted; 22 spares used
     - ``031_release_2_4_eco.rst``
   * - release 2.4 (release run from a clean clone, release 2.3 and the ECO)
     - 9e0725a
     - release 2.3 to GDS, the ECO, both hand-offs and project checks; SIGNOFF PASS for mannar_hrw, mannar_hrw_1200 (29 passed each), mannar_hrw_eco2 and mannar_hrw_1200_eco2 (30 passed each)
     - +91.3 at 909 ps, +15.3 at 833 ps, in sign-off
     - 0
     - +4.38 at FF in sign-off (ECO)
     - 0
     - 0 router markers, 0 DRC beyond a stock block's
     - 0 cells added, removed, moved and resized; 45 nets rerouted; 22 spares used
     - ``032_release_2_4.rst``
   * - clock tree stage on fixed placements of releases 2.2, 2.3 and 3.0, spare flops on, off and apart from the tree
     - 68b6e13
     - clock tree, 14 runs; release 3.0 routed with the hold ECO before and after its setup margin and macro offset
     - +43.6 at 833 ps, +119.6 at 909 ps, in sign-off (release 3.0, ECO kept)
     - 0
     - +4.70 at FF in sign-off
     - 0
     - 0 router markers
     - registers' arrival 259.9 to 307.9 ps at SS over placements; hold cells at the tree stage 1,178 to 2,926
     - ``033_clock_arrival.rst``
   * - release 3.0 (release run from a clean clone), with releases 2.3 and 2.4 rebuilt from 9e0725a
     - b21ae13
     - RTL to GDS, project checks, hand-off views, spare report and digest; SIGNOFF PASS for mannar_hrw and mannar_hrw_1200, 29 passed each
     - +119.6 at 909 ps, +43.6 at 833 ps, in sign-off
     - 0
     - +4.70 at FF in sign-off
     - 0
     - 0 router markers, 0 DRC beyond a stock block's
     - 32,376 cells at synthesis, 40,775 placed, 7,102.5 um2, 3,667 hold cells
     - ``034_release_3_0.rst``
   * - derivative with 128-word table macros: floorplan, drop before timing, sign-off in the working build
     - b6803d2
     - both products; derivative RTL to GDS with checks and hand-off; SIGNOFF PASS for mannar_hrw_m128 and mannar_hrw_1200_m128, 28 passed each, with --record
     - +116.9 at 909 ps, +40.9 at 833 ps, in sign-off
     - 0
     - +5.25 at FF in sign-off
     - 0 (7.9 um channels)
     - 0 router markers
     - 32,637 cells at synthesis, 40,983 placed, 7,141.4 um2; drop 2.30% at 2.2 mW, 3.00% at 3 mW
     - ``035_derivative_floorplan.rst``
   * - release 3.1 (release run from a clean clone, both products)
     - b6803d2
     - both products to GDS with checks, hand-off views and digests; SIGNOFF PASS for all four configurations, 29 passed each; abstracts equal; base digest equal to release 3.0's
     - +119.6 / +43.6 (base), +116.9 / +40.9 (derivative), in sign-off
     - 0
     - +4.70 (base), +5.25 (derivative) at FF in sign-off
     - 0
     - 0 router markers, 0 DRC beyond a stock block's
     - as runs 034 and 035
     - ``036_release_3_1.rst``
   * - release 3.2 baseline on release 3.0's placement and tree, trials of the stage clock order, the flow kept on base, derivative and a four-thread base placement
     - 2b67736 to 3646415
     - clock tree (about 40 runs on fixed placements); three full runs of the base that differ in the scan stitch
     - +42.7 at 833 ps in sign-off (``--only slack``, flow kept)
     - 0
     - +4.57 at FF in sign-off (``--only slack``, flow kept)
     - 0
     - 0 router markers
     - hold cells 2,265 (2 on copies between stage groups) against 3,667 (1,422); 7,063.0 um2
     - ``037_stage_clock_order.rst``
   * - hold ECO on the sign-off's extraction, port registers per corner, offsets removed, correlation report
     - 2b67736
     - routed layouts of release 3.0 and of the new flow, timed in the ECO's session and by sign-off
     - as run 037
     - 0
     - flow within +0.52 ps of sign-off on input ports and +1.24 ps on macro data inputs (release 3.0)
     - 0
     - 0 router markers
     - SPEF of the flow equal to the sign-off's byte for byte
     - ``038_hold_eco_correlation.rst``
   * - derivative grid over the table macros at 3 mW a macro
     - 213abd9 to 0e3015e
     - derivative to GDS with three grids; sign-off ``--only power,ir`` with the macros at 3 mW
     - as run 037
     - 0
     - not judged
     - 0 (final congestion report)
     - 100 V6 cut shorts in the ECO's route with three M6 pairs; 0 with the grid kept
     - drop at 3 mW 9.22% with M6 pairs of the macros' own, 2.72% with dense M5 (kept)
     - ``039_derivative_grid.rst``
   * - release 3.2 (record runs in the working build, then the release run from a clean clone, both products)
     - d99d783
     - both products to GDS with checks, hand-off views, correlation reports and digests; SIGNOFF PASS for all four configurations, 28 passed each in the record runs and 29 passed each in the release run (98.0 minutes, records compared, abstracts equal, digest equal)
     - +118.7 / +42.7 (base), +124.7 / +48.7 (derivative), in sign-off
     - 0
     - +4.57 (base), +5.10 (derivative) at FF in sign-off
     - 0
     - 0 router markers
     - 39,756 placed, 7,063.0 um2, 2,265 hold cells (base); 39,986, 7,104.3 um2, 2,216 (derivative)
     - ``040_release_3_2.rst``
   * - mended RTL on the release 3.2 flow; the stage order's head asked 4 and 5 ps (base), 6, 5 and 4 ps (derivative)
     - bbe7a40 to 995b5a7
     - both products to GDS; the base stopped at the tree stage with 4 ps (stage 5 0.3 ps late); the derivative with 6 ps failed the project's port-arrival check at 1.2 GHz (42.1 ps against 41.7 ps)
     - +31.5 (base), +19.1 / +22.9 / +35.4 (derivative, 6 / 5 / 4 ps), flow at 833 ps
     - 0
     - flow +4.78 (base), +3.99 / +6.08 / +3.06 (derivative)
     - 4 tracks (base) and 1 (derivative) at global route
     - 0 router markers
     - 39,486 placed, 7,045.5 um2 (base); 39,998, 7,188.2 um2 (derivative, 4 ps)
     - ``041_rtl_mends.rst``
   * - release 3.3 (record runs in the working build, both products; then a run from a clean clone, stopped during the derivative)
     - f151f7b
     - both products to GDS with checks, hand-off views, correlation reports and digests; SIGNOFF PASS for all four configurations, 28 passed each in the record runs; the clean clone's run gave the base's digest again and SIGNOFF PASS at both grades, 29 passed each, records compared
     - +117.7 / +41.7 (base), +122.5 / +46.5 (derivative), in sign-off
     - 0
     - +5.33 (base), +2.25 (derivative, at a macro data input) at FF in sign-off
     - 0
     - 0 router markers
     - 39,486 placed, 7,045.5 um2, 2,365 hold cells (base); 39,998, 7,188.2 um2, 2,210 (derivative)
     - ``042_release_3_3.rst``
