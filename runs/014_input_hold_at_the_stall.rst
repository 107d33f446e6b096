The input hold moved to the stall of an extra beat
==================================================

This fourth change of the release 1.1 RTL was tried after the three of
``eco/2_rtl.patch`` and was not taken into release 1.1. It removes 9 of the
33 rate misses but adds 3 in the access run, it was not read by a reviewer,
and its new paths cross the die from the shift network to the input stage,
which a hand-placed ECO would have had to close. The patch as tried, against
the release 1.0 RTL and including the three earlier changes, is
``014_input_hold_at_the_stall.patch`` beside this record.

The release 1.1 RTL patch was run by the sign-off bench check on
``build/eco/src``, before and after the change below::

  signoff run build/tmp_eco1.toml --only design,bench -j 3 --out build/signoff/rtl_h4_final
  FAIL  bench        12 of 16 items passed, 102 s

The runs that pass are the same before and after: ``workload`` (throughput
100, latency 14 cycles), ``idle,backpressure``, ``table`` with both seeds,
``drops``, ``registers``, ``reset`` and ``reset_min``. The mixed run
(``+test=mix``) gives 100% with latency 14 on both.

Cause
-----

A growing frame's extra beat stalls stages 1 to 7 for one cycle unless the
first beat right behind it shrinks and takes the extra beat in its own free
cycle. The skid buffer takes the beat offered at the stall, and the input
holds one cycle later. That beat, and a beat taken in the cycle before the
stall that then waits in the head register, are delayed by the stall, while
the rate rule counts the hold ahead of them. A frame that loses a beat
further on cannot take the cycle back, because stages 1 to 7 only advance
together, so its lost beat reaches the output as an idle cycle while a frame
already waits.

W4 draw 1 (segment 25) on the patch before the change, by core edge. Frames
452, 453 and 454 grow, 455 (two beats) and 456 (three beats) lose a beat, 457
grows:

=====  ==============================================================  ==================
Edge   Shift network                                                   Input
=====  ==============================================================  ==================
5527   extra beat of 452 with 453 behind it, stall                     takes a beat of 456
5528                                                                   hold
5530   extra beat of 453 with 454 behind it, stall                     takes 457 into the skid buffer
5531                                                                   hold
5533   extra beat of 454 taken by the first beat of 455, no stall
5537   456 loses a beat, nothing emitted
5539   output idle, 457 accepted 9 cycles before                       miss
=====  ==============================================================  ==================

Frame 457 leaves at edge 5540 with 10 cycles of latency, where the rate rule
expects it at 5539. Every hold pays an owed extra beat (455 and 456 pay 452
and 453, the holds at 5528 and 5531 pay 454 and 457), so no credit is left.

Fix
---

The input now holds in the cycle before a stall, predicted from a last beat
with a debt in stage 5 and a following first beat in stage 4 that is neither
dropped nor a shrinking beat that takes the extra beat, or else in the cycle
of the stall, from the shift network's next hold flag. It holds only when
stages 1 to 4 hold no empty slot, since the stall otherwise closes that slot.
No register is added. ``s_axis_tready``'s register gets two more terms, and
the label builder gives one more output from its stage 4 registers. In draw 1
the beat of 457 is now taken one cycle later and leaves 9 cycles after it.

Results
-------

=====================  ==========================  ==========================
Run                    Misses before               Misses after
=====================  ==========================  ==========================
``w4``                 14 (19 idle, 8 credits)     5 (6 idle, 9 credits)
``pairs,shrink``       14                          14
``growth``             1 (17 idle)                 1 (13 idle)
``gaps,access``        4 (334 idle, 881 credits)   7 (333 idle, 882 credits)
=====================  ==========================  ==========================

The five W4 draws that still miss have two stalls in a row. The second stall
is not predicted (the pipeline stood still in the cycle before), and a frame
already in stage 1 waits through it. Only a shift network that sends the next
frame's first beat in the cycle of a lost beat, or that carries more than one
beat of lag, would take such a cycle back.

The access run gained misses in segments 5 and 8 and one in segment 1. In
the two traced (5 and 8) a table slot reaches the output with no stall behind
it to close it, and the hold of the access pays an owed extra beat, so it is
no credit. Segments 2 and 9 miss as before.

The shrink run's 14 misses are unchanged and have one form: 2 idle cycles
against 1 dropped beat. In segment 39, the one traced, a frame of twelve beats
starts late behind the dropped frame because its last beat has not arrived,
and it does not lose a beat.

Timing
------

Synthesis (the flow's script, no wires) puts the new paths into
``u_input/tready_q`` at 349 ps of slack from ``u_shift`` and 374 ps from
``u_builder/drop_4``, against 210 ps for the register's worst path (from
``u_walker/l1_op_3``), which had 49 ps on the layout. These paths cross from
the shift network at the east end to the input stage at the west end, so
their wire delay is not known before the ECO is placed.

Not checked
-----------

The change was not placed or timed on the layout, and equivalence was not
run. The one miss of the growth run (segment 0, frame 106) is the same before
and after and was not traced.
