Release 3.2
===========

Release 3.2 is commit d99d783. Its sources were first built and signed off in
the working build with ``--record`` (the base on commit 0e3015e's flow, whose base
layout equals d99d783's, digest equal; the derivative on commit 3646415's,
whose sources and flow equal d99d783's), and ``make signoff THREADS=8`` was
then started from a clean clone beside the lock folder, with an empty
``build/``.

Record runs in the working build::

  SIGNOFF PASS mannar_hrw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mannar_hrw_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mannar_hrw_m128: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mannar_hrw_1200_m128: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release run took 98.0 minutes. It built both products from RTL to
GDS with their own checks, hand-off views, spare reports, digests and
correlation reports, signed off all four configurations, whose records it
compared with ``runs/signoff.csv``, and held the derivative's abstract to the
base's::

  SIGNOFF PASS mannar_hrw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mannar_hrw_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mannar_hrw_m128: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mannar_hrw_1200_m128: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure of the four configurations equals the record runs', but for the
RTL simulation's run time. The abstract check (``make PRODUCT=m128
check-abstract``)::

  pass  macro mannar_hrw: SIZE 176.175 BY 117.45, CLASS BLOCK
  pass  signal pin names: 1365 in the abstract, 1365 in the reference, 0 missing, 0 extra
  pass  signal pin directions: 0 of 1365 pins differ
  pass  signal pin shapes: 0 of 1365 pins differ, 1365 shapes (M4 1222, M5 143) in the reference, 1365 in the abstract
  pass  signal pin order: 0 of 1365 positions differ
  pass  supply pads on M7: VDD 12 pads of 263 shapes, VSS 12 pads of 253 shapes

and the same check on a copy with ``s_axis_tvalid`` one track north failed on
that pin alone. The base's
layout gave cells, shapes and views equal to ``eco/base_3_2.digest`` and a
spare list equal to ``eco/spares_3_2.tsv``, and the correlation reports of both
products passed with the figures below.

Figures
-------

From the record runs (sign-off's figures; standard-cell power is the power at
full load less the macro and pad groups):

======================  ============  ============  ============  ============
Figure                  Base          Base          Derivative    Derivative
                        1.1 GHz       1.2 GHz       1.1 GHz       1.2 GHz
======================  ============  ============  ============  ============
setup at SS             +118.7 ps     +42.7 ps      +124.7 ps     +48.7 ps
hold at FF              +4.57 ps      +4.57 ps      +5.10 ps      +5.10 ps
power at full load      52.22 mW      57.03 mW      57.06 mW      62.30 mW
standard cells          29.69 mW      32.39 mW      30.02 mW      32.75 mW
clock power             5.08 mW       5.55 mW       5.27 mW       5.75 mW
drop, VDD / VSS         1.96 / 1.94%  2.14 / 2.11%  2.00 / 2.04%  2.19 / 2.23%
port-register skew      29.8 ps       29.8 ps       28.3 ps       28.3 ps
cell area               7,063.0 um2   7,063.0 um2   7,104.3 um2   7,104.3 um2
placed cells            39,756        39,756        39,986        39,986
idle over full load     3.3%          3.3%          3.4%          3.4%
======================  ============  ============  ============  ============

Hold cells by class (``make hold-cells``): base 2,265 in all, 2 on copies
between stage groups, 1,499 on the input ports' paths into ``u_input``, 314 on
the output FIFO's write paths launched under the stage gates, 193 at macro
inputs, 46 on scan links; derivative 2,216 in all, 19 on copies between stage
groups. SLVT share 4.18% (base) and 4.31% (derivative). Release 3.0's base had
3,667 hold cells (1,422 on copies), +119.6 / +43.6 ps of setup, +4.70 ps of
hold, 29.68 / 32.38 mW of standard cells and 4.90 / 5.34 mW of clock power.

Correlation of the hold ECO with the sign-off on the base's release layout
(``make correlation``; flow less sign-off in ps, mean and most optimistic end
point, 1.1 GHz grade; the 1.2 GHz grade's equal but for the setup means). The
derivative's read at most +0.05 ps on the input ports and passed every class:

==============================  =======  =======
Class                           Mean     Most
==============================  =======  =======
input ports, hold at FF         -0.27    -0.00
input ports, setup at SS        -1.46    +0.01
output ports, hold at FF        -15.76   -0.42
output ports, setup at SS       -27.94   -0.25
macro data inputs, hold at FF   -0.06    +0.22
==============================  =======  =======

The copy of the FF table with one macro data input 5 ps lower failed on that
class alone. ``make ci`` passed from a clean clone beside the lock folder with
an empty ``HOME`` in 9.8 minutes on commit a726acb, whose sources and flow
equal d99d783's but for the ECO's second hold pass, which CI does not run.

The drop with every ``fakeram7_128x64`` at 3 mW on the derivative's layout of
commit a726acb (one hold cell from the release layout) read VDD 2.70% and VSS
2.63% at 1.1 GHz and VDD 2.72% and VSS 2.65% at 1.2 GHz
(``runs/039_derivative_grid.rst``).

Release 3.1 rebuilt
-------------------

Commit b6803d2 was built from a clean clone with no lock folder beside it and
an empty ``build/`` (``make signoff THREADS=8``, 88 minutes), since the lock's
testbench no longer reads release 2.4's case folder::

  SIGNOFF PASS mannar_hrw: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mannar_hrw_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mannar_hrw_m128: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mannar_hrw_1200_m128: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The routed layout of the base is ``040_routed_layout.png``, drawn by ``make
picture-routed`` from the working build of the release's sources.
