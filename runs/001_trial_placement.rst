Trial placement, clock pins at the middle of the north edge
===========================================================

The first run of the whole design (commit 65889c4) went from synthesis through
detailed placement on the planned floorplan. Synthesis gave 29,271 cells and
10,289 registers, 1.8% of them SLVT. The die came out at 168.48 x 112.32 um
for 45.9% utilization at the floorplan, smaller than the plan's estimate of
195 x 130 um because the design has fewer cells than estimated. The macro row
fits and ends 137.8 um from the west edge. All 16 chains were stitched, 15 of
678 or 679 ``core_clk`` flops and one of the 105 ``axil_clk`` flops.

After global placement every path met timing at the slow corner, with a worst
slack of +64.5 ps in ``func`` and +5,604 ps in ``scan``. After detailed
placement the worst slack in ``func`` was -55.6 ps (TNS -114.8 ps), on a clock
gate enable:

::

   Startpoint: u_regs/table_req_q
   Endpoint:   u_mem_nh/u_gate_0/u_icg/ENA

Global placement pulled the clock gates and their enable logic towards the
clock pins, which stand above the macro row, and the legalizer then moved
about 100 cells by up to 53 um out of the macro area. A trial with both clock
pins moved 10 um from the east end of the north edge gave +92 ps after
detailed placement, which confirms the cause. The plan keeps the clock pins
at the middle of the north edge, so the fix is made in the placement
constraints around the macro row instead.

======================================  ==============  ==============
Figure                                  planned pins    pins moved east
======================================  ==============  ==============
worst slack after global placement      +64.5 ps        not recorded
worst slack after detailed placement    -55.6 ps        +92 ps
overflow at global route                0               not run
======================================  ==============  ==============

Hold, the clock tree and routing were not run.
