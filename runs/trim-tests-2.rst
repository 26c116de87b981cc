Lag settle check
================

The drift run now checks where each tracking channel's buffer sits. Every output sample was already
compared with the reference model, but the model follows whatever trims the design sets, so a lag that
is measured wrongly went unseen as long as the trims followed the loop rule. Survivor 27 of the mutants
check (``newest_trigger[30]`` stuck at 1) is such a fault. The RTL is unchanged.

Check
-----

The run compares the fill that ``STATUS_c`` shows with the lag that the channel's trims report. In a
window with the integral followed and the trim unclamped, E gives the window's mean lag to within one
unit, and the reference model gives the fraction mu after the update in use. Each fill read then gives
x = fill - mu - s/2, whose mean over a window lies between (lambda_T + E)/64 + 3/2 - A/D and
(lambda_T + E)/64 + 3/2, with A/D the trigger-to-write time of a decimator job, at most 0.2 samples. The
run fails unless the mean offset of a channel's reads lies between -0.2 - t and t samples, with
t = 1/128 + 4 sqrt((s^2 + 1)/(12 N)) for N reads. The specification derives it in its Checking rules.
The reads are those that the polling already makes, so the run takes no longer.

The check does not wait for the lag to settle. A channel comes within 1/16 sample of its target only some
900 updates after an offset step and 1,400 after a segment start, 5.3 ms for channel 2 at s = 2 and
U = 64, while the whole run lasts 1.9 ms and steps the ratio twice. The reference is therefore the lag
that each window reports, which is the target once the channel has settled. A target in the design
other than 262 - STEP[23:17] shows in the same way, so review case T4 names the check.

A lag that reads b units high holds the buffer b/64 samples lower. With the mutant, channel 2's newest
trigger has bit 6 set whenever its own bit 6 is 0, half of the time at D = 32, and the distance to
``N_IN`` then wraps and phi saturates at 63. Channel 2's lag reads about 11 units (0.17 samples) high on
average.

From ``make -f mk/verify.mk drift`` and ``lag-settle-bad`` on the testbench of this change::

   FIGURE drift_settle_offset_0 -0.1850
   FIGURE drift_settle_offset_1 -0.1754
   FIGURE drift_settle_offset_2 -0.1731
   FIGURE drift_settle_offset_3 -0.0887
   BENCH FAIL: drift: channel 2's buffer sits -0.343 samples from the lag its trims report over 2501 reads in 31 windows, outside -0.259 to 0.059 at 1991216.4 ns

.. list-table::
   :header-rows: 1

   * - Channel
     - D, U, s
     - Reads
     - Windows
     - Offset (samples)
     - Allowed
   * - 0
     - 32, 32, 1.01
     - 1,696
     - 42
     - -0.185
     - -0.248 to 0.048
   * - 1
     - 32, 32, 1.00
     - 2,258
     - 56
     - -0.175
     - -0.242 to 0.042
   * - 2
     - 32, 64, 2.00
     - 2,501
     - 31
     - -0.173 (-0.343 with the mutant)
     - -0.259 to 0.059
   * - 3
     - 64, 32, 0.51
     - 2,530
     - 63
     - -0.089
     - -0.234 to 0.034

The offsets scale with 1/D as A/D does, which puts A at about 5.7 input slots. A job writes its sample
about 48 core cycles after its trigger slot starts. ``make -f mk/verify.mk lag-settle-bad`` applies the
mutant's change to a copy of the RTL (tests/cases/lag_settle/) and took 5 min 5 s.

Rates run
---------

Line 774 of rtl/src_resampler.sv, the arm of the assertion for a pick while a lag is live, needs the
requests of two tracking channels in one output slot or in two adjacent ones. The drift run cannot place
them there cheaply. A channel's branch phase is fixed at its segment start, and with rx and tx within
0.25% of each other, a later enable moves it by one slot for about 24 us of delay, up to 755 us in all.
The rates run's branch alignment already puts every channel's branch 0 in one slot, so it now turns
tracking on for all eight channels before its first enable. It still aligns in round 0 and passes.

With tracking on, a disable during the alignment raced the polling. In
``make -f mk/verify.mk branch-alignment-bad`` a ``TRIM_c`` read landed between the ``CTRL`` write and the
bench's own record of the disable, saw W cleared with the same segment count, and failed on a missed
window instead of on the late sample::

   build/verify/branch_alignment/rates.log:BENCH FAIL: channel 5: TRIM window went from 1 to 0 in the segment from slot 2900, so a trim was missed at 213997.8 ns

The alignment now pauses the polling around each disable, and the case fails as it should (4 min 53 s in
Icarus)::

   build/verify/branch_alignment/workload.log:BENCH PASS
   build/verify/branch_alignment/rates.log:BENCH FAIL: output slot 3541 differs from the reference model at 215554.0 ns

Results
-------

``signoff run signoff/src_translator.toml --only lock,design,bench,coverage,mutants -j 4 --out build/s7``
on the testbench of this change (RTL of b52471c) passes every group. It was run twice, before and after
the pause of the polling in the alignment, with the same coverage and mutants. Survivor 27 is caught by the drift
run, and the survivors left are 1, 3 and 11 over all modules and 96 and 102 in control logic, with the
reasons given in the run record Mutant survivors and testbench weaknesses::

   27,all,caught,"test=drift,seed=8","rtl/src_resampler.sv:224: u_resampler.newest_trigger[30] stuck at 1 (Yosys's $dff, pin Q, bit 6 of 12)"

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (Rate-tracking trim tests)
     - This change
   * - bench, ten runs
     - 12.3 s
     - 12.4 s, 13.9 s
   * - lines
     - 99.88% (1,615 of 1,617)
     - 100% (1,617 of 1,617)
   * - branches
     - 99.83% (599 of 600)
     - 100% (600 of 600)
   * - mutants, all modules
     - 26 of 30 (86.7%)
     - 27 of 30 (90%)
   * - mutants, control logic
     - 18 of 20 (90%)
     - 18 of 20 (90%)
   * - mutants check
     - 606 s
     - 680 s, 683 s

The bench time is signoff's sum of the runs' own wall times under ``-j 4``, on a machine shared with
other runs, and in the second run the bench ran alongside the coverage build. The before column is that
record's run on 12507af, which was not repeated on b52471c. The arm at line 774 was the only part left
uncovered there, and the drift run's stimulus is unchanged, so the rates run's tracking reaches it.
``make -f mk/verify.mk drift drift-bad drift-integral-bad`` behaves as before, the integral cases with
the same failure lines (10 min 9 s for both).

``make -f mk/verify.mk model-unloaded-bad`` on the testbench of this change fails the bench on the
unloaded bank, as it should (``BENCH FAIL: a coefficient set reads word 224 of region 1, never written
since the core reset``), since its patch was renewed after the Rate-tracking trim tests record. Other disables in the testbench leave the polling running. Only a
tracking channel can race in this way, and no other run disables one while it polls.

Window offsets
--------------

Most windows of channel 2 lie between -0.24 and -0.16, but windows 1 to 3 and 21 to 23 lie between
-0.11 and -0.06, and channels 0 and 1 show the same in a few windows. A build of the same testbench that
also printed the resampler's lag at each update (not committed, because it reads inside the design)
shows why. In those windows channel 2's writer and reader were nearly in step, and the updates fell
between a trigger sample and its write, where phi is held at 63. All 16 updates of windows 1, 2, 21 and
22 read phi as 63, 10 of window 3 and 12 of window 23, and none of the other windows. Such updates read
the lag low, by up to 64 A/D units, and raise the offset by up to A/D. The specification's derivation
now includes this, so that the mean offset lies between -A/D and 0 and the band is unchanged. Leaving
these windows out would move the offsets of channels 0 to 2 by 0.013 to 0.017 samples.

Not checked
-----------

The band for A/D is the specification's allowance of 0.2 samples at every D, so the check is lopsided.
A lag that reads high is caught from about 0.06 samples on channel 0 and 0.09 on channel 2, but one that
reads low needs about 0.23 samples on channel 0 and 0.12 on channel 3. The tolerance assumes that the
reads fall at times independent of the slot grids, which was not shown, although the spread of the
window means (0.046 samples on channel 2 at about 80 reads a window) fits it. The check runs in the
drift run only, on two channels near s = 1, one at 2 and one at 0.5. Gate-level runs
were not made.
