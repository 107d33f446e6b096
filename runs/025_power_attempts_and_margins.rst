Release 2.2: power at full load, and the hold margins
=====================================================

The job's power target is the sign-off's standard-cell power at full load at
TT, at least 5% below release 2.1 (30.14 mW at 909 ps, so at most 28.63 mW;
run 023). Each layout below was built by ``make gds THREADS=8`` and measured by
``signoff run signoff/mannar_hrw.toml --only power`` with its own folder.
``flow/power_by_unit.py`` split the instance list.

Attempts
--------

1. Lane-group gates, their buffers and the hold repair that leaves met end
   points alone (run 024, commit 5525b5b): 31.26 mW. The hold cells fell from
   0.64 to 0.29 mW, but the clock gates drew 0.68 mW against 0.16 mW and the
   tree's buffers 5.55 mW against 4.99 mW.
2. The tree rebuilt for the slew limit at SS (leaves of 36 sinks in 50 um),
   the gates sized for their loads at SS, and power recovery at SS after the
   repair (commit 3daf1a0): 31.24 mW. The tree came out with 1,044 buffers
   against 791, since each gated net is clustered on its own.
3. Leaves of 72 sinks in 60 um with BUFx16f, which the slew model allows for
   BUFx12 and larger: 31.82 mW, and 861 buffers of larger sizes. Global routing
   also left one edge of overflow.

All three miss the target, and all three lie above release 2.1. The cause is
in the measurement of run 023: at full load the hold cells drew 2.1% of the
cells' power, so removing every one of them could not give 5%, and the
lane-group gates add clock power at every edge of a busy pipeline.

The same flow without the lane-group gates (the release 2.1 RTL, the stage
gates behind their shared buffer, commit 3daf1a0's flow in a work tree of its
own) gave 29.37 mW, 2.6% below release 2.1:

======================  ===========  =========  =========  =========  =========
Standard cells, mW      Release 2.1  Attempt 1  Attempt 2  Attempt 3  No lanes
======================  ===========  =========  =========  =========  =========
clock tree buffers      4.99         5.55       5.75       6.27       4.80
clock gates             0.16         0.68       0.51       0.50       0.14
flops                   17.22        17.66      17.70      17.54      17.24
hold cells              0.64         0.29       0.27       0.29       0.37
other logic             7.13         7.08       7.00       7.23       6.82
total                   30.14        31.26      31.24      31.82      29.37
hold cells, count       3,444        1,493      1,543      1,533      1,824
copies between gates    1,128        112        159        94         208
cell area (um2)         7,203.3      7,111.4    7,080.7    7,098.8    6,983.3
======================  ===========  =========  =========  =========  =========

The lane-group gates removed 50 to 110 more hold cells on copies between
gates, for about 1.9 mW. The release therefore carries the flow changes without
them (commit 694ef14), and the target of at most 150 cells on copies between
gated branches stays open with its best figure of 94 (attempt 3) and 112
(run 024).

Hold margins
------------

``flow/hold_margins.tcl`` timed every end point of the attempt 2 layout at FF
under placement estimates, global-route estimates and the flow's own
extraction (the hand-off's SPEF), against the sign-off's extraction
(``parasitics/FF.spef`` of the 1.2 GHz run). Among the end points that each
estimate puts within 20 ps of failing::

  estimate           ends    largest      99.9%     median  end point of the largest
  placement         13449      13.35      10.43       0.60  u_mem_l1/u_macro_1/wd_in[7]
  global route      13617      14.26       7.83       0.50  u_mem_maps/u_macro_pipe/wd_in[14]
  flow extraction    13771       6.20       4.53       0.50  u_mem_nh/u_macro_0/wd_in[22]

The scan mode gave the same largest differences. On release 2.1 the placement
estimate's largest difference had been 4.44 ps. With the repairs after the
tree and after global routing at 14.5 ps and the ECO at 6.5 ps, the layout
held 4,585 hold cells (1,274 on copies between gates), and the ECO added none.
Those two margins therefore stay at 5 ps, and the ECO, which runs last on
extracted wires, takes 6.5 ps in both modes.

The first ECO at 6.5 ps, on the FF libraries alone, padded the enable of the
head gate from ``s_axis_tvalid`` and left that gating check 40 ps short at SS
at 833 ps. The ECO now loads both corners, so the repair keeps the setup
slack (commit 6c61afd).

Not run: the drop and the sign-off's timing on attempts 1 to 3 beyond the
1.2 GHz timing of run 024's layout.
