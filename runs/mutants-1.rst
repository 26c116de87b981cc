Mutant survivors and testbench weaknesses
=========================================

``signoff run signoff/src_translator.toml --only mutants -j 4`` on commit bb9e177 took 666 s. It
caught 27 of 30 mutants over all modules (4 others proved equivalent) and 17 of 20 in control logic
(1 set aside). The survivor numbers below are those of that run, and the same draw gave the same
numbers on 17dc6cb::

   survivor 1 (all): rtl/src_up_mixer.sv:194: bit 1 of the value after 'end else if (host_delay == 2'd2) begin' inverted
   survivor 3 (all): rtl/src_interpolator.sv:175: u_interpolator.room is never reset
   survivor 11 (all): rtl/src_sync.sv:12: u_input_fifo.u_core_reset_sync.q is never reset
   survivor 96 (control): rtl/src_resampler.sv:340: u_resampler.work_valid is never reset
   survivor 102 (control): rtl/src_resampler.sv:161: 'channel_state[dec_channel] != STATE_OFF' stuck at 1
   survivor 103 (control): rtl/src_control.sv:510: u_control.write_sticky inverted as the condition of ... ticks_start

No survivor was answered by a change to the design.

Survivors
---------

103 is caught now. With the mutant, ``ticks_start`` is loaded by register writes instead of
``STICKY`` writes, so a ``STICKY`` write compares the gated edge count with a stale start. With the
core clock stopped the write then ends with OKAY at once, although no edge has applied the clear.
The axi run now stops the core clock 0 to 3 cycles after a register write and writes ``STICKY``
each time. It expects SLVERR after 500 to 600 ``axi_clk`` cycles and the bits unchanged, then OKAY
with the clock running and with the root gate closed, and OKAY while the core is in reset. The
interface document gives these outcomes (section Requests that meet), and no longer says that
every register access answers without the core.

1 changes no output. In ``HOST_READ`` the mutant counts 0, 3, 2 instead of 0, 1, 2, and
``host_delay`` is 0 whenever the state is entered, so the count reaches 2 and the read data is
taken on the same edge. The counter is not dead code: it holds the capture of ``table_data`` until
the edge after the macro's output register has taken the host word, and ending the wait one cycle
earlier returns the previous word. The axi run compares every table word that it reads, so that
case is caught.

3 changes no output. Without its reset, ``room`` keeps loading at every gated edge of a core
reset, while the gate is held open. The core's view of tx (``tx_running_core``) is reset to tx in
reset, so the output FIFO shows full and ``room`` loads 0. A core reset lasts at least 33 core
cycles and its release passes the reset synchronizer, so ``room`` is 0 at the release, as with its
reset. Only a reset released with no core edge in it, which the synchronizer rules out outside
``test_mode``, could leave it stale.

11 changes no output in the functional mode. ``q`` loads ``meta`` at every ``rx_clk`` edge, and
``meta`` is 0 while rx is in reset. The rx side leaves reset only through its reset synchronizer,
after at least two ``rx_clk`` edges, so ``q`` is 0 at the release with or without its reset. Only
``test_mode``, in which the port reset bypasses the synchronizer, could release rx with a stale
``q``.

96 changes no output. A stale ``work_valid`` reaches ``result_valid`` 6 cycles after the core
leaves reset, and it is rewritten at the first update phase, 2 cycles after the release. A result
is used only by a channel in RUN, and after a core reset every channel is OFF, with ``CTRL.enable``
held at 0 until the AXI domain sees the release.

102 changes no output. ``dec_valid`` for a channel is set only if its enable was 1 in the cycle
before, and a channel is OFF with its enable at 1 only in the first cycle after the enable rose or
after a core reset, in which ``dec_valid`` is 0. The term is redundant in ``write_enable``.

Other changes to the testbench
------------------------------

The reference model keeps a loaded mask for each coefficient bank and table, cleared where the
bench moves the model past a core reset, and fails the run when it reads a word that software has not written since then (a
coefficient set at enable or swap, or a table word in a mixer). ``make -f mk/verify.mk
model-unloaded-bad`` runs the workload in Icarus with bank B of channel 7's decimator left
unloaded before the bring-up swap, and the run fails as it should::

   BENCH FAIL: a coefficient set reads word 224 of region 1, never written since the core reset at 94539.2 ns

The AXI protocol checks wait until ``axi_rst_n`` has been seen low, so that a random start is not
judged before the slave's reset has acted. No other reset clears the slave's handshake.

The rates run now ends with every channel at U = 32 and its branch 0 in one output slot, the
failing case of review R1. The workload never reaches it, because its channels start their
segments in eight different slots (0, 5, 8, 12, 16, 20, 24 and 28 modulo 32). With tx at 32/33 of
the rx period each channel is enabled at a chosen input slot, and one that misses by k slots is
enabled again k job periods later. Seed 7 needs three correction rounds, after which 30 us of
outputs are compared with the model, with no resynchronization and no ``STICKY`` bit. In
``make -f mk/verify.mk branch-alignment-bad`` the next sample is requested 6 slots ahead instead of
10, and in Icarus the workload passes while the rates run fails (4 min 18 s for both), with no
assertion firing first::

   BENCH FAIL: output slot 4603 differs from the reference model at 281961.9 ns

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - bb9e177
     - 17dc6cb
   * - bench, all nine runs
     - pass, 29.1 s
     - pass, 33.6 s
   * - rates
     - 1.5 s
     - 3.9 s
   * - axi
     - 3.1 s
     - 5.0 s
   * - mutants, all modules
     - 27 of 30 (90%)
     - 27 of 30 (90%)
   * - mutants, control logic
     - 17 of 20 (85%)
     - 18 of 20 (90%)
   * - mutants check
     - 666 s
     - 714 s

Bench times are the sums of the runs' own wall times in ``signoff run ... --only design,bench -j 4``
on a machine shared with other runs, so they vary by a few seconds between runs. Mutant 31 hung in
the first run and was caught by a failing run in the second. ``signoff run ... --only coverage``
on 64e0e15, whose testbench and RTL are those of 17dc6cb, passes with 100% of lines and branches.
The Icarus restart run (``make -f mk/verify.mk icarus-restart``) passes on the RTL of 64e0e15 in 32 s.
Gate-level simulation was not run.

Assertions
----------

The RTL assertions run in the sign-off testbench. Verilator 5.046 compiles immediate assertions unless
``--no-assert`` is given, and the bench's build command has neither that nor ``--assert``. The
generated model of 17dc6cb holds the checks of rtl/src_resampler.sv lines 533, 536 and 539, and a
copy of the RTL with the next sample requested 3 slots ahead stops in the rates run with::

   %Error: src_resampler.sv:536: Assertion failed in src_translator_tb.dut.u_resampler: 'assert' failed.

The mutant runs read the RTL without its assertions, and gatesim runs netlists, so there only the
ports count.

Open
----

At the ports alone two review cases are checked in part. ``SWAP_c`` j_first is bounded only to the
jobs around a strobe, so the 5-cycle strobe latency of R3 rests on the RTL assertion on the pointer
edge. A collision of the delay line's two ports (R2) returns the old word in the macro model and
shows at the ports only where the job wanted the new word.

With the rate-tracking trim
---------------------------

``signoff run signoff/src_translator.toml --only design,bench,coverage,mutants -j 4`` on commit
7361958 (the trim's RTL, the drift run and the changes above) passes: the ten bench runs, lines
99.44% (1,608 of 1,617) and branches 99.17% (595 of 600), mutants 26 of 30 over all modules
(86.7%, at least 85) and 18 of 20 in control logic (90%). The new draw keeps survivors 1, 3, 11,
96 and 102 with the reasons above, and adds one::

   survivor 27 (all): rtl/src_resampler.sv:224: u_resampler.newest_trigger[30] stuck at 1

27 is a miss of the testbench. Bit 6 of channel 2's trigger sample held at 1 adds 64 input samples to
dn, so phi stays at 63 and the lag reads up to one sample high. The loop then holds the buffer
lower, and the trims it sets differ, but the bench reads those trims back and the model follows
them, so every output sample still matches. The drift run checks that no window is missed and that
nothing re-aligns, not where the lag settles. A better test would hold the mean of ``STATUS_c.fill``
over the polls of a settled channel to the value that the target implies, with a tolerance derived
from the lag's resolution, which needs a longer drift run than the testbench's time budget leaves.
On 7361958 coverage did not reach lines 669 to 672 of rtl/src_resampler.sv, the clamp of the trim
at its bound, nor the arms at lines 703 and 709 of the STEP-write and frozen-integral logic. The
drift run now holds channel 0 at the lower bound and channel 1 at the upper one, and writes
``STEP_1`` while it tracks (run record Rate-tracking trim tests). On 12507af lines are 99.88% (1,615
of 1,617) and branches 99.83% (599 of 600), with every one of those lines covered. Only line 774 is
missed, the arm of the assertion for a pick while a lag is live, which the old drift run reached by
chance. The mutants check gives the same 26 of 30 and 18 of 20, and survivor 27 stays a miss for the
reason above.

