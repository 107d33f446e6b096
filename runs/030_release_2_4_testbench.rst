Release 2.4 testbench
=====================

The release 2.4 testbench (``eco/1_tests.patch`` and ``eco/0_model.patch`` of
commit 3f51426) was run by the sign-off bench check on two RTLs, after
``make eco-sources`` had built ``build/eco2/src`` with the three patches:

* the patched RTL, with a scratch configuration ``/tmp/eco2t/eco2_patched.toml``
  that includes ``signoff/mannar_hrw_eco2.limits.toml``, takes
  ``design = "eco/design.json"`` and lists the three macros as
  ``signoff/mannar_hrw.toml`` does;
* the release 2.3 RTL of ``rtl/`` with the same patched testbench and cases,
  through a copy of ``eco/design.json`` whose RTL files are those of ``rtl/``.

::

  signoff run /tmp/eco2t/eco2_patched.toml --only design,bench -j 4 --out /tmp/eco2t/out_patched
  PASS  design       14 of 14 items passed, 6 s
  PASS  bench        16 of 16 items passed, 151 s
  figures: bench_throughput_pct=100 bench_latency_cycles=14 ... bench_cycles=5919

  signoff run /tmp/eco2t/eco2_on_23.toml --only design,bench -j 4 --out /tmp/eco2t/out_on_23
  FAIL  bench        14 of 16 items passed, 158 s
          fail run/test=registers,control: BENCH FAIL: run registers,control, 302 errors, first: read of 008: response 11, expected 00
          fail run/test=reset_min: BENCH FAIL: run reset_min, 334 errors, first: write of 00000000 to 008: response 11, expected 00

The twelve runs simulate in about 4.5 s together, 3.5 s of it the drops run.
Most of the 151 s is the testbench build. The patched model's self-test
passes (``python3 build/eco2/src/model/hrw_model.py --self-test``).

Results
-------

===========================  ============  =================  ===========================================
Run                          Patched RTL   Release 2.3 RTL    Figures on the patched RTL
===========================  ============  =================  ===========================================
the other ten runs           pass          pass               workload at 100% of full rate, latency 14
                                                              cycles, as on release 2.3
``test=registers,control``   pass          fail, 302 errors   506 frames bound to one value of the bit,
                                                              187 free between a write and its
                                                              response; 12 segments judged by the rate
                                                              rule with no miss; 440 frames judged by
                                                              the latency bound, largest 12 cycles
``test=reset_min``           pass          fail, 334 errors   90 ``CONTROL`` writes met by a reset: 50
                                                              answered before it, 12 answered SLVERR,
                                                              2 accepted after it, 26 dropped by the
                                                              port reset
===========================  ============  =================  ===========================================

On the release 2.3 RTL every access at 0x008 is answered DECERR. The control
set alone there gives 262 errors. After its first ``CONTROL`` write, every
frame that pops its last label in uniform mode leaves with its TTL and
checksum (output bytes 22, 24 and 25) or its hop limit (byte 21) rewritten
where the bit at 1 keeps them::

  error: frame 68 (input tuser ab9d376d, 61 bytes), output beat 0: variant 1: byte 21 of the frame is 77, expected f9

Faulty copies
-------------

A missing register fails every new case at once, so each case was also run
on faulty copies of a change of the project's own, written from the
specification on a scratch copy of the release 2.3 RTL and not committed: a
``CONTROL`` flop in ``hrw_regs`` and its bit gating the IPv4 and IPv6 header
patch of ``hrw_label_builder``. The change itself passes all twelve runs.

=================================================  ==============================================
Fault                                              Result
=================================================  ==============================================
the bit reaches the label builder 32 cycles late   ``registers,control`` fails, 162 errors: the
                                                   first frames after a write response in the
                                                   static segments, and frames accepted after
                                                   the writes during traffic (frame 302, ten
                                                   frames behind the write's trigger)
``CONTROL`` not cleared by the core reset          ``registers,control`` fails (23 errors) at the
                                                   read in the first cycle after each core reset,
                                                   in the registers run and the control set;
                                                   ``reset_min`` fails (48 errors) where a write
                                                   answered SLVERR leaves the bit at 1
``CONTROL`` written without ``s_axil_wstrb[0]``    ``registers,control`` fails (42 errors) at the
                                                   strobe reads and at seven frames
IPv6 hop limit not gated by the bit                ``registers,control`` fails (100 errors) at
                                                   every IPv6 frame that pops its last label in
                                                   uniform mode with the bit at 1
the bit also lifts the truncation drop after the   ``registers,control`` fails (186 errors): the
last pop in uniform mode (design review R64)       first frame cut inside its header with the bit
                                                   at 1 is sent, and the frames behind it no
                                                   longer line up with their expectations
=================================================  ==============================================

Every other run passes on each faulty copy.

Not checked
-----------

The testbench was not run on the ECO netlist, nor were coverage and mutants
run on the patched copy: both belong to the sign-off configurations of release
2.4. The ordering rule is judged at the granularity of the epochs that
``CONTROL`` writes and resets start. A frame between a write's acceptance and
its response may take either value, and 187 frames of the control set fall
there.
