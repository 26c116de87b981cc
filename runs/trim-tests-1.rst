Rate-tracking trim tests
========================

The drift run now drives a trim to each of its bounds, writes ``STEP_c`` while the channel tracks, and
with tracking off fails on an overflow as well as on underflows. Every output sample is still compared
with the reference model, and every new check has been seen to fail on a bad case. The RTL is unchanged.

Stimulus
--------

The run keeps its four channels and now moves through five phases. The base ratio is tx 0.25% slower
than rx, as before.

.. list-table::
   :header-rows: 1

   * - Phase
     - Length
     - Stimulus
     - Checked with tracking on
   * - settle
     - 445 us
     - base ratio
     - as before
   * - bound
     - 450 us
     - tx period 58.8 ns, so channel 0 (s = 1, STEP 0x408c1b) needs a trim of -35866
     - channel 0 clamped at -32767 for at least 4 windows in a row
   * - restore
     - 400 us
     - base ratio
     - channel 0 has an unclamped window
   * - far step
     - 400 us
     - ``STEP_1`` written 0x3f9e86 (offset 0.85%, needs a trim of 35440)
     - channel 1 clamped at 32767 for at least 4 windows in a row
   * - step
     - 200 us
     - ``STEP_1`` written 0x3ff7d5 while the flag is set
     - the run's closing checks

Channel 0's offset went from -0.5% to -0.6% and channel 1's from +0.5% to +0.6%, so that both sit
closer to their bounds and channel 1 fills faster untrimmed. The bound phase lowers the ratio rather than
raising it, because a raised ratio clamps channel 2 (s = 2) first, whose lag reached 0.85 of its 0.91
samples of margin before the flag held in a trial. A clamp reached from an integral near 0 needs a lag
error of 62 units (0.97 samples), which channels at s = 1 can carry.

A ``STEP_c`` write is made in branches 1 to 6 of the channel's period, as read from ``N_OUT``, and the
run fails unless ``N_OUT`` still shows the first half of that period after the response. The reference
model takes the write to fall between update k and k + 1, with r_k in use, and chains a record of the
restarted trims to the segment's own (``change_step``). This rests on the next sample being requested
fewer than U/2 slots ahead, which the design does at 10.

Checks
------

Each trim read must be a multiple of 16 unless clamped, and the flag is accepted with a trim other than
32767 or -32767 only as a ``STEP_c`` write leaves it. The testbench follows the integral I from the trims,
starting at 0 at the enable or a ``STEP_c`` write. An unclamped trim must be I plus a multiple of 528,
after which I moves by 16 E, and a clamped one leaves I unchanged. After a write, ``TRIM_c`` must read a trim of 0 with
W, the segment and the flag unchanged, and ``STEP_EFF_c`` the new step. From the run of 12507af::

   [644325.7 ns] channel 0: trim -32767 with at_bound 1 from window 19
   [1186758.7 ns] channel 0: trim -32352 with at_bound 0 from window 37
   [1383800.8 ns] drift: STEP_1 written 3f9e86 in slots 23490 to 23493, after update 696 of the segment
   [1624416.7 ns] channel 1: trim 32767 with at_bound 1 from window 51
   [1787425.9 ns] drift: STEP_1 written 3ff7d5 in slots 30338 to 30341, after update 910 of the segment
   [1817212.0 ns] channel 1: trim 31152 with at_bound 0 from window 57

Channel 0 held I at -12288 through its 18 clamped windows, and its first unclamped trim, -32352, is
-12288 - 38 x 528 (values from a build of the same stimulus that printed I). It was clamped again for
windows 43 to 45, because at s = 1 the integral takes about 900 updates to absorb an offset that appears
at once.

Bad cases
---------

``make -f mk/verify.mk drift-bad`` (tracking off) now fails on both limits, and
tests/cases/drift/expected lists channel 1's overflow::

   [516862.0 ns] drift: channel 0 underflowed, 435.6 us into the run
   [533733.1 ns] drift: channel 3 underflowed, 452.5 us into the run
   [1157088.9 ns] drift: channel 1 overflowed, 1075.8 us into the run
   BENCH FAIL: drift: buffer limit reached, STICKY 0902 at 1991478.2 ns

The length of the settle phase is derived in the run. A segment starts up to about 0.8 s samples from
the target 4.09 - s/2, and a limit is certain to be reached only about one sample beyond 2.2 and 6 - s,
so a limit is at most 2.91 + 0.3 s samples away, plus 0.3 for the trigger-to-write time and phi. The
settle phase is made long enough for channels 0, 1 and 3 to drift that far untrimmed by the end of the
restore phase, which gives 445 us (channel 1, 3.51 samples). The run used 1.5 samples before, for the
emptying channels only, and in a trial run channel 1 overflowed only 3.0 samples from its start.

``make -f mk/verify.mk drift-integral-bad`` runs the drift run on two patched copies of the RTL, whose
outputs still match the model, because the model follows the trims that the design sets. With the
integral updated also in clamped windows (the fault of review case T1), it winds up while channel 0 is at
its bound and the trim does not come back. With 2 E added to the integral in each window, the first trim
of channel 0 is 544 E::

   BENCH FAIL: drift: channel 0's trim stayed at its bound for 400 us after the ratio returned at 1382520.9 ns
   BENCH FAIL: TRIM_0 window 1: trim -23936 is not the integral 0 plus a multiple of 528 at 101194.5 ns

The target took 7 min 35 s for both builds and runs.

Results
-------

``signoff run signoff/src_translator.toml --only lock,design,bench,coverage,mutants --out build/s2 -j 4``
on 12507af passes every group:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (bench-3, mutants-1)
     - 12507af
   * - bench, ten runs
     - 10.1 s
     - 12.3 s
   * - drift run
     - 705 us, 2.13 s
     - 1993 us, 5.08 s
   * - lines
     - 99.44% (1,608 of 1,617)
     - 99.88% (1,615 of 1,617)
   * - branches
     - 99.17% (595 of 600)
     - 99.83% (599 of 600)
   * - mutants, all modules
     - 26 of 30
     - 26 of 30 (86.7%)
   * - mutants, control logic
     - 18 of 20
     - 18 of 20 (90%)

Bench times are the sums of the runs' own wall times under ``-j 4``. Lines 669 to 672 of
rtl/src_resampler.sv (both clamps) and the ``STEP_c`` arm at line 703 are covered now. The same command
on 4cc186a, with channel 0's bound alone, left the upper clamp (lines 671 and 672) uncovered, at 99.75%
of lines and 99.67% of branches, so the far-step phase was added. The mutants check took
606 s on 12507af and 687 s on 4cc186a, with the same survivors.

Other targets
-------------

``make -f mk/verify.mk drift drift-bad branch-alignment-bad`` behaves as it should on the testbench of
12507af. In the branch-alignment case the workload passes and the rates run fails in Icarus::

   build/verify/branch_alignment/rates.log:BENCH FAIL: output slot 4374 differs from the reference model at 266472.5 ns

``make -f mk/verify.mk model-unloaded-bad`` fails at once, because its patch no longer applies::

   1 out of 1 hunk FAILED -- saving rejects to file tb/src_tb_setup.sv.rej
   the bad case no longer applies to the bench

It fails the same way on 4af5a37. The testbench speed-up (9b5cb66) put a condition before
``load_tables()`` in the bring-up, which the patch's context lacks. The same one-line change, applied by
hand to a copy of the testbench with the new context, still fails the workload as the case expects::

   BENCH FAIL: a coefficient set reads word 224 of region 1, never written since the core reset at 80126.1 ns

The patch in tests/cases/unloaded_bank/ is left as it was, outside this change.

Open
----

Line 774 of rtl/src_resampler.sv, the arm of the assertion for a pick while a lag is live, is no longer
reached. The drift run reached it by chance before, and its new timing does not.

Survivor 27 (``newest_trigger[30]`` stuck at 1) is not caught. It makes channel 2 read its lag up to one
sample high, and the loop holds that buffer lower, but the trims still follow the loop rule and channel 2
comes no closer than its margin to a limit in this run. Catching it needs a check of where the lag
settles, not of the trims.

``STEP_c`` writes are tested on one channel at U = 32 only, and the model cannot follow a write that meets
an update, which the run avoids by its timing. The specification lists what a ``STEP_c`` write clears but
not the flag. The testbench takes the register table's definition (the latest window clamped), by which
a write leaves the flag as it was, and the design does so. Gate-level runs were not made.
