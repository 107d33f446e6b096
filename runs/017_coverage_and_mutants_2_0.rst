Coverage and mutants of release 2.0
===================================

The sign-off function checks had not been run on the release 2.0 RTL, which
changes the output stage into an eight-beat FIFO, makes the extra beat beside
the last beat in stage 6, lets shrinking frames wait there and counts
admission from the FIFO towards the input. They were run as continuous
integration runs them, with four cores::

  signoff run signoff/mannar_hrw.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function

First run
---------

On commit 504e066 every check passed in 6 min 40 s of wall time, most of it
the mutation check (398 s, with the bench and coverage checks beside it)::

  PASS  bench        16 of 16 items passed, 208 s
  PASS  coverage     3 of 3 items passed, 209 s
  PASS  mutants      2 of 2 items passed, 398 s
        note: survivor 35 (all): rtl/hrw_axil.sv:114: u_axil.request_q stuck at 0 in '~request_q', in the logic of u_axil.channel_free

Coverage was 100% of lines (823 of 823) and 99.4% of branches (323 of 325),
as in release 1.0, with the same two ``else`` arms of ``rtl/hrw_regs.sv``
left. The whole draw caught 29 of 30 mutants, with seven proved equivalent
and two set aside by rule, and the control draw 20 of 20. Every drawn mutant
of the changed modules that alters an output was caught, most of them by the
workload and growth runs. The survivor sits in the register port and is
equivalent under the clocking of the interface specification, for the reason
that the verification document gives (Coverage and mutants of release 2.0).

Review draw
-----------

Because one draw reaches few points of the changed logic, a second draw was
run with ``--seed 2`` (``--only mutants``, 3 min 31 s). It caught 47, proved
three equivalent and left three survivors, none in the changed logic::

  note: survivor 101 (control): rtl/hrw_axil.sv:97: u_axil.read_accept stuck at 1 as the condition of 'read_address_q <= s_axil_araddr[11:2];'
  note: survivor 104 (control): rtl/hrw_regs.sv:299: u_builder.reset stuck at 0 in 'reset | clear', in the logic of u_regs.g_count[8].u_gate.enable
  note: survivor 106 (control): rtl/hrw_regs.sv:261: u_axil.write_strobe_q[1] stuck at 1 as the condition of 'data_hi_q[8*b +: 8] <= reg_wdata[8*b +: 8];'

The testbench held the address and data on the register port after each
handshake, never wrote ``TABLE_DATA_HI`` with partial strobes, and sent no
frame dropped for its payload in the registers run, so ``DROP_PAYLOAD`` was
0 when the run reset the core. The fix: the master now changes the address,
data and strobes right after each handshake, the registers run writes
``TABLE_DATA_HI`` byte by byte, and it ends with one frame of each drop cause
and fails when any counter is at 0 before a reset after traffic.

Second run
----------

The tests went in as commit aaa1202 (the master, the ``TABLE_DATA_HI``
strobes and the drop frames) and commit e918022 (a ``TABLE_INDEX`` write with
byte 0 alone, which reaches the last branch left). The function checks on
aaa1202 passed in 6 min 31 s with 324 of 325 branches, and on e918022 in
6 min 28 s with every line and branch reached and the same mutant verdicts
as before::

  PASS  bench        16 of 16 items passed, 188 s
  PASS  coverage     3 of 3 items passed, 278 s
  PASS  mutants      2 of 2 items passed, 387 s
        note: survivor 35 (all): rtl/hrw_axil.sv:114: u_axil.request_q stuck at 0 in '~request_q', in the logic of u_axil.channel_free

The review draw on e918022 catches all 50, the three former survivors in the
registers run. The twelve runs simulate in 4.9 s together.

=========================  ==================  ==================
Figure                     Commit 504e066      Commit e918022
=========================  ==================  ==================
lines                      823 of 823          823 of 823
branches                   323 of 325          325 of 325
whole draw                 29 of 30            29 of 30
control draw               20 of 20            20 of 20
review draw (seed 2)       47 of 50            50 of 50
wall time, -j 4            6 min 40 s          6 min 28 s
=========================  ==================  ==================

Not run: gate-level simulation, which the function checks of continuous
integration leave out.
