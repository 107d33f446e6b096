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
