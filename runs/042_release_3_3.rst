Release 3.3
===========

Release 3.3 is commit f151f7b. Its sources (those of commit 2b85a64 with the
records and the metal stages' start files) were first built and signed off in
the working build with ``make signoff SIGNOFF_FLAGS=--record THREADS=8``, and
``make signoff THREADS=8`` was then started from a clean clone beside the lock
folder, with an empty ``build/``. The RTL mends and the layout trials that led
to it are in ``runs/041_rtl_mends.rst``.

Record runs in the working build::

  SIGNOFF PASS mannar_hrw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mannar_hrw_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mannar_hrw_m128: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mannar_hrw_1200_m128: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run from the clean clone rebuilt the base from RTL to GDS, with its
own checks, hand-off views, spare report and digest; the digest and spare
list equal ``eco/base_3_3.digest`` and ``eco/spares_3_3.tsv``, and every
check passed. It then signed off both grades of the base, with the records
compared to ``runs/signoff.csv``::

  SIGNOFF PASS mannar_hrw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mannar_hrw_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with every figure equal to the record runs', and its correlation and
macro-slack reports equal to the working build's. The run was stopped after it had built
the derivative's layout and hand-off views, before the derivative's checks
and sign-off and the abstract check, so the derivative rests on the record
runs in the working build.

Figures
-------

From the record runs (sign-off's figures; standard-cell power is the power at
full load less the macro and pad groups; the macro paths' slack from ``make
macro-slack`` on the sign-off's tables):

===========================  ============  ============  ============  ============
Figure                       Base          Base          Derivative    Derivative
                             1.1 GHz       1.2 GHz       1.1 GHz       1.2 GHz
===========================  ============  ============  ============  ============
setup at SS, all paths       +117.7 ps     +41.7 ps      +122.5 ps     +46.5 ps
into macro pins (estimate)   +228.3 ps     +152.3 ps     +201.2 ps     +125.2 ps
from macro outputs (est.)    +162.4 ps     +86.4 ps      +123.2 ps     +47.2 ps
hold at FF, all paths        +5.33 ps      +5.33 ps      +2.25 ps      +2.25 ps
register and port paths      +5.89 ps      +5.89 ps      +5.78 ps      +5.78 ps
into macro pins (estimate)   +5.33 ps      +5.33 ps      +2.25 ps      +2.25 ps
power at full load           51.96 mW      56.76 mW      57.62 mW      62.92 mW
standard cells               29.45 mW      32.12 mW      30.58 mW      33.36 mW
clock power                  4.95 mW       5.40 mW       5.27 mW       5.75 mW
drop, VDD / VSS              1.86 / 1.91%  2.03 / 2.09%  2.03 / 2.06%  2.21 / 2.25%
port-register skew           29.9 ps       29.9 ps       31.3 ps       31.3 ps
cell area                    7,045.5 um2   7,045.5 um2   7,188.2 um2   7,188.2 um2
placed cells                 39,486        39,486        39,998        39,998
synthesized cells            32,327        32,327        32,503        32,503
idle over full load          3.0%          3.0%          3.6%          3.6%
===========================  ============  ============  ============  ============

The worst hold at FF is at a macro pin in every configuration: the base's at
``u_mem_maps/u_macro_pipe/addr_in[4]``, the derivative's at
``u_mem_l2/u_macro_1/wd_in[47]``, which the flow reads at +2.14 ps after its
hold ECO (correlation report, below). The ECO, asked for 5.8 ps, found 157
hold misses at the start (worst -11.87 ps) and left +2.42 ps in its own
timing of the routed layout; why it stopped short at that pin was not
traced.
The drop with every ``fakeram7_128x64`` at 3 mW (the sign-off's ``ir``
check, ``--only power,ir``, with a copy of the grade's limits in the build
folder) read VDD 2.70% and VSS 2.63% at 1.1 GHz and 2.72% and 2.65% at
1.2 GHz.

Hold cells by class (``make hold-cells``): base 2,365 in all, 18 on copies
between stage groups, 118 at macro inputs, 54 on scan links, and of those on
functional paths 1,202 on the input ports' paths into ``u_input`` and 238 on
the output FIFO's write paths launched under other gates; derivative 2,210
in all, 41 on copies between stage groups, 78 at macro inputs. SLVT share
3.47% (base) and 4.66% (derivative). Release 3.2 had 2,265 and 2,216 hold
cells, +118.7 / +42.7 ps and +124.7 / +48.7 ps of setup, +4.57 and +5.10 ps
of hold, and 29.69 / 32.39 mW of standard cells in the base.

Function: every run of the testbench passed on the RTL and on the
synthesized and routed netlists at both grades, with 100% throughput and 14
cycles of latency in the workload run and 100% of 820 lines and 324
branches. The base's draw caught 29 of 30 mutants and 20 of 20 control
mutants (the register-port survivor), the derivative's 28 of 30 and 20 of
20, its second survivor ``pops_3[0]`` stuck at 1 being equivalent
(verification document, Sign-off of release 3.3). The sign-off's RTL check
notes that 10 of 38,341 compare points (``u_delay.debt_2``,
``u_delay.frame_limit_2`` and 7 more) rest on 20,000 random cycles rather than
a proof, as in earlier releases.

Correlation of the hold ECO with the sign-off on the final layouts (``make
correlation``; flow less sign-off in ps: mean, least and most, 1.1 GHz
grade)::

  base
  pass  input ports, hold at FF          1318   +0.35   -3.46   +0.42   1.00        6.08            6.12
  pass  output ports, hold at FF          668   -6.79  -18.50   -0.33   1.00       20.11           38.54
  pass  macro data inputs, hold at FF     452   +0.07   -6.43   +1.19   1.50        6.11            5.33
  derivative
  pass  input ports, hold at FF          1272   -0.00   -4.20   +0.07   1.00        5.95            5.92
  pass  output ports, hold at FF          668  -17.42  -18.49   +0.00   1.00       26.63           36.03
  pass  macro data inputs, hold at FF     740   -0.10   -8.29   +1.35   1.50        2.14            2.25

The derivative's abstract equals the base's (``make PRODUCT=m128
check-abstract``: 1,365 signal pins, shapes and order equal, 12 VDD and 12
VSS pads on M7), and a copy with ``s_axis_tvalid`` one track north failed on
that pin alone. The base's digest and spare list of the record run are
``eco/base_3_3.digest`` and ``eco/spares_3_3.*``.

``make ci`` passed from a clean clone of commit 2b85a64 (the release's sources
but for the records and the metal stages' start files), with an empty
``HOME``, in 16.2 minutes, beside the clean-clone run.

The routed base layout is ``042_routed_layout.png``.
