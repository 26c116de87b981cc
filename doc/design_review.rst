============================
src_translator design review
============================

The plan of the block was reviewed twice against the requirements, by
reading and arithmetic, and the rate-tracking trim added later had a
review of its own. Nothing was simulated or built for the first two
reviews. The third worked the trim's rule through small models of the
loop, at update level and at sample level, written from the changed
sections of the specification. Each review worked concrete cases through the plan step by step
and recomputed its budgets, and reports only faults that it could show
with a failing case. Every fix below is part of the specification, and no
requirement was eased.

The last column names the testbench run, assertion or check that covers
each case. The testbench runs are workload, restart, resets, swap, axi,
ratios, clockgate, rates and drift. "Planned" marks a directed case or check that is
not yet part of the run or flow it names. The RTL assertions run in every
testbench run on the RTL. The mutant runs simulate the RTL without its
assertions, and the gate-level runs have none, so where a case rests on
an assertion the column also says how much of it the ports show.


First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With every channel at U = 32 all branch counters wrap in one output
       slot, and eight cubic interpolations on two multipliers need at
       least 24 cycles of the slot's 8, so the output rate falls to about
       16.2 Msps.
     - high
     - The resampler works one sample ahead into a per-channel
       next-sample register, filled in turn during the U slots before
       each wrap.
     - workload (``FIGURE output_msps``), rates (all eight channels at
       U = 32 with branch 0 in one output slot, every output checked
       against the model for 30 us with no resynchronization, overflow
       or underflow)
   * - R2
     - Jobs that start right after their channel's newest sample are 33
       cycles apart, so eight jobs need 264 cycles of a 256-cycle frame at
       D = 32, and channel 0's next job meets its own write on one word.
     - high
     - Every job starts at one fixed offset of its trigger slot, 32 cycles
       apart, reads the newest sample last, and keeps K - L within
       [-23, 7].
     - workload (all eight channels at D = 32, each checked against the
       model), assertion in the delay-line wrapper that the two ports
       never address one word in one cycle. At the ports alone a
       collision shows only where the job wanted the new word, because
       the macro model returns the word as it was before the write
   * - R3
     - A job in flight must finish on its old bank, so the literal first
       read of a new bank comes 5 to 36 cycles after the strobe, and the
       plan had no reference edges for the 5-cycle limit.
     - high
     - The limit is the latency from edge 0 (strobe captured) to edge 5
       (first macro read of the new bank), with pointers on edge 3 and
       the macros' select registers on edge 4.
     - swap (strobe over all 32 job phases and each armed channel, no
       output mixing two sets, ``SWAP_c`` within the jobs around the
       strobe), assertion that the pointers move exactly at edge 3. At
       the ports alone j_first is bounded only to the jobs around the
       strobe, so the 5-cycle latency is not checked there
   * - R4
     - A shadow write to an armed channel waited for the swap, so with no
       strobe it blocked the single write channel, soft resets included,
       and then landed in the wrong bank.
     - high
     - Shadow writes proceed at once, armed or not. Only during the
       channel's swap does a write wait, the active or shadow check is
       made when the write is done, and a write to an active bank is
       SLVERR.
     - swap (arm and write with the strobe idle, 10,000 cycles before a
       strobe and in each cycle around one), axi
   * - R5
     - The sizing rule could pick one lane, which raises the minimum ratio
       to 64 and rules out the required restart test at 32:1, and three
       lanes need three coefficient reads per cycle from one macro.
     - high
     - ``LANES`` is fixed at 2, elaboration rejects a ratio below
       64 / ``LANES``, and a cell count far from the estimate corrects
       the planned size.
     - cell count at the first synthesis recorded in runs/, restart at
       32:1 on both netlists (sign-off gatesim)
   * - R6
     - With no channel enabled, an rx or tx reset left the gated FIFO
       core side with old pointers, so tx replayed nine stale samples
       with ``dac_valid`` high, and a strobe held in a gated stage swapped
       banks later with no strobe.
     - high
     - The FIFOs' core sides and the strobe stages are on the ungated
       branch.
     - clockgate (rx and tx reset while gated, strobe in each of the three
       cycles before the last channel's disable)
   * - R7
     - A channel's first two jobs read up to 60 delay-line words never
       written, which random memory contents in gate simulation show and
       a two-state simulator hides.
     - high
     - A fill count per channel, saturating at 64, masks the older taps
       to zero.
     - sign-off gatesim from random starts, restart in Icarus on the RTL
       and the netlists with every output checked for unknown values
       (gatesim passes every run on both netlists of 1f913fe from random
       starts, the Icarus run passes on the RTL and the synthesized
       netlist, and on the final netlist of da7fef0, runs/signoff-3.rst)
   * - R8
     - After a core stop the rx side drops samples, and whether the first
       sample accepted after the gap is j or j+1 shows at no port, so the
       model never matches again.
     - high
     - The rx side counts offered and accepted samples and keeps the
       offered index of the first sample accepted after each drop,
       readable over AXI.
     - restart (compares ``RX_RESUME`` with its own count of driven
       samples)
   * - R9
     - The north row of two delay lines and the up table is 1,902 um
       against a core of about 1,890 um, and the south row of four
       coefficient banks leaves 23 um for about 150 pins.
     - high
     - Only the delay lines stay north (1,446 um), the up table joins the
       south row beyond a pin gap of at least 250 um, the interpolator
       banks stand back to back on the east edge, and 53% counts the
       macros and the scan-replaced netlist.
     - the flow's floorplan check (macros inside the core, no overlap,
       channels of 40 um or more, pin sides, orientation)
   * - R10
     - A macro clock 0.4 ns early gives 0.61 ns of skew between AXI flops
       and the coefficient macros with the derate, over the 0.6 ns limit,
       and the read path does not need it.
     - high
     - The macros are on the balanced tree with no offset, and their
       input hold is met by delay cells.
     - the project's skew script with the macro clock pins (0.344 ns on
       the final database of 1f913fe; on that of 491e29d the core group
       with the macros reads 0.415 ns and the macros' spread 0.061 ns),
       sign-off timing with hold at every corner and the macro input
       slews (pass on the final database of 491e29d, hold +0.053 ns,
       worst slew 2.2 ps under its limit, runs/signoff-5.rst; pass on
       that of release 1.3, core group 0.396 ns, hold +0.0536 ns, worst
       macro input slew 0.5272 ns against 0.5952, runs/signoff-6.rst)

The first review found these sound: the 8-cycle slot (17.19 against 17.0
Msps), the multiplier counts, one table word per NCO per cycle, the
coefficient word layouts, the resampler's carry range and buffer depth,
the SRAM read path with no offset, the core reset release (about 3.5 of
7.05 ns), the 24-bit resampler update (about 5.1 ns), the insertion delay
with the root gate (2.2 to 2.5 ns), the strobe fan-out distances, the
idle power (about 8% of full load) and the IR drop from TopMetal1 straps.
These figures are estimates until the sign-off checks measure them.


Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Regional copies of the core reset fed from a synchronizer's first
       flop can resolve a late release differently, so regions leave
       reset one cycle apart and the channels disagree on slot ownership
       until the next reset.
     - high
     - Fixed. Each domain has one complete two-flop synchronizer, and the
       regional copies are a third stage fed from its second flop and
       timed as core paths.
     - sign-off crossings (synchronizer structure, passing on the first
       routed database), resets (release in each cycle of a transfer
       between clocks)
   * - S2
     - A 64-tap polyphase filter has taps for 32 output phases only, so
       at U = 128 half of all output samples are zero and at U = 256
       three quarters are.
     - high
     - Fixed. Output phase b uses p = b / (U/32), with h(p) and h(p+32)
       on the two held samples.
     - ratios (U at 256, checked against the model)
   * - S3
     - A fixed step between asynchronous converters drifts, so at
       D = U = 32 and 17.0 MHz a tx clock 1 ppm slow overflows the buffer
       every few seconds and the channel loses data each time.
     - high
     - Fixed. Each channel trims its step from the lag of its read
       position behind the decimator (specification, section Rate
       tracking), which holds the buffer away from both limits for
       converter offsets of at least 0.1% in either direction. Overflow
       and underflow re-alignment stay for offsets beyond the trim range.
     - drift (both offset directions, no re-alignment after lock, every
       sample checked with the trims read back; fails with tracking
       off), ratios (re-alignment)
   * - S4
     - A start at four held samples leaves no margin while the output
       FIFO fills, so at D = U = 32 with both converters at 58.8 ns about
       40% of start phases underflow tens of samples after a good start.
       A tx restart does the same.
     - medium
     - Fixed. A channel starts reading only when it holds five samples,
       at enable and after every resynchronization.
     - restart (tx restarts), ratios, enable at every start phase with
       the output FIFO empty (planned)
   * - S5
     - If the root gate closes while the registered FIFO push is high,
       the ungated FIFO write side repeats the stale sample with
       ``dac_valid`` high for as long as the block is idle, and a frozen
       pop discards input samples.
     - high
     - Fixed. Every core-side push and pop is qualified by the gate
       enable, so it acts only at edges where the gated logic steps. The
       gate also has a closing state in which no slot starts, and it
       stays open until the slots in progress have pushed, so that no
       slot counted in ``N_OUT`` is frozen.
     - clockgate (strobes around the last disable, 16 disables of every
       channel at random slot phases with the drain and ``dac_valid``
       checked, passing on fd4dd66)
   * - S6
     - A core reset alone clears a channel's bank pointer but not its
       enable, so the channel resumes on a half-loaded bank, and the
       asynchronous assertion can corrupt a macro word.
     - high
     - Fixed. A core reset clears the channel enables and ``ARM`` bits,
       and leaves every macro undefined. Software reloads the tables and
       coefficients and completes a swap before it enables a channel.
     - resets (core reset alone in mid-traffic, enables and ``ARM`` read
       0, memory access SLVERR in reset, access in the first cycle after,
       passing on fd4dd66)


Rate-tracking review
====================

The trim's rule was reviewed against the requirements and the changed
sections of the specification (resampler, register map), in three
classes: ordinary operation, limits and mode changes, and budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - A segment that starts more than one sample from the target
       saturates the proportional term, and the integral keeps adding
       while the trim is clamped. At s = 2 and an offset of +0.1% the lag
       then overshoots the overflow limit, and from about +0.15% the
       channel overflows again after every new segment.
     - high
     - Fixed. The integral is frozen in a window whose trim is clamped,
       and the target sits in the middle of the band.
     - drift (a channel at s near 2 with an offset, no second
       re-alignment; channel 0 held at the lower bound for 12 windows and
       channel 1 at the upper bound, with the integral followed from the
       trims), and the bad cases of ``make -f mk/verify.mk
       drift-integral-bad``
   * - T2
     - The lower limit of 2.2 samples was read as too strict, on the
       assumption that v(i+2) is needed only one update period after
       the update.
     - none
     - Not a fault. The update for a sample is made when that sample must
       be started, and the underflow test is made at the update, so the
       limit stands. The specification now says where the lag is taken.
     - drift, ratios
   * - T3
     - The bound flag is set with no offset at all, for hundreds of
       updates after a segment start, so it does not mean that the offset
       exceeds the range.
     - low
     - Fixed. The flag shows that the latest window clamped the trim, and
       the specification says how long a start can hold it.
     - drift (flag read with every trim)
   * - T4
     - The target lay 0.03 samples above the middle of the band, so the
       upper margin at 0.1% and s = 2 was 0.57 samples, not the 0.6
       stated.
     - low
     - Fixed. The target is 262 - STEP[23:17] (4.09 - s/2 samples).
     - drift (each tracking channel's mean fill held to the lag that its
       trims report against 262 - STEP[23:17]; fails on
       ``make -f mk/verify.mk lag-settle-bad``)
   * - T5
     - W restarts at each segment start, so two reads that both show
       W = 1 cannot be told apart without a separate, racing read of the
       segment count. A window can also last slightly less than 30 us.
     - low
     - Fixed. ``TRIM_c`` carries the low 7 bits of the segment count, and
       the polling bound is 4096 U/32 core cycles.
     - drift (trims named by segment and window)
   * - T6
     - Turning tracking off while a channel runs changes the step at an
       update that is not recorded, so a model cannot follow.
     - low
     - Fixed in the documents. Tracking is changed only while the channel
       is disabled where a model must follow it.
     - none needed (no run changes tracking on a running channel)
   * - T7
     - The lag is negative in normal operation and the error sum needs 14
       bits and sign, which the rule did not say, and phi is within 1.2
       units of 64 dn / D, not one.
     - low
     - Fixed in the specification.
     - drift

