Register-port responses, stacked-map gap and the hold attempts
==============================================================

The first whole sign-off left three kinds of miss (run ``004_first_route.rst``). This run
(commit 98646a1) takes the fixes for two of them, and records three attempts at the third.

Structure. An address without a register is now answered DECERR, so bit 0 of
``s_axil_bresp`` and ``s_axil_rresp`` is no longer constant. SLVERR stays for table codes
5 to 7 and for accesses that a core reset cuts short. The low two address bits are unread
by design and are listed under ``[[allow]]`` with their reason. The four-state reset
simulation also found ``m_axis_tlast`` unknown after reset, so the FIFO head's last bit now
resets with its valid.

Routing. The two maps stand 1.08 um apart (``MACRO_STACK_GAP``), so the router no longer
reaches the lower pin of the upper map through the edge where the two met. The three
router markers are gone.

Hold. Sign-off reads -0.26 ps on two macro data inputs at the fast corner (50 ps of
library hold), for example ``u_regs/data_lo_q[24]`` to ``u_mem_maps/u_macro_tc/wd_in[24]``.
Three attempts were made and none was kept:

============================================  ================================================
Attempt                                       Result
============================================  ================================================
hold margin of the flow's repair 5 to 8 ps    global route ended with 1 to 3 tracks of
                                              overflow in the shift network (x 76 to 98 um,
                                              y 25 to 29 um), so routing stopped
12 ps more hold uncertainty on the macro      the same overflow, also with 60 congestion
clock pins, in the flow's constraints only    iterations in place of 30
repair on the routed database at the fast     the router's timer reads -45.4 ps at the write
corner, with a 1.5 ps margin                  enable of ``u_macro_pipe``, which sign-off
                                              passes, and added 1,028 hold cells for it
============================================  ================================================

The router's own timer and sign-off disagree at the macro pins, since the first reads the
macro clock pin after a 25 fF load on its clock gate with a slew of 51 to 68 ps. Until
that difference is understood, a repair on the router's figures pays for misses that
sign-off does not see. The next step is a scripted ECO that inserts one delay cell before
each macro input that sign-off's own report lists, on the routed database.

==========================================  ===============  ===============
Figure (sign-off)                           run 004          this run
==========================================  ===============  ===============
setup worst slack, ``func``, slow           +21.7 ps         +42.5 ps
hold worst slack, fast                      -0.9 ps, 1 end   -0.26 ps, 2 ends
structure failures                          2                0
router markers                              3                0
DRC markers beyond a stock block's          0                0
clock skew, port-register skew              14.5, 7.3 ps     18.7, 13.7 ps
static drop                                 2.66%            2.55% (17.9 mV)
power, workload run                         26.8 mW          26.7 mW
utilization                                 55.0%            54.6%
==========================================  ===============  ===============

The whole run gave SIGNOFF FAIL only because the pending rows of the fixed items were
still listed. With those rows removed, the only open items are the two hold endpoints
and the record.
