Release 1.0
===========

Release 1.0 is commit c8e3052. ``make signoff THREADS=8`` ran on a clean
checkout of it with an empty build folder, started at 08:28 UTC on 2026-12-24 and took
18.9 minutes. It synthesized the RTL, built the layout to GDS with the
hold ECO, checked the GDS layers, wrote the hand-off views with their check,
the clock insertion delay and the worst-path reports, ran the project's own
checks on the final layout with its extracted parasitics, and ran the whole
sign-off. The layout is the same as that of the recording run on commit
e026a13 (run 010): its final DEF is byte for byte the same, and every figure
of the sign-off equals the recorded one, so the ``record`` check passed all 21
items.

Sign-off
--------

::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed
  PASS  grid         7 of 7 items passed
  PASS  size         2 of 2 items passed
  PASS  structure    7 of 7 items passed
  PASS  design       14 of 14 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  lvs          7 of 7 items passed
  PASS  corners      11 of 11 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  PASS  routing      6 of 6 items passed
  PASS  macros       15 of 15 items passed
  PASS  crossings    2 of 2 items passed
  PASS  coverage     3 of 3 items passed
  PASS  bench        16 of 16 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  clocks       16 of 16 items passed
  PASS  constrained  19 of 19 items passed
  PASS  sdc          21 of 21 items passed
  PASS  drc          3 of 3 items passed
  PASS  power        4 of 4 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  ir           2 of 2 items passed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       21 of 21 items passed
  SIGNOFF PASS mannar_hrw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==========================================  ==================================================
Figure                                      Release 1.0
==========================================  ==================================================
setup worst slack, SS, ``func``             +31.5 ps, ``u_delay/data_2[216]`` to
                                            ``u_parser/checksum_3[19]``
setup worst slack, SS, ``scan``             +5,529 ps, ``s_axil_wvalid`` to ``u_axil/write_data_q[22]``
hold worst slack, FF, both modes            +6.99 ps, ``s_axil_araddr[3]`` to ``u_axil/read_address_q[1]``
hold worst slack, SS, both modes            +25.6 ps, ``u_walker/l1_label_b_2[2]`` to
                                            ``u_walker/l1_label_a_2[7]`` (scan input)
port-register skew, SS                      10.0 ps of 45.5 (``core_clk``), 0.6 of 90.9 (``axil_clk``)
clock slew, TT                              25.7 ps of 60
static drop                                 VDD 1.50% (10.5 mV), VSS 2.62% (18.4 mV)
power, workload run at TT                   26.9 mW
cells after synthesis, cell area            29,628, 6,274 um2
routed utilization                          54.4%
coverage, lines and branches                100%, 99.4%
mutants caught, all and control             30 of 30, 20 of 20
==========================================  ==================================================

Project checks
--------------

::

  PASS M8 (layer 80): no shapes
  PASS M9 (layer 90): no shapes
  PASS V7 (layer 75): no shapes
  PASS V8 (layer 85): no shapes
  PASS handoff
  PASS slvt_share 1.87% (726 SLVT of 38770 standard cells, limit 32%) in build/layout/6_final.def
  PASS utilization 46.02% at the floorplan (target 46% within 1 point), 54.43% in build/layout/6_final.def
  PASS scan_shift: every bit arrives after the chain length, 16 chains, 10360 flops (683 to 684 on core_clk, 107 on axil_clk)
  PASS reset_sim rtl: 0 of 10 control outputs unknown in 64 cycles after 16 cycles of both resets from X
  PASS reset_sim 6_final.v: 0 of 10 control outputs unknown in 64 cycles after 16 cycles of both resets from X
  PASS idle_power 2.9% of full load (0.861 over 29.527 mW of standard cells, limit 15%), typical (TT), extracted parasitics
  PASS port_arrival: largest distance from the mean over the window (ps): slow axil_clk 0.7/90.9, slow core_clk 13.9/45.5,
       fast axil_clk 0.9/90.9, fast core_clk 8.0/45.5 in build/layout/6_final.def, extracted parasitics
  PASS mix_rate rtl: throughput 100.00% of full rate

Each check also failed on its broken copy in the same run. The idle ratio and
the port-register arrival are timed on the parasitics extracted for the
hand-off views. The kit's extraction rules hold one RC corner, so the SS and
FF files differ only in rounding, and the idle ratio takes them with the
typical libraries.

Worst paths
-----------

The project's report (``make report-paths``) times the final database with
the hand-off parasitics of each corner and the project's constraints, and
gives the worst path of each class for each clock group. Its setup figures
lie below the sign-off's, which extracts the layout again with its own rules.
Slack in ps.

====================  ===================  ==============================================  ===================================  ========
Class                 Corner, mode         Start point                                     End point                            Slack
====================  ===================  ==============================================  ===================================  ========
register to register  SS, ``func``, setup  ``u_delay/data_2[216]``                         ``u_parser/checksum_3[19]``          +19.7
input to register     SS, ``func``, setup  ``s_axis_tvalid``                               ``u_input/tail_count[3]``            +50.7
register to output    SS, ``func``, setup  ``core_rst_n_q``                                ``m_axis_tvalid``                    +125.5
from a macro          SS, ``func``, setup  ``u_mem_l2/u_macro_0/rd_out[50]``               ``u_delay/debt_3``                   +85.5
into a macro          SS, ``func``, setup  ``u_walker/busy_q``                             ``u_mem_l1/u_macro_0/addr_in[3]``    +76.2
any                   SS, ``scan``, setup  ``s_axil_wvalid``                               ``u_axil/write_data_q[22]``          +5,526.0
register to register  FF, ``func``, hold   ``u_output/g_entry[2].stored[316]``             ``u_output/g_entry[2].stored[281]``  +7.4
input to register     FF, ``func``, hold   ``s_axil_awaddr[6]``                            ``u_axil/write_address_q[4]``        +7.5
into a macro          FF, ``func``, hold   ``u_regs/data_lo_q[30]``                        ``u_mem_l2/u_macro_0/wd_in[30]``     +18.9
any                   FF, ``scan``, hold   ``s_axil_awaddr[6]``                            ``u_axil/write_address_q[4]``        +7.5
====================  ===================  ==============================================  ===================================  ========

The register-to-register hold path in ``scan`` mode is the scan link
``u_output/g_entry[2].stored[316]`` to ``stored[281]`` (+7.4 ps), the same as
in ``func``, since the functional and scan hold checks share the shift path.

Hold cells
----------

``make hold-cells`` on the release layout:

::

  class                              cells  area um2   links  delayed
  scan link inside a gate group         24      1.55   10309       29
  scan link between gate groups          8      0.47      35        8
  scan link from a scan_in port         15      1.18      16        9
  scan link and functional path          5      0.29
  functional path                     4554    304.65
  macro input                          301     25.14
  total                               4907    333.27   10360
  standard cells 38770, area 6273.74 um2; hold cells 12.7% of the cells, 5.3% of the area

Against 7,674 on the layout of commit f71f091, before the scan stitch by
clock-gate group.

``011_routed_layout.png`` is the routed layout at a width of 600 pixels.

Continuous integration
----------------------

``.ci/run`` on a fresh clone of commit c8e3052, with an empty ``HOME`` and
no build folder, passed in 6.7 minutes at 08:47 UTC: the model's self-test,
the sign-off's lock, design, bench, coverage and mutation checks (``SIGNOFF
PARTIAL``, as the function part must end), the floorplan check with its broken
copy, the sign-off's early constraint and tap checks on the placed layout, and
the equivalence of the placed netlist with the RTL (``EQUIVALENT``).
