Dropped frames that no longer hold up the input
===============================================

The interface specification lets the output idle, while frames are waiting,
only for the cycles of the beats that were dropped. The drops run judges that
rule over each group of frames and holds the probe of design review item W3
for every drop cause: growing frames, one, two or four growing frames that are
dropped, full 64-byte frames that do not grow, then growing, full and growing
frames, with variants where the dropped frames stand apart or are two beats
long, sweeps over 0 to 6 growing frames ahead of 1 to 3 dropped frames, and
two mixed sequences that a review of the first change found. On the RTL of
commit 1ea256c, before any change, the run failed on 5 of its first 39 cases::

  error: rate case DROP_L2_INVALID, 2 dropped frames of 1 beat, frame 184, output beat 0: 3 idle cycles on the output while frames were waiting, 2 dropped beats allowed
  error: rate case DROP_L2_INVALID, 4 dropped frames of 1 beat, frame 194, output beat 0: 5 idle cycles on the output while frames were waiting, 4 dropped beats allowed
  error: rate case DROP_UNDERFLOW (pop past the stack), 2 dropped frames of 1 beat, frame 327, output beat 0: 3 idle cycles on the output while frames were waiting, 2 dropped beats allowed
  error: rate case DROP_TTL, 2 dropped frames of 1 beat, frame 429, output beat 0: 3 idle cycles on the output while frames were waiting, 2 dropped beats allowed
  error: rate case DROP_TTL, 4 dropped frames of 1 beat, frame 439, output beat 0: 5 idle cycles on the output while frames were waiting, 4 dropped beats allowed

and the later sweeps failed 17 more of theirs (9 TTL, 6 level-2 invalid, 2
pop past the stack).

Cause
-----

A frame whose entries say it grows past a beat boundary is a debt from stage
2 on. Its drop is decided from the stage 3 contents and registered into stage
4, but the debt was cleared only in stage 5. Admission counted the dropped
frame as a hold still to come, so the input waited, and no hold came to close
the empty slot that the wait left. The stage loads also kept the empty slot
right behind the dropped beat, as they do behind a beat that owes an extra
beat. Causes that need the level-2 entry (an invalid entry, TTL, a pop past
the stack) failed. Frames dropped on the level-1 entry alone are never
reckoned to grow.

Three changes
-------------

The first change (commit df6321f) cleared the debt in stage 4, where the drop
is in registers, in the admission count and in the stage loads. The 39 cases
and the sweeps passed, but a review of the change found a sequence that it
broke (mixed sequence 1: 5 idle cycles for 4 dropped beats, which had passed
before) and one that failed before and after (mixed sequence 2: 3 for 2). In
both, the only hold fell while the dropped frame stood in stage 3 with its
debt, so the empty slot behind it was kept and reached the output.

The second change also cleared the stage-3 debt with the drop decided
combinationally from the stage-3 contents, in the admission count and in the
stage loads. Every case and the review's random probes passed, but the drop
logic then reached the load enables and, through them, the enable of the
next-hop macros. The flow's estimate after the hold repair missed setup::

  Startpoint: u_walker/l2_pop_3[1]$_DFF_P_
  Endpoint: u_mem_nh/u_macro_0
                                -16.96   slack (VIOLATED)

It was not kept. The third change (commit b36ac69) uses the stage-3 clear in
the admission count only, where it ends at the ``s_axis_tready`` register. The
stage loads no longer keep the empty slot behind a stage-3 debt, so a hold can
close it whether the frame is dropped or not, and admission counts every
stage-3 debt, followed or not, to stay an upper bound. Slots behind stage-2,
stage-4 and stage-5 debts are kept as before, and the stage-4 clear of the
first change stays.

=========================================  ============  ============  ============  ============
Drops run and flow                         1ea256c       df6321f       second        b36ac69
=========================================  ============  ============  ============  ============
rate cases over their dropped beats        23 of 176     2 of 176      0 of 176      0 of 176
mixed sequence 1, idle for dropped beats   4 for 4       5 for 4       4 for 4       4 for 4
mixed sequence 2                           3 for 2       3 for 2       2 for 2       2 for 2
workload, ``test=mix``                     100%, 100%    100%, 100%    100%, 100%    100%, 100%
largest latency, workload                  14            14            14            14
flow setup after hold repair, ps           +29.6         +19.5         -17.0         +19.7
=========================================  ============  ============  ============  ============

The figures of 1ea256c and df6321f for the sweeps and mixed sequences were
taken on those RTLs with the later drops run. The flow figures are the flow's
own estimate at the slow corner after the hold repair, each with the scan
stitch of run 009 (1ea256c from the build of run 009, whose RTL is the same).
The sign-off of the layout of df6321f gave +28.2 ps of setup slack, against
+39.4 ps for the layout of run 009.

The same drops run carries each of the seven drop counters past 65,535 and
checks the value read (bit 16 set, the count exact), so the counters' upper
bits are now reached by a run.

Sign-off
--------

``make signoff`` with ``--record`` on commit e026a13, which holds the third
change, rebuilt the layout from an empty build folder and gave SIGNOFF PASS
(28 checks, 18.3 minutes on 8 threads), with the figures now in
``runs/signoff.csv``.

==========================================  ======================  ======================
Figure (sign-off)                           df6321f                 e026a13
==========================================  ======================  ======================
synthesized cells                           29,598                  29,628
setup worst slack, ``func``, SS             +28.2 ps                +31.5 ps
hold worst slack, FF                        +7.15 ps                +6.99 ps
cell area, routed utilization               6,165 um2, 53.8%        6,274 um2, 54.4%
power, workload run                         26.7 mW                 26.9 mW
mutants caught, all and control             29 of 30, 20 of 20      30 of 30, 19 of 20
==========================================  ======================  ======================

On df6321f the drawn mutant ``stage6_debt`` stuck at 1 survived, because the
dropped frame of the growth run's segment for it no longer made the input
wait. Three new growth segments keep an empty slot until stage 5 and catch it.
On e026a13 the control mutant that holds the 12-byte match of the stage-3
extra-beat decode survived, because the stage-3 debt now reaches only the
admission count.
