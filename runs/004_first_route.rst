First route, GDS and whole sign-off
===================================

The design with balanced trees went through global route, detailed route on M2 to M7,
filler cells and the GDS merge with the seven-metal layer map. Global route started with 3,209
tracks of overflow and ended with none after five extra iterations, so detailed routing went
ahead. Repair at global route added 906 hold cells and left +12.5 ps of setup slack. The router
ended with 4 markers, all at one pin. The GDS holds no shape on M8, M9, V7 or V8
(``make check-layers``).

The whole sign-off run on this layout failed four checks::

  FAIL  structure    fail constant_output: s_axil_bresp[0], s_axil_rresp[0]
                     fail unread_input: s_axil_araddr[0], s_axil_araddr[1], s_axil_awaddr[0], s_axil_awaddr[1]
  FAIL  slack        fail hold/func/FF: -0.000894 ns, u_regs/data_lo_q[10]$_DFFE_PP_/QN to u_mem_l2/u_macro_0/wd_in[10]
  FAIL  routing      fail rules/Metal_Spacing/M4: 2, fail rules/Short/M4: 1, at 15.05 to 15.10, 105.24 to 105.28 um
  ERROR record       runs/signoff.csv has no row for mannar_hrw

The routing markers sit on ``rd_out[0]`` of ``u_mem_maps/u_macro_pipe``, at its south edge.
The two maps are stacked with no gap (``u_macro_tc`` at y = 99.216 um, 6 um tall, and
``u_macro_pipe`` at y = 105.216 um), so the router reaches that pin through the space where
the two obstructions meet. A gap of a few M4 pitches between the stacked maps is the next fix.
The hold miss is the 50 ps hold of a fakeram data input, by 0.9 ps, on extracted wires. The
flow has no hold repair after routing yet. The structure failures come from the register
port's RTL, which answers only OKAY and SLVERR and ignores the two low address bits.

The project's own timing report after routing (``flow/report_corners.tcl``, extracted wires)
read -51.6 ps of hold at the fast corner on the same kind of path, against -0.9 ps in sign-off.
The report reads the macro views once for both corners, as the timer warns, which is the likely cause,
and its hold figures are not used until that is mended.

==================================================  =================  ==========================
Figure                                              Global route       Sign-off, routed
==================================================  =================  ==========================
setup worst slack, ``func``, slow                   +12.5 ps           +21.7 ps
setup TNS                                           0                  0
hold worst slack, ``func``, fast                    met (5 ps margin)  -0.9 ps, 1 endpoint
overflow                                            0                  not applicable
router markers                                      not routed         3 (2 spacing, 1 short)
DRC markers beyond a stock block's                  not streamed       0
clock skew, port-register skew                      not measured       14.5 ps, 7.3 ps
clock latency, largest clock-pin slew at typical    not measured       228 ps, 26.2 ps
static drop                                         not measured       2.66% (18.6 mV)
power, workload run                                 not measured       26.8 mW, 19.8 mW of macros
utilization (cells, taps and macros over the core)  55%                55.0%
==================================================  =================  ==========================

LVS, equivalence, the crossings, the clocks, the electrical limits, power and drop passed.
The drop and power figures rest on the typical-only macro models and the specification's
macro power, and are estimates. The ASAP7 DRC deck ran on 41 of the die's 204 windows. Hold
repair after routing, the gap between the stacked maps and the RTL changes were not tried.
