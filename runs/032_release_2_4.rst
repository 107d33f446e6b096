Release 2.4
===========

Release 2.4 is commit 9e0725a: the metal revision of release 2.3 that adds
``CONTROL`` (run 031, ``doc/eco.rst``). ``make signoff THREADS=8`` from a
clean clone beside the lock folder, with an empty ``build/``, built release
2.3 from RTL to GDS with its checks and hand-off views, held the rebuilt base
to the committed digest, made the ECO with its checks and hand-off views, and
ran all four configurations, in 101.6 minutes::

  SIGNOFF PASS mannar_hrw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mannar_hrw_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mannar_hrw_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS mannar_hrw_1200_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record checks compared every configuration with ``runs/signoff.csv``, whose
base rows came from the release 2.3 record run and whose ECO rows came from the
sign-off of both ECO configurations in the working build (run 031). The start
check of the ECO on the rebuilt base::

  pass  cells equal to eco/base_2_3.digest
  pass  shapes equal to eco/base_2_3.digest
  pass  views equal to eco/base_2_3.digest

and after the splice of the 45 touched nets::

  pass  45 touched nets spliced in, on M4 and below
  pass  41140 untouched nets with the base wiring

The project's own checks passed on both layouts: on the ECO layout the scan
shift through 12,407 flops (820 on every ``core_clk`` chain), the spare rule
with the ECO's list of 22 used spares (and its failure when the list leaves
out the ``CONTROL`` flop), the hand-off checks with their eight failures on the
broken copies, the reset check on the patched RTL and the ECO netlist, the
idle check (3.3% at both grades) and the port-register arrival at both
grades. The figures of the four configurations equal those of runs 029 and
031.

``032_eco_layout.png`` (``make eco2-picture``) shows the ECO layout with the
spare clusters framed in green, the 22 spares that the ECO uses in red and the
wiring of its 45 nets in magenta: the register port's logic in three clusters
at the north-east, and ``CONTROL``'s bit carried west on four spare buffers to
the AND gate by the label builder.

Not run or not checked: ``make eco2-equiv`` is not part of ``make signoff``
and ends inconclusive (run 031). The reset check's register list does not
hold ``CONTROL``, whose clear the patched testbench's reset cases check.
