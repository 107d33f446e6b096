Release 3.0
===========

Release 3.0 is commit b21ae13. ``make signoff THREADS=8`` ran from a clean
clone beside the lock folder, with an empty ``build/``, in 41.4 minutes. It
built the merged RTL to GDS, ran the project's own checks at both grades, the
hand-off views, the spare report and the base digest, and then the sign-off
of both grades, whose records it compared with ``runs/signoff.csv`` from the
working build's ``--record`` run on the same sources (39.5 minutes)::

  SIGNOFF PASS mannar_hrw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mannar_hrw_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run's base digest equals that of the record run, and it is
committed as ``eco/base_3_0.digest`` with the spare report
(``eco/spares_3_0.rpt``, ``eco/spares_3_0.tsv``). ``make ci`` passed from a
clean clone of the same commit with an empty ``HOME`` in 7.0 minutes, the
placed netlist proven equivalent to the RTL. The routed layout is
``034_routed_layout.png``.

Figures
-------

=================================  ====================  ====================
Figure                             Release 2.3           Release 3.0
=================================  ====================  ====================
setup at SS, 909 / 833 ps          +91.3 / +15.3 ps      +119.6 / +43.6 ps
hold at FF                         +4.50 ps              +4.70 ps
drop, VDD / VSS, 909 ps            1.87% / 1.92%         1.97% / 1.91%
drop, VDD / VSS, 833 ps            2.04% / 2.10%         2.15% / 2.08%
power at full load, 909 / 833 ps   52.42 / 57.26 mW      52.21 / 57.02 mW
idle over full load, both grades   3.3%                  3.0%
synthesized cells (sign-off)       32,501                32,376
placed standard cells              40,352                40,775
cell area                          7,158.8 um2           7,102.5 um2
SLVT share                         4.92%                 2.87%
hold cells                         2,438                 3,667
mean register arrival, SS midway   288.6 ps              263.1 ps
port-register skew at SS           16.0 ps               18.6 ps
spare cells                        512 in 32 clusters    512 in 32 clusters
=================================  ====================  ====================

The merged RTL synthesizes to 125 fewer cells than the release 2.3 RTL, one
flop more, because synthesis mapped the whole netlist anew. The scan shift
simulation passed 12,407 flops in 16 chains (820 on each ``core_clk`` chain,
107 on ``axil_clk``), the reset check 18 registers with ``CONTROL``, and the
spare rule 512 spares, 1.26% of the placed cells, every cell within 20 um of
a cluster.

The hold cells come mostly from copies between stage gates (1,551 of the
3,667), since the tree put consecutive stages' gated subtrees up to 12 ps
apart (``runs/033_clock_arrival.rst``). The hold ECO of this release keeps
20 ps of setup at SS and repairs macro data inputs 6 ps harder, and then
repairs slew: in the first record run an ``HB1xp67`` on the write data of two
macros reached 358.5 ps at SS against the 320 ps limit, and the sign-off's
electrical check failed at both grades. That run was stopped, the ECO mended,
and the record run repeated.

Releases 2.3 and 2.4 rebuilt
----------------------------

Commit 9e0725a was built from a clean clone with no lock folder beside it and
an empty ``build/`` (``make signoff THREADS=8``, 95.2 minutes), since the
lock no longer holds the limits of release 2.4's configurations. Every figure
equals those of its release runs, and each record check passed::

  SIGNOFF PASS mannar_hrw: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mannar_hrw_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mannar_hrw_eco2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS mannar_hrw_1200_eco2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Not run: the metal revision stages after their renaming, since release 3.0
carries no revision.
