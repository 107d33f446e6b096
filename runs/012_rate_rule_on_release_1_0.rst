The exact rate rule on the release 1.0 RTL
==========================================

The release 1.1 testbench (``eco/1_tests.patch`` as committed with this record) judges every
segment whose sink is always ready by the exact rate rule of the interface
specification (Packet streams, Rate) and adds three runs: ``w4``, ``gaps``
and ``access``. It was run by the sign-off bench check (Verilator) on
``build/eco/src`` with only that patch applied, which is the release 1.0 RTL::

  signoff run build/tmp_eco1.toml --only design,bench -j 4 --out build/signoff/rule_loose
  FAIL  bench        12 of 16 items passed, 94 s

``build/tmp_eco1.toml`` was a configuration kept in the build folder with the
release 1.1 design description and the macros of the sign-off configuration,
before ``signoff/mannar_hrw_eco1.toml`` existed. With only the testbench patch
applied, ``signoff run signoff/mannar_hrw_eco1.toml --only design,bench`` runs
the same bench.

The twelve runs took 3.6 s of simulation together (2.7 s of it the drops
run), against the 40 s allowed. The runs that pass are ``workload``,
``idle,backpressure``, ``table`` with both seeds, ``drops``, ``registers``,
``reset`` and ``reset_min``.

Results by run
--------------

=====================  ========  ==============  ==================  =======  ======
Run                    Segments  Segments with   Idle cycles while   Credits  Misses
                       judged    a miss          frames waited
=====================  ========  ==============  ==================  =======  ======
``w4``                 80        15              20                  8        15
``gaps,access``        26        8               474                 878      30
``pairs,shrink``       97        14              111                 68       14
``growth``             23        1               17                  65       1
``drops``              178       0               82                  459,200  0
``table`` (each seed)  33        0               17                  126      0
``workload``           1         0               0                   0        0
=====================  ========  ==============  ==================  =======  ======

A miss is an idle output cycle while a frame waits, with no credit left from
the 14 cycles before it. The credits of the drops run include the dropped
beats of its 65,537 passes.

New runs
--------

The 24 cases of the W4 sequence as the design review gives it (a growing
one-beat frame, a two-beat frame that shrinks past a beat boundary, a growing
frame, five full frames and a 40-byte frame, for each shrink of 4, 8 and 12
bytes, four walk patterns, from idle and behind a lead-in) all pass on this
RTL: the input waits before the last frame, and that hold pays the second
frame's extra beat. The idle cycle appears in the draws around it, in 15 of
56, every one with two shrinking frames behind growing frames. Each missed by
one cycle::

  error: w4 segment 25 (W4 draw 1), frame 457: idle output cycle while the frame waited (first beat accepted 9 cycles before), no credit made in the 14 cycles before
  rate w4 segment 25 (W4 draw 1): 1 idle cycles while frames waited, 1 missed, 0 credits (0 source gaps, 0 table holds, 0 dropped beats, 0 shrinking frames), 6 extra beats paid

=========================================================  ===========  =======  ======
Case                                                       Idle cycles  Credits  Misses
=========================================================  ===========  =======  ======
W4 draws 1, 5, 14, 19, 23, 25, 26, 28, 29, 32, 34, 41,     1 each       0 each   1 each
44, 49 and 52
source gaps 3                                              47           80       3
source gaps 4                                              212          267      15
source gaps 7                                              84           147      6
table accesses 1                                           4            9        1
table accesses 2                                           1            0        1
table accesses 5                                           2            1        1
table accesses 8                                           1            0        1
table accesses 9                                           4            15       2
=========================================================  ===========  =======  ======

The credits of a case are those made while its frames were sent.

Release 1.0 runs
----------------

======================================================  ================  ===========  =======  ======
Case                                                    Segments          Idle cycles  Credits  Misses
======================================================  ================  ===========  =======  ======
shrink, bursts that fill the admission count, a         39 to 41, 51 to   2 each       1 each   1 each
dropped frame and a shrinking frame                     53, 57 to 59, 63
                                                        to 66, 68
growth, every shift with drops inside bursts            0                 17           56       1
======================================================  ================  ===========  =======  ======

None of these failed under the rate groups of release 1.0, which started a
new group at each frame that shrinks past a beat boundary.

Cause
-----

The misses have one form. A free slot (the first beat of a shrinking frame, a
cycle of a table access, a gap or a dropped beat) pays an extra beat that a
growing frame ahead owes, so the extra beat costs no hold, but admission
still counts it. The input then holds once more than the owed beats need, and
that hold reaches the output. In the shrink run the hold falls inside a
12-beat frame that shrinks within its beat count, which then starts late by
two cycles (latency 14). Design review item W4 is the case of two shrinking
frames.

In the gaps run the input also holds the next beat for two cycles after
every gap of two cycles or more inside a frame (68 of 68 such gaps), and
after a gap of one cycle for none (94 of 94). The rule makes such a hold a
credit only during a table access.

A stricter reading of the rule, in which a dropped beat or a source gap that
pays an owed extra beat is no credit, was also run on this RTL. It gave 15
misses in the drops run, 5 in growth, 45 in shrink and 60 in gaps and access,
and was not adopted, because the interface specification counts every
dropped beat and every cycle without a beat from the source (Packet streams,
Rate).

Not checked
-----------

Segments whose sink stalls, and the reset and register runs outside their
segments, are not judged by the rule.
