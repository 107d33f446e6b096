The strict rate rule on releases 1.0 and 1.1
============================================

The release 2.0 testbench (commit 981ae76) judges every segment whose sink is
always ready by the strict rate rule of the interface specification (Packet
streams, Rate): a free slot that pays an owed extra beat is no credit,
whatever its kind. It also holds every frame of those segments to the
latency bound, measured from the input beat that completes the first output
beat where that beat comes after the first, and adds the cases of the
verification document (Runs of release 2.0) to the existing runs. It was run
by the sign-off bench check on two RTLs, with the twelve runs of
the list:

* the release 1.0 RTL, the files of ``rtl/`` at commit c8e3052 copied to
  ``build/rtl_1_0`` and named by a design description beside them, with a
  configuration ``build/tmp_rtl_1_0.toml`` that is ``signoff/mannar_hrw.toml``
  with that design description and the same included limits;
* the release 1.1 RTL of ``rtl/`` as it stands at commit 0702213.

::

  signoff run build/tmp_rtl_1_0.toml --only design,bench -j 4 --out build/signoff/strict_1_0
  FAIL  bench        11 of 16 items passed, 112 s
  signoff run signoff/mannar_hrw.toml --only design,bench -j 4 --out build/signoff/strict_1_1
  FAIL  bench        11 of 16 items passed, 109 s

The whole command took 114 s and 110 s of wall time, most of it the
testbench build. The twelve runs simulate in 5.8 s together. The runs that
pass on both RTLs are ``workload``, ``idle,backpressure``, ``table`` with
both seeds, ``registers``, ``reset`` and ``reset_min``. No frame of a
judged segment exceeds 14 cycles of latency on either RTL (66,972 frames in
the drops run, 3,322 in w4).

Results by run
--------------

=====================  ========  ==================  ==================  ====================
Run                    Segments  Misses, 1.0 RTL     Misses, 1.1 RTL     Misses, 1.1 RTL
                       judged    (strict rule)       (strict rule)       (earlier rule)
=====================  ========  ==================  ==================  ====================
``w4``                 128       28 in 26 segments   28 in 26 segments   14
``gaps,access``        32        94 in 21 segments   18 in 12 segments   4
``pairs,shrink``       103       45 in 27 segments   45 in 27 segments   14
``growth``             27        5 in 1 segment      5 in 1 segment      1
``drops``              178       15 in 11 segments   15 in 11 segments   0
``table`` (each seed)  33        0                   0                   0
``registers``          2         0                   0                   not judged
``workload``           1         0                   0                   0
=====================  ========  ==================  ==================  ====================

A miss is an idle output cycle while a frame waits, with no credit left from
the 14 cycles before it. The last column is the release 1.1 testbench on the
same RTL (``runs/014_input_hold_at_the_stall.rst``, before its change), with
the cases of release 1.1 alone.

By case group:

=====================================================  ==============  ==============
Cases                                                  1.0 RTL         1.1 RTL
=====================================================  ==============  ==============
W4 draws (56)                                          15              15
mixed draws (48, w4 run)                               13 in 11        13 in 11
source gaps (14, gaps run)                             49 in 9         8 in 5
long source gaps, sink always ready (3, gaps run)      32 in 3         0
table accesses (12, access run)                        13 in 9         10 in 7
table write among 64-byte swaps (3, access run)        0               0
push bursts (4, growth run)                            0               0
dropped frame ahead of a 12-beat shrinking frame (6)   0               0
MTU pair (registers run)                               0               0
drop sweeps and mixed sequences (drops run)            15 in 11        15 in 11
=====================================================  ==============  ==============

Cause
-----

Most of the new misses come from the rule alone. A source gap or a dropped
beat that pays an extra beat owed by a growing frame ahead is no longer a
credit, so the hold that the block makes for the same extra beat now shows at
the output. In the drops run every miss is in a case with two or three
dropped frames followed by four full frames, for example::

  error: drops segment 64 (DROP_TTL, 2 growing, 2 dropped and 4 full frames), frame 704: idle output cycle while the frame waited (first beat accepted 9 cycles before), no credit made in the 14 cycles before
  rate drops segment 64 (DROP_TTL, 2 growing, 2 dropped and 4 full frames): 2 idle cycles while frames waited, 1 missed, 0 credits (0 source gaps, 0 table holds, 0 dropped beats, 0 shrinking frames), 4 extra beats paid

The growing frames owe four extra beats, the two dropped beats pay two of
them, and the two holds that admission makes for the rest leave no credit.
Both RTLs count the dropped frames as debts until stage 3 and hold once more
than the owed beats need. The same form gives the shrink run 45 misses where
the earlier rule found 14, and the growth run 5 where it found 1.

The misses that differ between the RTLs are those of source gaps. The release
1.0 RTL holds the next beat for two cycles after every gap of two cycles or
more inside a frame, which release 1.1 removed. With gaps of 200 to 263
cycles inside frames and the sink always ready, the 1.0 RTL misses 2, 15 and
15 cycles in the three judged segments, and 1.1 none::

  rate gaps segment 18 (long source gaps 4): 2020 idle cycles while frames waited, 15 missed, 2002 credits (2001 source gaps, 0 table holds, 0 dropped beats, 1 shrinking frames), 3 extra beats paid

The mixed draws miss on both RTLs in 11 of 48 draws, by one cycle each but
two in draws 7 and 25, each with a frame that shrinks past a beat boundary
or a dropped frame right behind two or more growing frames.

The model judged the traces of eight runs on both RTLs by its own copy of the
rule and agreed with the testbench on every segment (``make
check-rate-trace``, here with ``--tests`` for all eight). It also replays the
earliest output schedule of the same inputs, which shows how much of a miss
is caused at the input. On the 1.1 RTL that schedule leaves 8 cycles of w4,
18 of pairs,shrink, 4 of growth and 11 of gaps,access without a credit,
where the output misses 28, 45, 5 and 18. These are holds inside a frame, such
as the three holds between the beats of a four-beat frame in w4 segment 28
(W4 draw 4), of which the third pays nothing. That segment has no miss at the
output, so the schedule can be stricter than the block, and its figures show
where the input adds misses rather than count them. In the drops run the earliest schedule has no miss, so those 15 are
made between the input and the output.

Not checked
-----------

The netlists, coverage and the mutant draw were not run, since the RTL runs
fail. Segments whose sink stalls, and the reset runs, are not judged by the
rule or the latency bound; their beats are compared as before. The
testbench does not judge where a hold falls, only its effect at the output.
