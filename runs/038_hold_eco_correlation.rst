Release 3.2: the hold ECO against the sign-off
==============================================

The hold ECO of release 3.0 carried two margins that only covered
disagreements between its session and the sign-off: inputs repaired against
data 12 ps earlier than the constraints give (``ECO_INPUT_HOLD_OFFSET``), and
6 ps more hold uncertainty at the macro clock pins (``ECO_MACRO_HOLD_OFFSET``).
The runs below trace both to their cause on release 3.0's routed layout and
the sign-off's own tables of it (the release 3.1 run's ``timing/func/FF`` and
``SS`` folders at 909 ps), remove them, and add a report that sets the flow's
slack beside the sign-off's.

Macro data inputs
-----------------

On the hold path ``u_regs/data_hi_q[16]`` to ``u_mem_l2/u_macro_1/wd_in[48]``
the ECO's session read +80.09 ps at FF and the sign-off +68.80 ps. The same
session on the same database with the sign-off's SPEF read +68.83 ps, so the
whole difference lay in the parasitics: the router's extraction made every
stage of that path slower (the inverter ``_33091_`` 32.4 against 28.5 ps, the
delay cell ``hold5639`` 66.8 against 65.3 ps). Over all nets the router's
extraction gave about 21% more capacitance than the sign-off's. Neither its
``-for_timing`` mode, nor writing and reading its SPEF, nor the kit's rules in
place of the seven-metal copy, nor any of its older extraction versions came
within 9 ps of the sign-off on that path (78.5 to 80.7 ps). The sign-off
extracts with OpenROAD's extractor on the layout's DEF, with the first model of
the kit's rules and the cut resistances of the platform's RC settings.
``flow/extract_spef.tcl`` does the same, and its SPEF of release 3.0's layout
equals the sign-off's byte for byte (the date line aside, 13 s). The ECO now
times the routed layout on that SPEF.

What remains on the macro data inputs is below 1.3 ps: on release 3.0, with
the sign-off's SPEF, the flow read up to +1.24 ps more (on paths with about
100 ps of hold slack, such as ``u_mem_maps/u_macro_pipe/wd_in[11]``: +100.98
against +99.74 ps). A session with the fast corner alone read the same +100.98
ps, and the sign-off's copy of the sequential library (which drops the clock
gates' ``when`` conditions) changed nothing, so the rest lies in the two
timers' delay calculation on those long wires. The correlation report allows
the macro data inputs 1.5 ps.

Port budgets
------------

The port budgets count from the register nearest the mean clock arrival. A
session with both corners loaded takes one register for both, while the
sign-off takes one at FF for hold and one at SS for setup. The ECO now takes
them as the sign-off does (``flow/eco_timing.tcl``): it reads the constraints,
finds at each corner the register nearest that corner's mean among the
rising-edge registers, macros and clock gates left out, names them in
``::port_references``, and reads the constraints again; the port delays then
count their minimum from the FF register and their maximum from the SS
register (``constraints/mannar_hrw_ports.sdc``, where nothing changes when the
variable is not set). So hold is repaired at FF against the FF register and
the repair's 20 ps setup guard is kept at SS against the SS register in the
same session; no delay cell that breaks the guard is added, so none has to be
taken out again. The plan's two passes, FF alone and then SS alone, were not
built.

The registers found need not be the sign-off's by name, since several stand
within a few hundredths of a picosecond of the mean, but their arrivals agree:
on release 3.0 the flow took ``u_builder/type_4[13]`` at 150.6 ps at FF where
the sign-off took ``u_output/head[112]`` at 150.6 ps.

Correlation report
------------------

``flow/correlation.tcl`` writes the flow's worst slack of every end point at
FF (hold) and SS (setup) in the ECO's timing, and ``flow/correlation.py`` sets
it beside the sign-off's ``sta.tsv`` of the same layout for the input ports,
the output ports and the macro data inputs, and fails where the flow reads a
class more optimistically than its limit, where an end point of a class has no
line, or where a line cannot be read. ``make correlation`` runs it after the
sign-off in ``signoff-product``, and a copy of the FF table with one macro data
input's slack 5 ps lower must fail on that class alone.

Release 3.0's layout, flow less sign-off in ps (most optimistic end point):

==============================  =========================  =========================
Class                           Release 3.0 ECO timing     Timing of release 3.2
                                (router's extraction,      (sign-off's extraction,
                                one register for both)     registers per corner)
==============================  =========================  =========================
input ports, hold at FF         +6.16                      +0.52
input ports, setup at SS        +3.50                      +0.08
output ports, hold at FF        +1.30                      -0.09
output ports, setup at SS       -0.43                      -0.15
macro data inputs, hold at FF   +11.67                     +1.24
==============================  =========================  =========================

The flow reads the output ports 17 to 30 ps more pessimistically than the
sign-off on average: the two timers take the reference register's arrival
differently for output delays. That costs the ECO nothing while no output's
hold slack lies under its margin in the flow, and is not removed.

On the release layouts the report is part of the release record
(``runs/040_release_3_2.rst``). On the first layout of the new flow it read at
most +0.03 ps on the input ports and +0.27 ps on the macro data inputs at
833 ps.

Margins
-------

``ECO_INPUT_HOLD_OFFSET`` and ``ECO_MACRO_HOLD_OFFSET`` are gone. The ECO's
hold margin is 5.8 ps in both modes, the hold target of +4.50 ps at FF plus the
1.3 ps that the flow may still read too much on a macro data input; it was
6.5 ps. The setup guard stays at 20 ps. The ECO also sizes setup to 40 ps at
SS on the routed layout before the hold repair, by cell sizes, threshold swaps
and pin swaps, since the repairs before routing left the paths from stage 2
into the parser's ``checksum_3`` near 30 ps at 833 ps once routed (see
``runs/037_stage_clock_order.rst``).

On the derivative's release layout the slew repair that follows the hold
repair added a buffer in scan shift that left ``u_mem_l2/u_macro_3/wd_in[3]``
12.6 ps short of hold at FF in the sign-off; the ECO now repairs the misses
that the slew repair leaves once more, to 0 ps (commit 3646415), which put one
cell there and gave +5.10 ps. The base's layout did not change (digest equal).

Not done: the residual of the macro data inputs was not traced inside the
delay calculation.
