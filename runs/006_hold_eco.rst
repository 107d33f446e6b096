Hold ECO on the routed database
===============================

The layout of commit 98646a1 passed every sign-off check but hold at the fast corner, which
missed by 0.26 ps on two macro data inputs (run ``005_structure_and_stack_gap.rst``). The
flow's own timing of routed layouts had read -45 to -52 ps at the macro pins, because its
extraction was not kept for timing. With ``extract_parasitics -for_timing`` the router's
timer reads +1.36 ps on the same two endpoints, 1.6 ps above sign-off, so the two now agree
closely enough to repair on.

The new ``eco`` stage (``flow/eco_hold.tcl``) loads the routed database at the fast corner,
extracts the wires, takes the fillers out, repairs hold with a margin of 2.5 ps, legalizes
the new cells, routes the changed nets incrementally, refills and hands the database to the
final stage. It added 1,029 delay cells (+0.6% of cell area) and the router ended with no
violation. Setup was not touched.

This run is commit 1904127 with the status line of the final stage corrected. The whole
sign-off (``signoff run signoff/mannar_hrw.toml --record``) gave::

  PASS  slack        36 of 36 items passed
  ...
  SIGNOFF PASS mannar_hrw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` holds the figures of that run, written by ``--record``.

==========================================  ===================  ===================
Figure (sign-off)                           run 005              this run
==========================================  ===================  ===================
setup worst slack, ``func``, slow           +42.5 ps             +42.5 ps
setup worst slack, ``scan``, slow           +5,582 ps            +5,580 ps
hold worst slack, fast                      -0.26 ps, 2 ends     +6.56 ps
router markers, DRC beyond a stock block's  0, 0                 0, 0
placed cells (with fillers aside)           39,187               40,216
cell area                                   6,249 um2            6,309 um2
utilization                                 54.6%                54.9%
clock skew, port-register skew              18.7, 13.7 ps        18.7, 13.8 ps
static drop                                 2.55%                2.55% (17.9 mV)
power, workload run                         26.7 mW              26.7 mW
==========================================  ===================  ===================

``runs/006_routed_layout.png`` is the routed layout, drawn by ``flow/layout_picture.tcl``
at a width of 600 pixels. The drop and power figures rest on the typical-only macro models
and the specification's macro power, so they are estimates.
