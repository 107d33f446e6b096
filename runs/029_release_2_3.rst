Release 2.3
===========

Release 2.3 is commit 1f636d5: the release 2.2 RTL on a layout with 512 spare
cells (run 027) and the grid change of run 028. The flow was first run in the
working build with ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on
commit 04b2fa5 (51.1 minutes), which wrote ``runs/signoff.csv``. The release
run then rebuilt it from a clean clone beside the lock folder with an empty
``build/`` (``make signoff THREADS=8``, 55.9 minutes)::

  SIGNOFF PASS mannar_hrw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mannar_hrw_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run's final DEF equals the record run's byte for byte, and its
figures equal the recorded ones (the record check passed 21 of 21 items in
each configuration). Excerpts of the sign-off's reports, 1.1 GHz and then 1.2 GHz::

  setup/func/SS 0.091348 ns (at least 0), u_delay/data_2[237]$_DFF_P_/QN to u_parser/checksum_3[31]$_DFF_P_/D
  hold/func/FF 0.004499 ns (at least 0), s_axis_tdata[472] to u_input/head_data[472]$_DFF_P_/D
  drop/VDD 1.8679 % (at most 3), 13.1 mV at clkbuf_leaf_3__12793_ (46.71, 26.73)
  drop/VSS 1.9226 % (at most 3), 13.5 mV at u_mem_maps/u_macro_tc (22.327, 105.984)
  port_skew/func/SS/core_clk 0.015974 ns (at most 0.04545), u_output/mtu_event$_SDFF_PP0_/CLK at 0.2727, mean 0.2886
  slew/func/TT 37.169 ps (at most 60), u_regs/read_data_q[25]$_DFF_P_/CLK; 0 of 12438 pins over
  ir_drop_pct 1.9226 (at most 2.8)

  setup/func/SS 0.015348 ns (at least 0), u_delay/data_2[237]$_DFF_P_/QN to u_parser/checksum_3[31]$_DFF_P_/D
  drop/VDD 2.0377 % (at most 3), 14.3 mV at clkbuf_leaf_3__12793_ (46.71, 26.73)
  drop/VSS 2.0957 % (at most 3), 14.7 mV at u_mem_maps/u_macro_tc (22.327, 105.984)
  ir_drop_pct 2.0957 (at most 2.8)

The clock-pin slew check now counts 12,438 pins, the 12,406 stitched flops and
the 32 spare flops. Release 2.2 was rebuilt from commit 9dd12af with no lock
folder beside it, from a clean clone with an empty ``build/`` (44.7 minutes),
and gave the figures of its release run::

  SIGNOFF PASS mannar_hrw: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mannar_hrw_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Runs before the release
-----------------------

The spare placement and the grid change were first built together (commit
886b765). An independent reading of the changed specification found, among
eight faults (design review R66 to R73), that the short scan chain was chain 0
at the west edge, while the flop that release 2.4 adds by the register port
would join chain 14. The stitch was changed to make the eastern chain the short
one, and the layout was built again.

The first ``--record`` run of that layout failed hold by 1.15 ps at FF, in both
modes::

  fail hold/func/FF: -0.001151 ns (at least 0), s_axis_tdata[508] to u_input/head_data[508]$_DFF_P_/D; 1 of 25306 endpoints miss

The hold ECO had left that end point at +6.57 ps. Its own extraction differs
from the sign-off's by at most 6.08 ps at FF there (``flow/hold_margins.tcl``),
which does not explain 7.7 ps. The rest lies in the reference register of the
port budgets. The sign-off times the inputs against
``u_regs/g_count[5].count_q[8]$_DFF_P_/CLK``, which sees the clock at 153.0 ps
at FF, while the ECO's session, with both corners loaded and the macros'
clock pins among the candidates, took ``u_shift/residue_data[100]$_DFF_P_/CLK``
at 164.25 ps. An input then looks 11.2 ps better in the flow than in the
sign-off. The ECO now repairs the inputs' hold against data 12 ps earlier than
the constraints give (commit 04b2fa5). It added 153 cells in the functional
mode against 76, and the sign-off's hold became +4.50 ps at
``s_axis_tdata[472]``. A trial with 6 ps, from the difference that a
single-corner session gave, still left +0.74 ps.

Against release 2.2
-------------------

``make hold-cells`` on the final layouts, by class:

=================================  ===========  ===========
Class                              Release 2.2  Release 2.3
=================================  ===========  ===========
scan link inside a gate group      29           25
scan link between gate groups      8            10
scan link from a scan_in port      10           13
scan link and functional path      1            0
functional path                    1,799        2,173
macro input                        146          217
total                              1,993        2,438
area (um2)                         149.3        194.9
=================================  ===========  ===========

The functional ones by what launches the path: copies between gates 346 to
58, input ports 948 to 1,312, logic 505 to 803. The packet-in first flops took
1,217 of the input-port cells, most of them from the ECO's offset.

The sign-off's power at full load at TT, in mW:

=============  ===============  ===============  ===============  ===============
Group          2.2, 909 ps      2.3, 909 ps      2.2, 833 ps      2.3, 833 ps
=============  ===============  ===============  ===============  ===============
clock          4.94             5.02             5.39             5.48
sequential     17.24            17.33            18.81            18.90
combinational  7.21             7.55             7.86             8.24
leakage        1.10             1.12             1.10             1.12
macros         22.52            22.52            24.64            24.64
total          51.91            52.42            56.70            57.26
cells          29.39            29.90            32.07            32.62
=============  ===============  ===============  ===============  ===============

The drop at full load:

=======  =====  ==========================  ==========================
Grade    Rail   Release 2.2                 Release 2.3
=======  =====  ==========================  ==========================
909 ps   VDD    15.8 mV, 2.25%              13.1 mV, 1.87%
909 ps   VSS    19.0 mV, 2.72%, upper map   13.5 mV, 1.92%, lower map
833 ps   VDD    17.2 mV, 2.46%              14.3 mV, 2.04%
833 ps   VSS    20.8 mV, 2.96%, upper map   14.7 mV, 2.10%, lower map
=======  =====  ==========================  ==========================

The port-register skew fell from 28.8 to 16.0 ps, with ``u_input/tvalid_q`` no
longer the late register. The registers' mean clock arrival rose from 245.8 to
288.6 ps at SS (midway between early and late, as the sign-off counts it).
With the spare flops alone (run 027) it was 261.7 ps. A count of the clock
buffers between the port and each flop, on the flops that a short script of
the DEF's clock nets could trace (7,771 in release 2.2, 12,331 in release
2.3), gives five for 71% of them in release 2.2 and six or seven for 75% in
release 2.3, with the 32 spare flops behind six. The cause was not isolated
further. Cell area rose from 6,993.2 to 7,158.8 um2 (spares 47.6 um2, hold
cells 45.6 um2, the rest in sizing) and the SLVT share from 3.72% to 4.92%.

Spares and digest
-----------------

``make check-spares`` on the final layout::

  pass  28 of 28 lattice clusters present, 7 points without room
  pass  no pin outside its cluster on a spare tie net
  pass  every spare flop a sink of core_clk through buffers and inverters alone
  pass  every placed standard cell within 20 um of a cluster centre, 0 of 99856 farther,
        worst u_delay/data_3[189]$_DFF_P_ at (50.62, 48.73) um, 17.66 um from spare_r2c1
  pass  512 spare cells, 1.27% of 40352 placed cells besides fill and taps, at least 500 and 1% to 2%

The spare report and the base digest of the release run are committed as
``eco/spares_2_3.rpt``, ``eco/spares_2_3.tsv`` and ``eco/base_2_3.digest``.
The release run's digest equals that of the record run::

  cells bd5ad5bb1b18bea0f72a242c0c7b302d2b3702eb6bc4f4d00d7a60603cd440de
  shapes 07eac13920bb3ce3efd5eb635ed5d41eefdfb0b635cf70a75efde0c289c8b043
  views 438be3f42550f8eaf834a6cae6fccbf23e529faf1116cfa3a36f2b0ebcefd6c3

``make base-digest`` failed, as it must, on the copy with one cell moved (on
the cells alone) and on the copy of the GDS libraries with one changed (on
the views alone).

Not run or not checked
----------------------

The insertion delay's rise was not traced to a single cause. The ECO's input
offset rests on the reference registers of this layout, and a later layout may
need a larger one. The pictures are those of the release layout
(``029_routed_layout.png``, ``doc/layout_floorplan.png`` with the spare
clusters framed in green).
