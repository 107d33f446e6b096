The exact rate rule on the release 1.0 RTL
==========================================

The release 1.1 testbench (``eco/1_tests.patch``, commit e674c29) judges every
segment whose sink is always ready by the exact rate rule of the interface
specification (Packet streams, Rate) and adds three runs: ``w4``, ``gaps``
and ``access``. It was run by the sign-off bench check (Verilator) on
``build/eco/src`` with only that patch applied, which is the release 1.0 RTL::

  signoff run build/tmp_eco1.toml --only design,bench -j 4 --out build/signoff/tb_check_e674c29
  FAIL  bench        11 of 16 items passed, 91 s

The twelve runs took 3.6 s of simulation together (2.7 s of it the drops
run), against the 40 s allowed. The runs that pass are ``workload``,
``idle,backpressure``, ``table`` with both seeds, ``registers``, ``reset`` and
``reset_min``.

Results by run
--------------

=====================  ========  ==============  ==================  =======  ======
Run                    Segments  Segments with   Idle cycles while   Credits  Misses
                       judged    a miss          frames waited
=====================  ========  ==============  ==================  =======  ======
``w4``                 80        15              20                  8        15
``gaps,access``        26        18              474                 692      60
``pairs,shrink``       97        27              111                 2        45
``drops``              178       15              82                  458,979  15
``growth``             23        1               17                  42       5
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
source gaps 0                                              4            12       1
source gaps 1                                              4            7        1
source gaps 2                                              24           29       3
source gaps 3                                              47           59       8
source gaps 4                                              212          247      20
source gaps 5                                              8            14       4
source gaps 6                                              32           49       4
source gaps 7                                              84           124      7
source gaps 12                                             4            10       1
table accesses 0                                           6            8        1
table accesses 1                                           4            6        2
table accesses 2                                           1            0        1
table accesses 3                                           11           39       1
table accesses 5                                           2            1        1
table accesses 8                                           1            0        1
table accesses 9                                           4            11       2
table accesses 10                                          6            10       1
table accesses 11                                          1            8        1
=========================================================  ===========  =======  ======

The credits of a case are those made while its frames were sent.

Release 1.0 runs
----------------

======================================================  ================  ===========  =======  ======
Case                                                    Segments          Idle cycles  Credits  Misses
======================================================  ================  ===========  =======  ======
shrink, bursts that fill the admission count, a         27 of 39 to 92    1 or 2 each  0 each   45
dropped frame and a shrinking frame
growth, every shift with drops inside bursts            0                 17           40       5
drops, ``DROP_TTL`` sweep, 2 to 6 growing, 2 drops      64, 73, 82, 91,   1 or 2 each  0 each   1 each
                                                        100
drops, ``DROP_TTL`` sweep, 2 growing, 3 drops           67                2            1        1
drops, ``DROP_L2_INVALID`` sweep, 2 to 6 growing, 2     118, 127, 136     1 or 2 each  0 each   1 each
drops
drops, ``DROP_L2_INVALID`` sweep, 2 growing, 3 drops    121               2            1        1
drops, ``DROP_UNDERFLOW`` sweep (pop), 2 to 6 growing,  154, 163, 172     1 each       0 each   1 each
2 drops
drops, ``DROP_UNDERFLOW`` sweep (pop), 2 growing, 3     157               2            1        1
drops
drops, mixed sequence 1                                 176               4            1        1
======================================================  ================  ===========  =======  ======

None of these failed under the rate groups of release 1.0, which let the
output idle for every dropped beat and started a new group at each frame that
shrinks past a beat boundary.

Cause
-----

Most misses have one form. A free slot (a dropped beat, the first beat of a
shrinking frame, a cycle of a table access or a gap) pays an extra beat that
a growing frame ahead owes, so the extra beat costs no hold, but admission
still counts it. The input then holds once more than the owed beats need, and
that hold reaches the output. In the shrink run the hold falls inside a
12-beat frame that shrinks within its beat count, which then starts late by
two cycles (latency 14). Design review item W4 is the case of two shrinking
frames. The drops cases are the same with dropped beats, which the rule lets
pay an owed beat just as a shrinking frame does.

In the gaps run, 41 of the 49 misses have, within the 14 cycles before them, a
hold in the middle of a frame right after a gap in the source. After every
gap of two cycles or more inside a frame the input held the next beat for two
cycles (68 of 68 such gaps), and after every gap of one cycle for none (94 of
94). The rule makes such a hold a credit only during a table access, so the
frame's idle output cycles exceed its gap cycles.

With the alternative reading that a dropped beat is always a credit, the drops
run passes, the growth run misses 1 cycle and the shrink run 14, while the
w4, gaps and access runs keep 15, 47 and 15 misses. That reading was not
adopted (see the open questions in the verification document).

Not checked
-----------

Segments whose sink stalls, and the reset and register runs outside their
segments, are not judged by the rule. The RTL fix was not run.
