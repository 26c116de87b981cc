============================
src_translator specification
============================

The block ``src_translator`` is one of the four channel translators of the
payload processor, one for each uplink port. It takes the 14-bit real IF
stream of one ADC, splits it into eight channels, moves each channel in
frequency and in sample rate, and sums the eight channels into one 16-bit
real stream for one DAC. Every channel has its own down-conversion
frequency, decimation ratio, resampling step, interpolation ratio and
up-conversion frequency, all set over AXI4-Lite. New filter coefficients
are loaded into shadow banks and take effect on the payload frame strobe
without a gap in the output.

The block is one flat level in IHP SG13G2 with a 137.5 MHz core clock,
about 79,000 placed cells and eight SRAM macros (see Outline). Its ports, registers and
memory map are given in the interface document.

::

   adc_data --> input FIFO --> down NCO, mixer --> decimator --> resampler
   (rx_clk)                                                          |
   dac_data <-- output FIFO <-- summer <-- up NCO, mixer <-- interpolator
   (tx_clk)

Every stage between the two FIFOs runs on the core clock and serves all
eight channels in turn.

.. list-table::
   :header-rows: 1
   :widths: 18 20 40 22

   * - Unit
     - Module
     - Work per slot
     - Memories
   * - input FIFO
     - ``src_input_fifo``
     - one 14-bit sample from ``rx_clk`` to ``core_clk``
     -
   * - down NCO and mixer
     - ``src_down_mixer``
     - input slots, one table read and one complex product per channel,
       delay-line writes
     - down table
   * - decimator
     - ``src_decimator``
     - 64-tap FIR, two complex MACs per cycle (``LANES`` = 2)
     - delay line even and odd, coefficient banks A and B
   * - resampler
     - ``src_resampler``
     - per-channel buffer, 24-bit timing accumulator, cubic Farrow
     -
   * - interpolator
     - ``src_interpolator``
     - output slots, 64-tap polyphase FIR, two taps per channel per slot
     - coefficient banks A and B
   * - up NCO, mixer and summer
     - ``src_up_mixer``
     - second NCO, real part of the complex product, sum of eight channels
     - up table
   * - output FIFO
     - ``src_output_fifo``
     - one 16-bit sample from ``core_clk`` to ``tx_clk``
     -
   * - coefficient swap
     - ``src_swap``
     - frame strobe stages and bank pointers
     -
   * - control
     - ``src_control``
     - AXI4-Lite slave, registers, memory access
     -
   * - clocks and resets
     - ``src_clock_reset``
     - root clock gate, reset synchronizers, soft resets
     -


Pipeline and sample slots
=========================

The core works in slots of 8 core cycles (58.18 ns). One slot carries one
sample for each of the eight channels, and channel c owns cycle c of every
per-channel stage. A slot rate of 17.19 Msps covers the specification's
17.0 Msps at both converters with all channels active.

The input side runs one slot for each sample that it pops from the input
FIFO. A slot starts only when the FIFO is not empty at the slot boundary,
and otherwise the input side waits. The index of a popped sample is n,
the value of ``N_IN`` before it is incremented. ``N_IN`` counts pops since
the core reset. The input side pops and processes samples whenever the
gated core clock runs, whether or not any channel is enabled, and a
sample with no enabled channel is discarded after it has been counted.
Only while the root gate is closing does it pop nothing (see Root clock
gate).

The output side runs one slot for each output sample. A slot starts
whenever the output FIFO has room for its sample, counting the samples
still in the pipeline, the core does not see tx in reset, and the root
gate is not closing. The index of an output slot is t, the value of
``N_OUT`` before it is incremented. ``N_OUT`` counts output slots started
since the core reset.

The room decision is a register, taken one cycle ahead from the fill, the
slots in the pipeline, the tx reset view and the gate state of the cycle
before. It can never admit one slot too many, because a slot start is
followed by seven cycles without one, and a push moves a sample from the
pipeline count to the fill in the same edge. Seeing tx reset or a closing
gate one cycle later only delays a slot by one cycle.

The two sides meet only at the resampler's buffers, so each runs at its
own converter's rate and neither stalls the other. The decimator's jobs
run on the core clock at fixed offsets from the input slots.

The filters have ``LANES`` = 2 MAC lanes, so the minimum ratio is
64 / ``LANES`` = 32. The RTL fails elaboration if the minimum ratio (32)
is below 64 / ``LANES``.


Arithmetic
==========

All products are signed and kept at full precision. In the formulas,
``>>>`` is an arithmetic shift right, which rounds toward minus infinity,
and ``sat16(v)`` clamps v to the range -32768 to 32767. The mixers, the
filters and the summer round by adding half of the last kept bit before
the shift. The inner shifts of the Farrow interpolator truncate.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Signal
     - Bits
     - Format
   * - ADC sample x
     - 14
     - signed, full scale 8192
   * - table words C, S
     - 16
     - signed, loaded as ``round(32767 cos(pi/2 a/256))`` and
       ``round(32767 sin(pi/2 a/256))``
   * - quadrant-mapped ci, si, co, so
     - 17
     - signed, so that the negation of -32768 is exact
   * - NCO phase
     - 32
     - unsigned, one turn is 2^32
   * - mixer outputs uI, uQ
     - 16
     - signed, saturated
   * - filter taps h
     - 16
     - signed, unity is 32768
   * - decimator accumulator
     - 38
     - signed, sum of 64 products
   * - decimated samples v
     - 16
     - signed, saturated
   * - STEP
     - 24
     - unsigned Q2.22, 0x400000 is a step of 1
   * - mu
     - 22
     - unsigned Q0.22
   * - Farrow k1, k2, k3
     - 17, 20, 19
     - signed
   * - Farrow t2, t1
     - 21, 21
     - signed
   * - interpolator sum
     - 33
     - signed, sum of two products
   * - resampled samples r, interpolator outputs z
     - 16
     - signed, saturated
   * - up-mixer product P
     - 33
     - signed
   * - summer
     - 36
     - signed, sum of eight P
   * - output sample y
     - 16
     - signed, saturated

The widths hold every value that the formulas can produce. A wider
register gives the same results.


Input FIFO
==========

The input FIFO holds 16 samples of 14 bits. Its pointers are 5-bit Gray
counts, and each side sees the other's pointer through a two-flop
synchronizer.

At each ``rx_clk`` edge with ``adc_valid`` high and rx out of reset, the
rx side increments ``RX_OFFERED``. If the rx side is accepting and its
view of the FIFO is not full, it writes the sample and increments
``RX_ACCEPTED``. Otherwise it drops the sample and stops accepting. In
this drop state it accepts again only once its view of the fill is 8 or
less. The first sample accepted after a drop loads ``RX_RESUME`` with that
sample's offered index, which is the value of ``RX_OFFERED`` before the
increment. Each drop episode therefore leaves one contiguous gap. The
three counters are 32 bits wide and are cleared by the rx reset.

The core side pops a sample when the input side asks for one and the
FIFO is not empty. The drop state reaches the core side through a
two-flop synchronizer (see Restart and resynchronization).


Down NCO and mixer
==================

Channel start
-------------

A channel starts in the first input slot in which its enable bit is seen
as 1. Call that slot's sample n0. At n0 the channel's phase accumulator,
fill count, frame counter and decimated index are 0, and the low 16 bits
of n0 are recorded in ``START_c``. While a channel is disabled, its
input-side state is held at these start values.

NCO
---

Each channel has a 32-bit phase accumulator. Sample n uses the
accumulator's value before the update, and the accumulator then adds
``DOWN_FCW_c`` modulo 2^32. The accumulator is 0 for sample n0.

The top two phase bits select the quadrant, q = phase[31:30], and the
next eight select the table word, a = phase[29:22]. Word a of the down
table holds C in bits [15:0] and S in bits [31:16]. The hardware uses
whatever software has loaded. The quadrant maps the word to the 17-bit
factors of the mixer as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - q
     - ci
     - si
   * - 0
     - C
     - -S
   * - 1
     - -S
     - -C
   * - 2
     - -C
     - S
   * - 3
     - S
     - C

With the table loaded as above, (ci, si) is the cosine and the negated
sine of the phase, so the mixer multiplies by exp(-j phase).

Mixer
-----

For the 14-bit sample x, each enabled channel computes

::

   uI = sat16((x * ci + 4096) >>> 13)
   uQ = sat16((x * si + 4096) >>> 13)

The word {uQ, uI} (uQ in bits [31:16]) is written to the delay line.
Sample n of channel c goes to the even memory when n is even and to the
odd memory when n is odd, at address 32c + ((n >> 1) mod 32). Writes use
port A of the two-port macros.

The channel's fill count becomes min(64, fill + 1) with each of its
samples from n0 on, so it counts the samples held, the current one
included.


Decimator
=========

Ratio and trigger
-----------------

The decimation ratio of channel c is D = 32 (dcode + 1), with dcode from
0 to 7 in ``RATIO_c``.

Sample n of channel c (n at or after n0) is a trigger candidate when
n mod 32 equals 4c + 3. At each candidate the channel's frame counter is
read, and the sample triggers a job if the counter is 0. The counter then
becomes (frame + 1) mod (dcode + 1). The counter is 0 at the channel
start, so the first candidate at or after n0 triggers a job. Each job
gives one decimated sample, and the decimated index j counts jobs from 0
at the channel start.

Job
---

The job for trigger sample n computes, for I and Q separately,

::

   acc = sum over j = 0 .. 63 of  m(j) * h(j) * u(n - j)
   v   = sat16((acc + 16384) >>> 15)

where m(j) is 1 if j is less than the fill count at sample n, and 0
otherwise. A channel that has just started therefore has its older taps
masked to zero, and a delay-line word that the channel has not written
since its start never reaches an output.

The taps h(j) come from the decimator coefficient bank that the channel's
pointer selects when the job starts. Word w (0 to 31) of channel c is at
address 32c + w and holds h(2w) in bits [15:0] and h(2w+1) in bits
[31:16]. Each job writes v and its index j into the channel's resampler
buffer.

Schedule
--------

A job reads two taps per cycle, oldest first, and so takes 32 cycles. In
job cycle k (0 to 31) it reads u(n-63+2k) from the even memory and
u(n-62+2k) from the odd memory, both at the same address on port B, and
coefficient word 31-k. The trigger sample n is odd, so these pairs line
up with the memories. The newest sample u(n) is read last, in cycle 31.
Read data is registered in the cycle in which it appears, with no logic
ahead of the register.

Every job starts at one fixed offset K from the start of its trigger
sample's slot, the same offset for every channel. Successive candidates
of successive channels are four input samples apart, and a slot lasts at
least 8 cycles, so jobs follow each other at least 32 cycles apart and
never overlap. At D = 32 and the full input rate the decimator is busy in
every cycle. Jobs run on the core clock even while the input side waits.

Let L be the cycle of the slot in which channel 0 writes its sample to
port A, so channel c writes in cycle L + c. The delay line holds exactly
64 samples per channel (two memories of 256 words for eight channels),
and two bounds on K - L follow:

* The newest sample must be written before the job reads it. Channel 7
  writes in cycle L + 7 and the job reads u(n) in cycle K + 31, so
  K + 31 >= L + 8, which gives K - L >= -23.
* The oldest sample must be read before it is replaced. Sample n+1 of
  channel c overwrites u(n-63), at the same even-memory address, no
  earlier than cycle 8 + L + c of the trigger slot, and channel 0 is the
  earliest. The job reads u(n-63) in cycle K, so K <= L + 7.

K - L must therefore lie in the window [-23, 7], whose width of 31 cycles
is one job of 32 cycles less one. Within it the two ports of a
delay-line macro never address one word in the same cycle, which an
assertion in the delay-line wrapper checks.


Resampler
=========

Buffer and states
-----------------

Each channel has a buffer of 8 complex decimated samples in registers,
written by the decimator and read by the resampler, and a 24-bit step
``STEP_c`` with a legal range from 0x200000 to 0x800000 (0.5 to 2.0). The
channel's output side is OFF while the channel is disabled, and FILL or
RUN while it is enabled.

At enable the channel goes from OFF to FILL with an empty buffer. In FILL
it contributes 0 to the summer. It goes to RUN once the buffer holds five
samples. At the start of a RUN segment the read position i_s is the
decimated index of the oldest sample held plus one, so the window
v(i-1), v(i), v(i+1), v(i+2) is the four oldest samples, and mu is 0. The
first resampled sample r_0 is computed into the channel's next-sample
register. The segment's first output slot t_s is the first output slot in
which the channel's branch 0 uses r_0. ``SYNC_c`` then records the low 16
bits of i_s and t_s, and ``RESYNC_COUNT_c`` (8 bits) is incremented in the
same core cycle, 3 + c core cycles after ``N_OUT`` passes t_s for channel
c, so at most 10 cycles after it. The record is made whenever r_0 has been
used, also when the channel is disabled within those cycles.

Five samples are held before the start because the output side can run
ahead of ``tx_clk`` while the output FIFO fills. It can run ahead by at
most the FIFO's 16 entries, which are 16/U resampled samples, at most
0.5 at U = 32. At a step of at most 2 this moves the read position by
at most one decimated sample, and the fifth sample covers it. For
example, at D = U = 32 with both converters at 58.8 ns, the output FIFO
fills in about 88.5 us, and in that time the reader gains 0.5 decimated
samples on the decimator. A start at four samples leaves no margin and
underflows for a large share of start phases (the design review, section
Second review).

Farrow interpolator
-------------------

Resampled sample k at read position i_k and fraction mu_k is computed, for
I and Q separately, from vm1 = v(i-1), v0 = v(i), v1 = v(i+1) and
v2 = v(i+2):

::

   m  = mu[21:6]                       (16-bit unsigned)
   k1 = v1 - vm1
   k2 = 2*vm1 - 5*v0 + 4*v1 - v2
   k3 = v2 - vm1 + 3*(v0 - v1)
   t2 = k2 + ((k3 * m) >>> 16)
   t1 = k1 + ((t2 * m) >>> 16)
   r  = sat16(v0 + ((t1 * m) >>> 17))

This is the Catmull-Rom cubic in Horner form. Every product is a signed
value times the non-negative m.

Timing accumulator
------------------

After each resampled sample the accumulator adds the trimmed step
(see Rate tracking), which is ``STEP`` itself while tracking is off:

::

   s     = mu + STEP_EFF      (24-bit sum, mu zero-extended)
   carry = s[23:22]           (0 to 3)
   mu    = s[21:0]
   i     = i + carry

``STEP_EFF`` lies between 0x1F8001 and 0x807FFF, so the sum never leaves
24 bits. A carry of 3 occurs only with a positive trim on a step near 2.

Samples below i - 1 are then released from the buffer. The add, the carry
and the selection of the new window complete in one core cycle, with no
multicycle path, as the specification requires.

One sample ahead
----------------

All channels at U = 32 need a new resampled sample in the same output
slot, and eight cubic interpolations take longer than one slot. The
resampler therefore works one sample ahead. It computes r_(k+1) into the
channel's next-sample register, channels in turn, during the U slots
before the channel's branch counter wraps, once v(i_(k+1)+2) is in the
buffer. RTL assertions check that the resampler answers every request of
a RUN channel before the channel's next branch-0 cycle and holds at most
one request of a channel. Both hold for any input. After a ``RATIO_c``
write to a running channel the interpolator requests and takes at the new
ratio at once, so that channel can skip a resampled sample or use one
twice until it is disabled.

Underflow, overflow and re-alignment
------------------------------------

The channel underflows when r_(k+1) must be started to be ready at the
next branch-0 cycle and v(i_(k+1)+2) is not yet in the buffer. It then
goes to FILL with the buffer emptied, and sticky ``UNDERFLOW_c`` is set.

The channel overflows when a decimated sample arrives and the buffer
already holds 8. It then goes to FILL with the buffer emptied except for
the arriving sample, which becomes the first entry, and sticky
``OVERFLOW_c`` is set.

A channel in RUN also goes to FILL with the buffer emptied, and no sticky
bit set, at a restart: when the core sees rx or tx leave reset, and when
the rx side accepts again after a drop (see Restart and
resynchronization).

In every case the channel starts a new RUN segment once it holds five
samples again, with new i_s and t_s in ``SYNC_c``. These records align the
reference model with the new segment exactly.

Rate tracking
-------------

The step that software writes assumes exact converter rates. Any offset
between the rx and tx clocks makes the buffer drift, and at D = U = 32 and
17.0 MHz an offset of 1 ppm at a step of 1 moves it by 0.53 samples a
second, so a fixed step overflows or underflows within seconds. Each
channel therefore trims its step from the lag of its read position behind
the newest decimated sample. Tracking is enabled per channel by
``CTRL.track`` and is off after reset.

The accumulator adds ``STEP_EFF_c`` = ``STEP_c`` + ``TRIM_c``, a per-channel
register loaded in every core cycle from the two, so the trim adds nothing
to the one-cycle accumulator update. ``TRIM_c`` is a signed count of
2^-22 steps, bounded to -32767 to 32767.

``STEP_c`` and its write pulse come from the AXI clock and reach this
register one core cycle after an AXI edge. Its 24-bit add is therefore
built as four blocks of six bits, each summed for both carries in, so
that the carry crosses the word through four selects instead of a ripple.
The write pulse selects the untrimmed step after the add and not ahead of
it. This form came after the RTL freeze, because the ripple of one-size
gates behind the pulse, launched by an AXI clock that arrives 0.333 ns
after the core clock, was the worst path of the signed-off database
(runs/signoff-5.rst, +0.001 ns). ``STEP_EFF_c`` holds the same value in
every cycle as before.

*Lag.* At every accumulator update of a tracking channel in RUN, except
the one that starts a segment, the lag is taken as a signed number in
units of 1/64 decimated sample:

::

   lambda = 64 (h - 2) - mu[21:16] + phi
   phi    = min(63, (dn * R) >> 8)
   dn     = (N_IN - n_w) mod 4096

Here h is the number of samples held after the update, without a sample
written in the same cycle, and mu is the fraction after the update, so
64 (h - 2) - mu[21:16] is the distance from the read position to the
newest held sample. n_w is the trigger sample of that newest sample, and
N_IN is the input count in the update cycle, so phi is the writer's
progress towards its next sample. R is 512, 256, 171, 128, 102, 85, 73
or 64 for dcode 0 to 7, which makes phi equal to 64 dn / D within 1.2
units. An update is made when its sample must be started (see One sample
ahead), so lambda is taken at the underflow test. It lies between -127
and 447 (10 bits and sign).

*Loop.* Each lag is compared with the target

::

   lambda_T = 262 - STEP[23:17]

which is 4.09 - s/2 samples for a step s = STEP / 2^22. The errors
lambda - lambda_T of 16 updates form one window, and their sum needs 14
bits and sign. At the end of the window, with E the sum shifted right by
4 (arithmetically),

::

   P = I + 16 E + 512 E
   if -32767 <= P <= 32767:  I = I + 16 E,  TRIM = P
   else:                     TRIM = clamp(P),  I unchanged
   W = (W + 1) mod 256

where clamp limits a value to -32767 to 32767. The integral is frozen in
a window whose trim is clamped, so a large lag error (a segment start far
from the target) does not wind it up. The new trim is used from the next
update on. Update k of a segment (k = 1 for the first
update after the segment's start) therefore adds
``STEP`` + T((k - 1) / 16), integer division, where T(0) is the trim in
force when the segment starts and T(n) the trim set at the end of the
segment's window n. ``TRIM_c`` shows the trim, W, the low 7 bits of the
channel's segment count (``resync_count``) and a flag that is 1 when the
latest window clamped the trim. The flag is set for a few windows while
a large start error is removed. Set for longer, it means that the
offset exceeds the trim range.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Event
     - Effect on the channel's tracking
   * - channel disabled, ``CTRL.track`` bit 0, core reset
     - I, trim, window sum, window position and W are 0 and held
   * - channel enabled with tracking on
     - the first window starts at the segment's first regular update
   * - ``CTRL.track`` changed while the channel is enabled
     - turned on, the first window starts at the next update, and turned
       off, the trim returns to 0 at once. Which update is affected is
       not recorded, so a model follows the channel only if tracking is
       changed while the channel is disabled
   * - segment start (at enable, after every overflow or underflow, and at
       a restart)
     - the window sum and the window position are cleared with the
       segment's first sample, and W when ``resync_count`` steps (see
       Buffer and states), so that W and the segment count in ``TRIM_c`` always name one
       window. I and the trim are kept, and the first window ends at
       update 16 of the segment
   * - update that overflows or underflows
     - measured like any other, so it can end a window, and the trim it
       sets is T(0) of the next segment
   * - write to ``STEP_c``
     - I, trim, window sum and window position are cleared, W and the
       at-bound flag are kept until the next window ends. A
       lag still in the pipeline and an update in the cycle of the write
       are not measured, and no update adds the new step with the old
       trim
   * - AXI reset
     - clears ``CTRL.track`` and the enables, so as a disable
   * - rx or tx reset, core stop, closed root gate, coefficient swap
     - no effect of their own; a reset that empties a buffer leads to a
       segment start

*Range and settling.* After an update the lag l (in samples) must stay
between two limits. The update underflows unless v(i+2) is held, which
is certain if l is at least 2.2, allowing 0.2 samples for the
trigger-to-write time of a decimator job. Before the next update the
decimator adds s samples, and a sample that arrives while 8 are held
overflows, so l must stay below 6 - s. The target lies in the middle of
that band, whose half width is 0.9 samples at s = 2 and 1.65 samples at
s = 0.5.

A relative converter offset f (rx against tx) makes the decimator run
s f samples per update ahead of the read position. The loop removes
this drift with zero error in steady state, where the trim settles at
s f 2^22. Per window, the proportional term corrects 1/8 of the lag
error and the integral term 1/256 of it, which puts a double pole at 15/16
per window (critical damping). The largest lag error for an offset that
appears at once is about 100 s f samples, so 0.21 samples for f = 0.1%
at s = 2 and 0.11 at s = 1, and the lag is back within 1/16 sample of
the target after about 900 updates. With 0.1 samples for the resolution
of phi and the slot jitter of ``N_IN``, an offset of 0.1% in either
direction leaves at least 0.6 samples to each limit at every legal D, U
and step, and the margin holds up to about 0.3% at s = 2. The bound of
32767 covers a steady offset of 32767 / (s 2^22), 0.39% at s = 2 and
1.56% at s = 0.5. Beyond it the buffer drifts as with tracking off.

A segment starts where the start rule puts it, up to about 0.8 s samples
either side of the target. The loop then moves the lag to the target
with no overshoot, because the integral is frozen while the trim is
clamped, and it is within 1/16 sample after at most about 1,400 updates
at s = 2 (600 at s = 0.5).

At U = 32 and 17.0 MHz a window lasts 30 us, and 1,400 updates take
2.7 ms. At U = 256 they take 21 ms.

*Checking.* The trim depends on the timing of two asynchronous clocks,
which a reference model cannot reproduce. A window lasts at least
4096 U/32 core cycles, the time of 16 U output slots while the output
FIFO refills. The testbench reads ``TRIM_c`` of every tracking channel at
least once in that time, less its read latency, which gives T(n) for
each window n of each segment (named by the segment count in the same
word), and the reference model applies them by the rule above. Every
output sample is then checked exactly, with no tolerance. A run that
misses some window's trim fails.

Each trim read is also held to the loop rule. An unclamped trim is a
multiple of 16, and a clamped one reads 32767 or -32767 with the flag set.
The flag is read with another trim only as a ``STEP_c`` write leaves it,
with a trim of 0 until the next window ends. I is 0 after the enable and
after a ``STEP_c`` write, and the testbench follows it from the trims of
each later window. An unclamped trim must differ from I by a multiple of
528 (P - I = 528 E), after which I is I + 16 E, and a clamped trim leaves
I unchanged. An integral that was not frozen in a clamped window therefore
fails at the first unclamped trim after it. After a re-alignment I is no
longer followed, because the window that ends at the update that overflows
or underflows can pass unread.

The trims do not show whether the lag is measured correctly, because the
model follows whatever trims the design sets. A lag that reads b units high
holds the buffer b/64 samples lower, so the drift run also holds the fill
of each tracking channel to the lag that its trims report. In a window with
I followed and the trim unclamped, the mean of the 16 lags lies in
[lambda_T + E, lambda_T + E + 1). Between updates

::

   fill = lambda(t)/64 + 2 + mu - w(t)

where lambda(t) rises by 64 s from its value at the update to the next
update, and w, the writer's progress from the trigger sample of the newest
held sample, rises from A/D to 1 + A/D between two writes. A is the time
from a trigger sample to the write of its decimated sample into the
buffer, in input slots, and A/D is at most 0.2 samples (see Range and
settling). Each ``STATUS_c`` read of a RUN channel in such a window gives
x = fill - mu - s/2, with mu the fraction after the update in use, taken
from the reference model, and s the trimmed step. Over reads at times
independent of the slots, the mean of x is (lambda_T + E)/64 + 3/2 - A/D
within 1/128 sample, except that phi is held at 63 in an update made
between a trigger sample and its write, where the writer's progress is up
to 1 + A/D. Such updates read the lag low and raise the mean of x by up
to A/D, which it reaches when every update of a window falls there. The
mean offset of x from (lambda_T + E)/64 + 3/2 therefore lies between -A/D
and 0. A read falls anywhere in a rise of s samples and in a writer
period, so its deviation has a standard deviation of at most
sqrt((s^2 + 1)/12). Over N reads of a channel the mean offset must lie
between -0.2 - t and t, with

::

   t = 1/128 + 4 sqrt((s^2 + 1) / (12 N))

The reads are compared with the lag that the trims report rather than
with lambda_T, because a channel comes within 1/16 sample of its target
only about 900 updates after an offset step and 1,400 after a segment
start (5.3 ms at s = 2 and U = 64), longer than the run. Clamped windows, a
window that a ``STEP_c`` write cuts short and the time before the first
window ends are left out.

Which update a ``STEP_c`` write precedes is not recorded, so the drift run
writes it only while ``N_OUT`` shows branch 1 to 6 of the channel's
period, and fails unless ``N_OUT`` still shows the first half of the same
period after the write. With r_k in use in that period, the reference
model adds the old step and trims up to update k and, for update j > k,
the new step and T'((j - k - 1) / 16), where T'(0) is 0 and T'(n) is the
trim that the n-th window after the write sets. This holds while the
next sample is requested fewer than U/2 slots ahead. Right after the
write, ``TRIM_c`` must read a trim of 0 with W, the segment and the flag
unchanged, and ``STEP_EFF_c`` the new step.


Interpolator, up NCO and summer
===============================

Interpolator
------------

The interpolation ratio of channel c is U = 32 (ucode + 1), with ucode
from 0 to 7 in ``RATIO_c``. Each RUN channel has a branch counter b that
runs from 0 to U-1 and is 0 in slot t_s. The interpolator holds the last
two resampled samples r1 and r2. In each slot with b = 0, r2 takes r1 and
r1 takes the next sample r_k, where k = (t - t_s) / U. In slot t_s, r1 is
r_0 and r2 is 0. Both are 0 in FILL.

The filter phase is p = b / (ucode + 1), integer division, so p runs from
0 to 31 and each phase serves U/32 consecutive output slots. Every output
phase has taps for every U. For I and Q,

::

   z = sat16((h(p)*r1 + h(p+32)*r2 + 16384) >>> 15)

Word p of channel c (address 32c + p) holds h(p) in bits [15:0] and
h(p+32) in bits [31:16]. It is read in cycle c of the output slot from the
interpolator bank that the channel's pointer selects at the time of the
read. After the slot, b becomes (b + 1) mod U.

Up NCO and mixer
----------------

Each channel has a 32-bit accumulator acc2, which is 0 in slot t_s. Slot t
uses the value before the update, and acc2 then adds ``UP_FCW_c``. The up
table word holds C in bits [15:0] and S in bits [31:16], and q and a are
taken from the phase as in the down NCO.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - q
     - co
     - so
   * - 0
     - C
     - S
   * - 1
     - -S
     - C
   * - 2
     - -C
     - -S
   * - 3
     - S
     - -C

The channel's product is the real part of z times exp(j phase):

::

   P = zI * co - zQ * so

A channel that is OFF or in FILL gives P = 0.

Summer
------

The summer forms one output sample per slot,

::

   y(t) = sat16((P_0 + P_1 + ... + P_7 + 16384) >>> 15)

and pushes it into the output FIFO. While the core clock runs and no
channel is enabled, zeros are pushed.


Output FIFO
===========

The output FIFO holds 16 samples of 16 bits, with Gray pointers and
two-flop synchronizers. At each ``tx_clk`` edge the tx side pops a sample
if its view of the FIFO is not empty, registers it on ``dac_data`` and
drives ``dac_valid`` high. Otherwise ``dac_valid`` is low and
``dac_data`` holds its value.

The core side sees tx in reset from the core reset on, until its
synchronizer has carried the tx side's running state through both flops.
No output slot can therefore start after a core reset before the core has
a real view of tx, and every slot counted in ``N_OUT`` has its push
accepted unless tx enters reset while the slot is in the pipeline.


Coefficient swap
================

Each channel has a decimator bank pointer and an interpolator bank
pointer (0 for bank A, 1 for bank B), both 0 after a core reset. Software
writes a channel's new taps into its shadow bank, the one its pointer
does not select, and sets the channel's bits in ``ARM``. The next frame
strobe then toggles the armed pointers. The edges are counted from the
``core_clk`` edge that captures the strobe.

.. list-table::
   :header-rows: 1
   :widths: 10 70 20

   * - Edge
     - Action
     - Branch
   * - 0
     - the port register captures ``frame_strobe``
     - ungated
   * - 1
     - first fan-out stage
     - ungated
   * - 2
     - second fan-out stage, one copy beside each filter's coefficient
       macros
     - ungated
   * - 3
     - the armed channels' pointers toggle, and their ``ARM`` bits clear
       at the next ``axi_clk`` edge (edge 4 or 5)
     - gated
   * - 4
     - the macros' enable, address and bank-select registers take the
       new bank
     - gated
   * - 5
     - the macros read the new bank
     - gated

A channel's coefficients are read only while its next output is
computed, so the specification's limit of 5 core cycles from the frame
strobe to the first read of the new bank is met as the latency from edge
0 to edge 5. The swap uses the ``ARM`` bits as registered before edge 3,
less the bits that a swap at either of the two edges before it has used.
Those bits can still be set in ``ARM``, because their clear has not yet
reached the AXI domain, and leaving them out keeps a strobe that follows
the previous one by 1 or 2 core cycles from swapping the same channels
back. A bit that software sets again by a write that lands with the clear
is taken by a later strobe.

A decimator job latches its channel's pointer when it starts and reads
all its 32 words from that bank. Every job that starts from edge 5 on
uses the new bank, and a job that starts earlier uses one bank
throughout, so no decimated sample mixes two sets. An RTL assertion
checks the pointer latency. The interpolator reads one word per channel
per slot, so its pointers take effect at once.

``SWAP_c`` records, for the channel's latest swap, the decimated index
j_first of its first decimator job on the new bank and the output slot
t_first (low 16 bits of ``N_OUT``) of its first interpolator read on the
new bank. Each half is written at that first job or read after its
pointer changes, so a disabled channel shows the swap only once it runs
again. For a channel that is not in RUN at the swap, t_first is the t_s
of its next segment.

The edge-3 stage is on the gated branch. A strobe that reaches edge 3
while the root gate is closed is ignored, and the channels stay armed. To
swap while no channel is enabled, software sets ``CTRL.clock_force``
first.

Write wait during a swap
------------------------

A write to a channel's coefficient region waits while that filter's half
of the channel's swap is in progress. The wait starts at edge 0 of a
strobe that finds the channel armed and ends once the pointer has toggled
at edge 3 and no read of the old bank is still due. For the decimator the
last such read is at edge 35, from a job that started at edge 4 on the
old bank, so the wait is at most 36 core cycles.
For the interpolator it ends after edge 4. Whether the target is the
active or the shadow bank is then decided in the cycle in which the write
is done. The interface document, section Requests that meet, gives the
outcome for every such case.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 16 30 40

   * - Clock
     - Period
     - Source
     - Sinks (estimate)
   * - ``core_clk``
     - 7.2727 ns
     - chip clock unit
     - 6,650 flops and 8 macros behind the root gate, 100 ungated
   * - ``axi_clk``
     - 14.5454 ns
     - ``core_clk`` divided by 2 in the chip clock unit, rising edges
       aligned with every other core edge
     - 1,100 flops
   * - ``rx_clk``
     - 58.8 ns or longer
     - ADC interface
     - 250 flops
   * - ``tx_clk``
     - 58.8 ns or longer
     - DAC interface
     - 250 flops

Core and AXI are synchronous, and paths between them are timed as
single-cycle paths. The AXI registers are read directly by the core
logic, and the core-domain status registers are read directly by the AXI
slave. Both rx and tx are asynchronous to the core and to each other. In
the shift mode all four clocks run at 40 ns.

Root clock gate
---------------

The core tree has one root gate, an ``sg13g2_slgcp_1`` behind the wrapper
``src_clock_gate``, which drives the gated branch ``core_gclk``. Its test
enable is ``test_mode``. Its enable is ``gate_en``, a flop on the ungated
``core_clk``, which is 1 when any of these holds:

* a bit of the core copy of the channel enables is 1,
* an AXI memory access or ``STICKY`` write is pending,
* ``CTRL.clock_force`` is 1,
* fewer than 32 core cycles have passed since all three of the above last
  became false,
* an input slot or an output slot is in progress, an output slot being in
  progress from its start until its sample is pushed,
* the core is in reset.

The 32-cycle hold-off lets the gated logic see a disable and clear the
channel state, and lets a strobe already in the fan-out stages reach
edge 3. The gated branch has an edge exactly when ``gate_en`` was 1
before that edge.

Once the hold-off has run out the gate is closing. The closing state is a
register, set in the cycle in which the hold-off reaches zero while no
request is present. While it is set no input slot and no output slot
starts, and the gate stays open until the slots in progress are complete.
This extends the hold-off by up to about 20 core cycles, the latency of an
output slot from its start to its push. The closed gate therefore never
freezes a slot that ``N_IN`` or ``N_OUT`` has counted, and every sample
counted in ``N_OUT`` has been offered to the output FIFO before the gate
closes.

The ungated branch holds the core reset synchronizer, the ``gate_en``
logic, the frame strobe stages 0 to 2, and the core side of both FIFOs
(pointers, pointer synchronizers and flush logic). A reset of rx or tx
while the gate is closed therefore still flushes the FIFO, and a strobe
never waits in a stopped stage. ``N_IN`` and ``N_OUT`` are gated datapath
counters.

A push into the output FIFO or a pop from the input FIFO happens only at
an edge before which ``gate_en`` was 1, which are exactly the edges at
which the gated logic also steps. While the gate is closed the output
FIFO drains and ``dac_valid`` goes low.

With the gate closed only the ungated branch, the AXI domain and the
converter domains toggle. Idle standard-cell power is 9.72% of full load
(13.43 mW against 138.2 mW at the typical corner, on the final database
of the frozen RTL) against the specification's limit of 15%. The
integration notes break it down by clock branch.


Resets
======

Synchronizers and release
-------------------------

Each reset port is active low and asserted asynchronously. Each domain
has one complete two-flop reset synchronizer, ``src_reset_sync``, which
asserts its output at once and releases it on a clock edge. Where a reset
tree needs regional copies, each copy is a third flop fed from the
synchronizer's second flop, never from the first, and timed like any
other core path. Every flop of a domain that uses copies, the ungated
ones included, takes its reset from a copy, so the whole domain leaves
reset on one edge. A metastable first flop can only move that edge by one
cycle for the whole domain.

The core registers that the AXI domain reads are cleared differently.
Each unit that holds them samples its reset copy in a register on
``core_gclk`` and clears them from that register on a clock edge. These
registers are the host handshake of the four memory units, ``N_IN``,
``N_OUT``, ``START_c``, ``SWAP_c``, ``SYNC_c``, ``resync_count``,
``STICKY``, ``TRIM_c``, ``STEP_EFF_c`` and the gated edge count. The
resampler's channel state and buffer fill have no reset of their own and
are cleared as for a disable, because the core reset clears the core copy
of the enables. The root gate is open during a core reset, so the gated
clock runs for these clears.

An AXI soft reset joins each port before its synchronizer. The reset
input of the core, rx and tx synchronizers is the port AND NOT the
domain's ``SOFT_RESET`` bit. A soft reset bit stays set until software
clears it.

In ``test_mode`` every internal reset comes straight from its port,
through a multiplexer inside ``src_reset_sync``.

What each reset clears
----------------------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Clears
     - Effect in other domains
   * - ``core_rst_n``
     - all core logic, gated and ungated: the datapath, slot counters,
       ``N_IN``, ``N_OUT``, bank pointers, per-channel state and records,
       sticky bits, strobe stages, and the core sides of both FIFOs. The
       registers that the AXI domain reads, other than the bank pointers
       and ``gate_en``, are cleared on the second or third core clock edge
       after the assertion, the rest at once.
     - The rx and tx sides flush when they see it, and the tx side can
       still send old samples for at most 3 ``tx_clk`` edges after the
       assertion. The AXI domain sees it
       through a synchronizer, clears the channel enables and ``ARM``
       bits and holds them at 0, and ends every memory access with
       SLVERR.
   * - ``axi_rst_n``
     - the AXI slave and every AXI-domain register: ``CTRL``, ``ARM``,
       ``SOFT_RESET``, the per-channel configuration and the rx status
       shadows
     - The channel enables go to 0, and the core disables every channel
       at the next core clock edge, when its copy of the enables takes the
       0.
   * - ``rx_rst_n``
     - the rx side of the input FIFO and ``RX_OFFERED``,
       ``RX_ACCEPTED`` and ``RX_RESUME``
     - The core side discards every entry not yet popped and pops nothing
       while it sees rx in reset.
   * - ``tx_rst_n``
     - the tx side of the output FIFO, with ``dac_valid`` and
       ``dac_data`` at 0
     - The core side discards every entry not yet read and counts the
       FIFO as full, so no output slot runs while it sees tx in reset.

A core reset leaves the contents of every macro undefined, because its
asynchronous assertion can change a macro's address and enable registers
inside the macro's hold window. The channel enables are cleared and stay
0 after the core leaves reset. Software must reload the tables and the
coefficients and complete a swap before it enables a channel again. The
bank pointers are 0 after the reset, so the new taps go into bank B and a
strobe (with ``CTRL.clock_force`` set) makes bank B active.

No port accepts a transfer while the logic behind it is in reset. An ADC
sample is neither counted nor written while rx is in reset, AXI does not
handshake while axi is in reset, and a memory access while the core is in
reset ends with SLVERR.

Minimum reset length
--------------------

Every reset port must be held low for at least 4 rising edges of each
running clock that it clears or that must see it, and never less than
240 ns. A soft reset bit must stay set for the same time.

The 4 edges are derived from a two-flop synchronizer in the receiving
domain. One edge can miss the asynchronous assertion, two edges carry it
through the synchronizer, and one more edge performs the flush, hold or
clear. The 240 ns floor is 4 cycles of the slowest clock at its highest
rate (4 x 58.8 ns = 235.2 ns, rounded up), so a reset that meets it is
long enough for every clock at full rate. A clock slower than 17.0 MHz
needs 4 of its own cycles, which is longer.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Reset
     - Clocks that must see it
     - Minimum while those clocks run
   * - ``core_rst_n``
     - core, axi, rx and tx
     - 33 core cycles (240 ns), and 4 rx and 4 tx cycles
   * - ``axi_rst_n``
     - axi and core
     - 17 axi cycles (247 ns)
   * - ``rx_rst_n``
     - rx, core and axi
     - 240 ns, and 4 rx cycles
   * - ``tx_rst_n``
     - tx, core and axi
     - 240 ns, and 4 tx cycles

The payload manager stops rx or tx only while it holds that domain in
reset, and keeps the reset until the clock has returned. The domain then
leaves reset on the second or third clock edge after the port rises, or
one edge later where it uses regional copies.


Clock-domain crossings
======================

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Crossing
     - Scheme
   * - input FIFO data, rx to core
     - read only when the synchronized Gray write pointer shows it
   * - output FIFO data, core to tx
     - read only when the synchronized Gray write pointer shows it
   * - FIFO pointers, both directions
     - two-flop synchronizers (``src_sync``)
   * - rx and tx in reset and the rx drop state, seen by the core side of
       their FIFO
     - two-flop synchronizers inside the FIFOs
   * - core, rx and tx in reset, seen by the AXI domain
     - two-flop synchronizers
   * - core reset, seen by the rx and tx sides
     - two-flop synchronizers
   * - rx counters to the AXI domain
     - toggle synchronizers (``src_toggle_sync``)
   * - each reset port and soft reset
     - reset synchronizer (``src_reset_sync``)
   * - AXI registers to the core, core status to AXI, host memory port
     - synchronous, timed paths. The core reset clears the core registers
       that the AXI domain reads only on a core clock edge. The core reads
       ``CTRL.enable`` through one copy on ``core_clk``. The host address,
       select, data, mask and write enable are not reset, so the AXI reset
       clears only the requests.

The host memory port between the AXI slave and the units uses a
four-phase handshake, because ``axi_clk`` runs at half the core rate.
Each unit has its own request, write enable, address and bank select, and
the four share the write data and byte mask of the accepted write. The
slave sets a unit's address, select and write enable before it raises
the request, and changes none of them, nor the data and mask, until the
request has fallen. Only the requests are cleared by the AXI reset, so an
AXI reset can drop a request but never change what it qualifies. These
paths are timed like any other core path.

A request that times out falls at an ``axi_clk`` edge that can also be
the first edge of a resumed core clock, which still sees the request
high. Each unit therefore gets an expiring flag as well, set in the
cycle before the time-out edge of the request that it holds, and starts
no request while it is set. The ``STICKY`` clear is withheld in the same
cycle. A write that a unit starts before the time-out edge shows done at
that edge, so the answer follows what the unit did, whatever state a
stopped clock has left in the unit.

The resets are asserted asynchronously, and neither the flow nor
sign-off times the paths from their assertion. A register that takes a
value from a register of the other domain, which that domain's reset
clears at once, is allowed only where the reset crossing check (``make
check-reset-crossings``) lists it with its reason. The listed cases are
the synchronizer of the domain resets, the core copy of the enables, the
host requests and their expiring flags, per-channel configuration, the root gate request, ``ARM``
and its clears, the ``STICKY`` clears, and the single-bit reads of
``BANK`` and ``DOMAIN.gate_en``.


Restart and resynchronization
=============================

Every stream carries on after a restart with a gap, and the counters and
records tell a user exactly which samples the block used, so that a
reference model can be aligned with it.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Event
     - Behaviour and alignment
   * - rx stop
     - rx is held in reset. The core side flushes and pops nothing, so
       ``N_IN`` read while rx is in reset is the index n of the first
       sample taken after rx returns, which is offered sample 0 of the new
       count. The channels keep their state while rx is stopped, and a
       buffer that runs empty underflows. When the core sees rx leave
       reset, every channel in RUN empties its buffer and starts a new RUN
       segment, recorded in ``SYNC_c``.
   * - tx stop
     - tx is held in reset. The core side empties the output FIFO and
       runs no output slot, so ``N_OUT`` read 100 ns or more after the tx
       reset is asserted, while tx is still in reset, is the slot index
       of the first sample on ``dac_data`` after tx returns. A buffer
       that fills while tx is stopped overflows. When the core sees tx
       leave reset, every channel in RUN empties its buffer and starts a
       new RUN segment, recorded in ``SYNC_c``.
   * - core stop
     - Core state is kept and the clock resumes on an ``axi_clk`` edge.
       The output FIFO drains, and the output continues with the next
       slot index and no lost sample. A stop short enough that the rx
       side drops no sample leaves every channel in its segment. In a
       longer stop the input FIFO fills and the rx side drops samples.
       ``RX_RESUME`` and the difference ``RX_OFFERED`` - ``RX_ACCEPTED``
       give the gap. When the rx side accepts again, every channel in RUN
       empties its buffer and starts a new RUN segment, recorded in
       ``SYNC_c``.
   * - root gate closed
     - The same as a core stop for the input FIFO. When a channel is
       enabled again, the stale samples in the FIFO are popped first.
   * - core reset
     - ``N_IN``, ``N_OUT``, pointers and records restart from 0, and the
       channels are disabled. Each channel's start is recorded in
       ``START_c``. The rx side counts the reset as a drop, so
       ``RX_RESUME`` gives the offered index of sample 0 until the next
       drop episode. If rx is held in reset until ``DOMAIN`` bit 0 reads
       0, sample 0 is offered sample 0, as after an rx stop.
   * - swap
     - ``SWAP_c`` gives the first decimated index and the first output
       slot on the new bank.

A drop episode must be read (``RX_RESUME``) before the next one begins,
because the register holds only the latest.

An rx stop, a tx stop or a drop of input moves the lag of every buffer,
however short it is, and with tracking off nothing moves it back. A
channel that kept its segment would reach a buffer limit long after the
restart. Every channel in RUN therefore starts a new segment at the
restart itself, when the core sees rx or tx leave reset and when the rx
side accepts again after a drop. This sets no sticky bit. After a
resynchronization every enabled channel matches the model from slot t_s,
which comes shortly after the fifth decimated sample of the FILL state,
within six channel samples of the restart at D = U = 32. The refill of
the output FIFO after a tx stop then lowers the new segment's lag by less
than the five-sample start allows for (see Buffer and states). Every effect
of a restart on a channel, a re-alignment included, is over within eight
channel samples of the restart, as the specification's restart test
requires.


Test mode and scan
==================

``scan_en`` and ``test_mode`` are static within a mode and are 0 in the
functional mode. In ``test_mode`` the root gate is transparent and every
internal reset comes from its port. Every flop is a scan flop. The chains
follow the clock domains and never mix clocks, hold at most about 600
flops each, and none ends on a synchronizer's first stage.

The RTL declares 20 chains (``scan_in`` and ``scan_out``, one bit per
chain), with ``scan_out`` tied low until the flow stitches them. The
synthesized netlist has 8,580 core flops, 1,080 AXI flops, 443 rx flops
and 45 tx flops. At no more than 600 flops per chain this needs 16 chains
for the core (about 540 each), 2 for AXI and one each for rx and tx,
which is 20. Shift runs at 25 MHz on all four clocks.


Floorplan
=========

Data flows from west to east. The input FIFO, the down NCO and the
decimator lie in the west half, the resampler in the middle, and the
interpolator, the up NCO and the output FIFO in the east half. The AXI
slave and the configuration registers lie at the south centre, beside
their pins. The ADC pins and ``frame_strobe`` are on the west edge, the
DAC pins on the east edge, and AXI, clocks, resets and scan on the south
edge.

Outline
-------

The starting utilization of 53% counts the macros and the synthesized
netlist after scan replacement, at the floorplan. Clock tree, repair and
hold buffers come on top. The outline below rests on estimated cell
counts. The first synthesis measured it again (see below), and the
outline is fixed at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Area
   * - 8,350 scan flops at 63.5 um2
     - 530,200 um2
   * - 20,000 other cells at 11 um2
     - 220,000 um2
   * - six 1P macros, 416.64 x 118.78 um
     - 296,900 um2
   * - two 2P macros, 702.83 x 136.97 um
     - 192,500 um2
   * - total
     - 1,239,700 um2
   * - core at 53%
     - 2,339,000 um2
   * - core at 3:2
     - about 1,873 x 1,249 um

The first synthesis gives 10,148 flops and 79,367 cells in all, with a
standard-cell area of 1,262,300 um2 at the floorplan (runs, First
synthesis). With the macros that is 1,751,800 um2, and 53% of the core
gives a core of 2,226.7 x 1,485.5 um (3.31 mm2), which is the outline of
the current floorplan. The planned size is corrected to these figures,
about 79,000 cells. The specification's figure of 32,000 cells was an
estimate for a filter size that is not legal here. The 32:1 ratio that
the restart test and the workload need requires 64 / ``LANES`` to be 32
or less, so ``LANES`` = 2 is the only setting, and its two complex MAC
lanes per filter, the eight per-channel resampler buffers and the scan
replacement of 10,148 flops set the count. The size limit is twice the
corrected plan, 158,000 cells, and the die is held to the outline
declared at RTL freeze (2,245.92 x 1,508.22 um, 3,387,342 um2 at most).

Placement spreads the cells over the rows at the density that they reach
once the clock tree and the repairs are in. The rows cover 2,777,900 um2,
which is the core of 3,306,500 um2 less the macros with their 5 um halos.
The scan-replaced netlist with the rate-tracking trim takes 1,351,700
um2 at the floorplan, and on the frozen netlist the tree, the repair and
the hold buffers added 15.7% by global route (runs, The new floorplan
with the repair stage), which gives 1,563,900 um2 or 56.3% of the rows.
The placement density is therefore 0.57. A higher
density packs the logic toward the middle of the core and leaves long
wires to the macros at its edges.

Macros
------

No macro is rotated, because their signal pins lie on Metal2 along one
long edge. Every macro faces its pins to the logic that uses it.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Place
     - Macros
     - Orientation
   * - north edge, west and centre
     - delay line even ``u_dly_even``, delay line odd ``u_dly_odd``
     - R0, pins facing south
   * - south edge, west
     - decimator coefficients ``u_dec_coef_a``, ``u_dec_coef_b``
     - MX, pins facing north
   * - south edge, east
     - up table ``u_up_table``
     - MX, pins facing north
   * - east edge, centre
     - interpolator coefficients ``u_int_coef_a`` above
       ``u_int_coef_b``, back to back
     - A in MX (pins north), B in R0 (pins south)
   * - west edge, centre
     - down table ``u_down_table``
     - R0 or MX, pins facing the mixer

The flops that drive a macro's address, data, mask and enable pins and
the flops that capture its read data are placed in a strip along its pin
edge, as long as the pin row. Flops shared by two macros, such as the
write data of a pair of coefficient banks, may stand in the strip of
either one.

Channels between macros are at least 40 um wide and carry soft placement
blockages. The sizes against the estimated outline are as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Row
     - Length
     - Margin against 1,873 um
   * - north: two delay lines and one channel
     - 2 x 702.83 + 40 = 1,445.7 um
     - 427 um
   * - south: three macros, one channel, pin gap, a channel at each end
     - 3 x 416.64 + 40 + 250 + 2 x 40 = 1,619.9 um
     - 253 um
   * - east column: up table, channel, interpolator pair
     - 118.78 + 40 + 2 x 118.78 = 396.3 um
     - 853 um of 1,249 um

The outline must therefore stay no narrower than about 1,650 um, the
south row with a small margin. The up table cannot join the north row,
which would then be 1,902 um long.

Placement guides
----------------

After global placement the flops at each macro's pins are moved into
strips along its pin edge, so that the wires to the address, data and
enable pins stay short. The interpolator's round-and-saturate stage (the
output registers ``z_i`` and ``z_q`` with the gates between them and the
product registers) is drawn 70% of the way towards the product registers'
centre. Global placement put that stage beside the up mixer, across the
interpolator banks from its products, so that the saturation select
crossed about 550 um within the add's cycle (runs/route-3.rst). Drawn
towards the products, the stage keeps its long wire on the registers'
outputs, which have a whole cycle for it (runs/place-3.rst).

Pins
----

The south edge carries 162 pins: 114 AXI, 2 clocks, 4 resets, ``scan_en``,
``test_mode`` and 40 scan pins. They are placed in the gap of at least
250 um between the decimator's coefficient banks and the up table. With
vertical pins on Metal2 and Metal4 at a pitch of 0.42 um, the gap holds
about 595 tracks per layer, which is close to four tracks per pin on one
layer. The west edge carries 17 pins and the east edge 18.

Power grid
----------

Signals route on Metal1 to Metal5. The grid is built on Metal1, Metal5
and TopMetal1, and TopMetal2 stays empty for the chip. The
specification's static IR-drop limit is 3% per rail for this level.

.. list-table::
   :header-rows: 1
   :widths: 18 14 22 46

   * - Layer
     - Width
     - Pitch per net
     - Use
   * - Metal1
     - 0.44 um
     - 7.56 um
     - follow-pin rails on the row edges, VSS and VDD in turn
   * - Metal5
     - 1.04 um
     - 68.04 um
     - straps over the rows, VSS and VDD in turn every 34.02 um, each
       on a rail of its own net, the first VSS strap 7.56 um above the
       core's lower edge
   * - Metal5
     - 2.0 um
     - 12.0 um
     - macro grid over each memory, crossing its Metal4 supply pins
   * - TopMetal1
     - 2.2 um
     - 75.6 um
     - upright straps over the whole die, which carry the block's
       supply pins

Every rail is joined by a five-cut via stack to each TopMetal1 strap of
its net that crosses it. A rail under a Metal5 strap is joined to the
strap by single-cut stacks every 14.4 um instead, placed on the Metal2 to
Metal4 tracks, and the strap is joined to every TopMetal1 strap that it
crosses.

Metal5 is horizontal like the rails, so a strap can only be joined to the
rail that it covers. The straps are sized for signal routing, because
the rails and the TopMetal1 straps alone meet the IR limit almost twenty
times over (release 1.1 signed off at 0.159% on VDD and 0.139% on VSS).
The routing and IR figures below are from release 1.1's databases with
the grid rebuilt (runs, Metal5 straps over the rows).

.. list-table::
   :header-rows: 1
   :widths: 18 58 24

   * - Item
     - Derivation
     - Figure
   * - strap width
     - Metal5 tracks are 0.42 um apart, and one lies on each rail. A
       strap narrower than 1.06 um takes that track and one on either
       side. 1.04 um is the widest such strap, and it holds the 0.62 um
       landing of a TopVia1 cut.
     - 1.04 um, 3 tracks
   * - strap spacing
     - An odd number of rows, so that the nets alternate on their own
       rails. Nine rows make a near-square mesh with the TopMetal1
       straps (34.02 by 37.8 um) and take 3 of every 81 tracks. Global
       route used 18.65% of Metal5 on average, and its horizontal hot
       spots, 1 to 5 tracks over at the fifth iteration and none at the
       end, lie at the inner ends of the memories' pin edges.
     - 34.02 um, 3.7% of Metal5
   * - stack spacing
     - A strap joined to its rail in one piece gets one via array along
       its whole length, which no Metal2 to Metal4 wire can cross. Single
       cuts take one Metal2 and one Metal4 track each. They replace the
       five-cut stacks at the TopMetal1 crossings, so a rail under a
       strap needs at least five of them per 75.6 um, one every 15.1 um.
       At 14.4 um (30 Metal2 tracks) it gets 5.25, and global route keeps
       98.8% of the capacity of Metal2, the most used layer.
     - 14.4 um, 1 of 30 tracks
   * - IR drop
     - static, typical corner, release 1.1's 141.4 mW on its final
       database, TopMetal1 straps as ideal supplies
     - 0.159% on VDD, 0.139% on VSS, estimate

Decap cells
-----------

The kit's decap cells, ``sg13g2_decap_8`` and ``sg13g2_decap_4`` (35.47
and 17.92 fF at the typical corner, runs/decap-1.rst), are placed ahead
of detailed routing on 40% of the free sites, where the static drop is
largest, so that the router works around their Metal1. The other free
sites are left to the antenna diodes, the repair stage's cells and plain
fill, which goes in after routing. Placed as fill after routing, decap
cells would meet routed Metal1 and via landings that the router never
saw. The repair stage removes only plain fill, so the decap cells keep
their places.

Spare cells
-----------

Groups of spare cells stand on a regular grid over the rows, so that a
functional fix found after tape-out can be made in the metal layers
only. Each group holds what one typical fix of this design takes, and
the grid is fine enough that every register has a group within the
distance that such a fix can afford.

Two kinds of fix are expected. A wrong condition on an enable (a load
enable that misses a term, or uses a flag of the wrong polarity) is
mended at the gate that forms the enable, before it fans out to the
register's hold logic. An inverter and a two-input gate replace that
gate, or an AOI or OAI gate and an inverter where a term is added to
an AND-OR. A wrong choice of data or select takes a multiplexer, and a
wrong compare bit an XNOR gate. A missing register stage in a control
path (a strobe, a valid bit or a state bit that must come one cycle
later) takes one flop for each bit, clocked from the nearest leaf net of
the tree, and a buffer where the new flop takes over the loads of the
old one. Control paths carry one or two bits, so a group holds two
flops and the gates for one fix of each kind.

.. list-table::
   :header-rows: 1
   :widths: 30 12 18 40

   * - Cell
     - Count
     - Area (um2)
     - Use
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - 127.01
     - register stage, the design's own flop
   * - ``sg13g2_inv_1``
     - 2
     - 10.89
     - polarity
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - 29.03
     - enable terms
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - 18.14
     - a term added to an AND-OR
   * - ``sg13g2_xnor2_1``
     - 1
     - 14.52
     - compare bit
   * - ``sg13g2_mux2_1``
     - 1
     - 18.14
     - data or select choice
   * - ``sg13g2_buf_2``, ``sg13g2_buf_4``
     - 1 each
     - 23.59
     - loads of a new flop, a long wire
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 4 and 1
     - 36.29
     - inputs held, at most 8 loads each
   * - group
     - 19
     - 277.60
     -

Every flop of the design is a scan flop, and so are the spare flops.
Every input of a spare is tied low, except a flop's reset, which is tied
high as on the design's flops without reset. A spare flop's clock is
tied low, so it is no sink of the clock tree and stays out of the scan
chains, and its output is left open like every other spare output.

A fix adds its gates and two wires to a path, from the logic to the
group and back to the register. With the kit's slow Liberty views and
the flow's wire estimate of 0.173 fF/um, an inverter and a NAND2 at a
distance of d um add 0.144 + 0.0028 d ns, about 0.99 ns at 300 um (runs,
Spare cells). In sign-off's timing of release 1.1, 21,531 of the 22,692
setup endpoints (95%) have at least 1.0 ns of slack at the slow corner,
so a fix may add 1.0 ns, or 300 um of wire each way. Allowing 20% for
the routes' detours, a register may be at most 250 um from its nearest
spare flop and spare gate, counted between cell centres along x and y.

The grid has a pitch of about 200 um, which gives 12 columns of 185.5
um and 8 lines of 185.7 um over the core. A point of the core lies at
most (185.5 + 185.7) / 2 = 185.6 um from its grid point, which leaves
64 um for groups that stand off their points. Each group takes the legal
place nearest to its point, clear of the macros, their halos, the
interface strips and the channels, and a point on a macro gets no
group. Of the 96 points 19 lie on macros. The place stage on release
1.1's global placement gave the following (runs, Spare cells).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Figure
   * - groups
     - 77
   * - cells
     - 1,463
   * - area
     - 21,375 um2
   * - share of the standard cells at placement (1,435,029 um2)
     - 1.49%
   * - largest distance from a register to a spare flop, and to a
       spare gate
     - 227.2 um and 223.3 um

The utilization counts the spares. They are placed after global
placement and before the design repair, fixed, so that the legalizer
places the logic around them, and every spare other than a flop is
under dont_touch. A flop under dont_touch would stop the tree builder.
The scan chains are stitched before the spares exist.


Clocking and timing budgets
===========================

The core tree has the root gate at its root near the south edge, so the
gate's delay counts against the insertion limit. The AXI tree is delayed
at its root by a chain of buffers, so that its mean arrival on the routed
database matches the core tree's. The chain aims 0.15 ns before the core
mean as estimated from placement at the clock-tree stage, because routing
brings the core tree's long wires in about that much earlier while the
chain has almost no wire. The macros are clocked on the balanced tree with
no offset, because an early macro clock would use up the skew limit
between core and AXI.

The two clocks enter at pins of their own, so the core and AXI trees share
no buffer and a path between them gets no credit for common clock path.
Each such path bears the full 5% derate on both clock paths, about 0.19 ns
at the slow corner (runs/axi-tree-1.rst). Any AXI delay beyond the balance
adds to that on every path from AXI to core.

Each figure is measured on the release 1.1 database at the slow corner,
unless its row names another corner, and names the run that gave it. The
SRAM rows rest on the kit's Liberty views of the macros, which are models
and not measurements of this design, so they remain estimates. The core
period less the 0.22 ns setup uncertainty leaves 7.05 ns for a core path.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Budget
     - Derivation
     - Figure
   * - SRAM read path
     - 7.27 ns less 5.6 ns clock to output (slow corner with the 5%
       derate) less 0.22 ns uncertainty less up to 0.6 ns skew, for the
       wire to the capturing register and its setup, 0.85 ns
     - met by +0.923 ns after 5.56 ns clock to output (``B_DOUT[31]`` of
       ``u_dly_odd``), estimate (runs/async-1.rst)
   * - SRAM input hold
     - address and data pins need about 1.0 ns of hold at the slow corner,
       given by delay cells, as their setup is negative
     - 0.75 ns of hold at the slow corner and 0.30 ns at the fast corner
       (``A_DIN[28]`` of ``u_int_coef_b``), met by +0.127 and +0.053 ns,
       estimate (runs/signoff-5.rst)
   * - core insertion
     - root gate plus tree, against the specification's 2.7 ns
     - 2.081 ns (runs/signoff-5.rst)
   * - core and AXI skew
     - every core and AXI sink, macro clock pins included, against the
       specification's 0.6 ns
     - 0.415 ns (runs/signoff-5.rst)
   * - rx and tx
     - insertion 2.7 ns and skew 0.5 ns, the specification's limits
     - rx 1.063 and 0.132 ns, tx 0.420 and 0.015 ns (runs/signoff-5.rst)
   * - core reset release
     - recovery of every core flop and macro enable from the third-stage
       copies within 7.05 ns
     - 5.02 ns from the copy's clock pin to
       ``u_decimator/read_word[0]``, recovery met by +1.287 ns
       (runs/signoff-5.rst)
   * - resampler update
     - 24-bit add, carry and window select in one cycle of 7.05 ns
     - 6.35 ns from ``job_step`` to ``base``, met by +0.192 ns
       (runs/async-1.rst)
   * - frame strobe input
     - 7.27 ns less 3.3 ns input delay less 0.22 ns uncertainty, from the
       west pin to the edge-0 register, 3.75 ns
     - 0.63 ns from the pin, met by +2.320 ns (runs/async-1.rst)
   * - frame strobe fan-out
     - each stage has one cycle of 7.05 ns for at most the core width,
       about 1.9 mm, and stage 2 drives the pointers and the select
       registers of one filter
     - 5.20 ns from stage 2 to ``coef_address_b[1]`` of the
       interpolator, met by +1.295 ns (runs/async-1.rst)

The macro clock to output is 5.1 to 5.4 ns in the kit's slow Liberty
views at typical clock slew and load, and 5.56 ns with the derate on the
worst read path of the release 1.1 database. The read data is registered
in the cycle it appears, with no logic ahead of the register.
