Release 3.1
===========

Release 3.1 is commit b6803d2. ``make signoff THREADS=8`` ran from a clean
clone beside the lock folder, with an empty ``build/``, in 87.4 minutes. It
built both products from RTL to GDS with their own checks, hand-off views,
spare reports and digests, signed off all four configurations, whose records
it compared with ``runs/signoff.csv``, and held the derivative's abstract to
the base's::

  SIGNOFF PASS mannar_hrw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mannar_hrw_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mannar_hrw_m128: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mannar_hrw_1200_m128: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The abstract check (``make PRODUCT=m128 check-abstract``)::

  pass  macro mannar_hrw: SIZE 176.175 BY 117.45, CLASS BLOCK
  pass  signal pin names: 1365 in the abstract, 1365 in the reference, 0 missing, 0 extra
  pass  signal pin directions: 0 of 1365 pins differ
  pass  signal pin shapes: 0 of 1365 pins differ, 1365 shapes (M4 1222, M5 143) in the reference, 1365 in the abstract
  pass  signal pin order: 0 of 1365 positions differ
  pass  supply pads on M7: VDD 12 pads of 263 shapes, VSS 12 pads of 253 shapes

and the same check on a copy of the base's abstract with ``s_axis_tvalid``
one track north failed on that pin alone. The base's layout of this run gave
cells, shapes and views equal to ``eco/base_3_0.digest``, so the derivative's
work left it as release 3.0 built it. Every figure of the four configurations
equals the working build's record runs (release 3.0's for the base, commit
b6803d2's for the derivative). ``make ci``, with both memory lists, passed from
a clean clone with an empty ``HOME`` in 8.7 minutes on commit 5379fcf, whose
sources and flow equal b6803d2's but for the checks' reading of
``MACRO_MASTERS``, which CI does not run.

The derivative's figures, its floorplan and its drop runs are in
``035_derivative_floorplan.rst``. Not met beside the targets: with every
``fakeram7_128x64`` at 3 mW the derivative's VDD drop reaches 3.05%.
