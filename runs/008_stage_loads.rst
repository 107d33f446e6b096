Stage loads that close empty slots, and no late start without a spare hold
==========================================================================

The project's run ``test=mix`` sends back-to-back one-beat frames that grow
past a beat boundary mixed with ones that do not. On the RTL of commit 293a7c9
it ran at 98.17% of full rate::

  error: frame 6, output beat 0: 1 idle cycles on the output while frames were waiting
  FIGURE throughput_pct 98.17
  BENCH FAIL: run mix, 13 errors

After a burst of growing frames, a frame with a full last beat counts as a
debt until its growth is known in stage 3, so the input waits. While stages 1
to 7 advanced as one, that empty slot travelled to the output. From commit
9245b94 each of stages 1 to 5 loads whenever its own content moves on or it is
empty, so the holds for the extra beats ahead of the slot close it up. An empty
slot right behind a last beat that owes an extra beat is kept, because
admission counts on the beat leaving in it. ``test=mix`` then ran at 100%, and
``make check-mix`` fails at 98.17% on a copy of the RTL whose stages advance
as one.

An independent review of that change found a 15-cycle frame that predates it:
a frame admitted with the admission count at its limit, after an idle output
cycle left by a dropped frame or a table slot, started one beat late to put
its lost beat ahead of it, a cycle that the count does not hold for it. From
commit 55c62c7 a first beat admitted with no hold to spare is marked, and a
marked frame never starts late. The shrink and table runs now carry the
review's sequences and fail with 15 cycles on the RTL before that commit.

Sign-off
--------

``make signoff`` on commit 022bfab rebuilt the layout, passed every project
check and the hand-off check, and gave SIGNOFF PASS (29 checks, 19.1 minutes
on 8 threads), the figures within 2% of ``runs/signoff.csv``.

==========================================  ======================  ======================
Figure (sign-off)                           run 007 (8b85211)       this run (022bfab)
==========================================  ======================  ======================
synthesized cells                           29,499                  29,448
setup worst slack, ``func``, slow           +49.4 ps                +50.4 ps
setup worst slack, ``scan``, slow           +5,484 ps               +5,528 ps
hold worst slack, fast                      +5.25 ps                +6.03 ps
router markers, DRC beyond a stock block's  0, 0                    0, 0
cell area, routed utilization               6,508 um2, 55.7%        6,431 um2, 55.3%
port-register skew, slow                    8.3 ps                  9.4 ps
static drop VDD, VSS                        1.51%, 2.64%            1.50%, 2.61%
power, workload run                         27.0 mW                 26.9 mW
``test=mix``                                98.17%                  100%
mutants caught, all and control             30 of 30, 20 of 20      28 of 30, 19 of 20
==========================================  ======================  ======================

Three mutants survive in the new logic: ``stage6_debt`` stuck at 1 (no slot
closed into stage 5), the count of debts past stage 5 not growing on a push,
and the stage-2 debt of the 12-byte growth class stuck at 1. The project's
own checks on this layout: SLVT 1.0%, idle power 2.5% of full load (typical
corner, placement wires), port-register arrival 16.7 of 45.5 ps, scan shift
through all 16 chains with 10,360 flops, the reset simulation with every
register read back, no shape above M7. The drop and power figures rest on the
typical-only macro models and the specification's macro power, so they are
estimates.

``runs/008_routed_layout.png`` is the routed layout of this run at a width of 600 pixels.

``make signoff`` on commit e109197, which adds bench cases for the three
surviving mutants and changes no RTL or flow file, gave SIGNOFF PASS again in
17.9 minutes with the same layout figures, and the mutation check caught 30
of 30 and 20 of 20.
