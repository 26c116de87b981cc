Restart run with a line per stop
================================

The restart run (``+test=restart +seed=1``) stops and restarts rx, tx and core six times each, in
a shuffled order, with all eight channels enabled at the 32:1 filter ratio and a step of 1.0, and
compares every output sample with the reference model. The testbench now prints one ``RESTART``
line per stop and three figures, the largest match figure of each domain. The run's checks are those
of the earlier bench, with one check added, that every channel of every stop matches again within
eight channel samples by the figure below.

Both runs here are on the commit that adds this record (the RTL of 33fbefb with the two lines
rewritten for Icarus, below, and the bench's new lines).
``signoff run signoff/src_translator.toml --only design,bench -j 4`` passed, with 16 of 16 bench
items, and the check took 74 s, build included. Its note reads "the runs took
42 s in all; over 40 s makes gatesim and mutants slow". The ten runs timed one after another from
the same build add up to 41 s, of which the restart run takes 1.7 s and the drift and swap runs
16 s together. The lines added here cost only the work at the end of the restart run.

How the figures are taken
-------------------------

An rx or tx stop asserts the domain's reset at a random time, stops its clock up to two periods
later and releases the reset shortly after a falling edge once the clock runs again. The phase is
the time from the domain's last rising edge to the reset, and the core phase is the count of core
cycles since the release of ``core_rst_n``, modulo 8, at that moment or at the last core edge before
a core stop. The length of an rx or tx stop is the time in reset, also in periods of that domain.
The length of a core stop is the time with the clock off, also in core cycles not given. Long and
short core stops are requested at 1,500 to 2,200 ns and 150 to 450 ns, and the register reads made
during a stop lengthen both.

The match figure is the distance, in channel samples of 32 output slots, from the output slot of
the restart (``N_OUT`` read after the release) to the slot ``t_s`` of the channel's next
resynchronization, as read from ``SYNC_c``. The figure is 0 when the channel runs on through the
stop without a break. A stop is charged with a realignment when the channel is not running at the
release, or when its run breaks before the next stop can reach the output, taken as at once for a tx
stop and 16 slots after the start of an rx or core stop. Two stops in close succession can both be
charged with one realignment, which makes the figure an upper bound. Every output sample between
the restarts is compared with the model in any case.

The other domains' progress is read during the stop. An rx stop counts the samples seen at
``dac_data`` and the core cycles given. A tx stop counts the input slots taken (``N_IN``) between two
reads, and a core stop counts the samples offered on the rx side (``RX_OFFERED``) between two reads
and the samples seen at ``dac_data``. AXI answers register reads during every stop.

Verilator
---------

.. list-table::
   :header-rows: 1

   * - Stop
     - Domain
     - Phase
     - Length
     - Largest match (channel samples)
     - Other domains during the stop
   * - 0
     - core
     - core phase 2
     - long, 2,258.0 ns, 310 cycles
     - 0.0
     - ``RX_OFFERED`` +24 in 1,454 ns, 14 DAC samples
   * - 1
     - core
     - core phase 3
     - short, 869.0 ns, 119 cycles
     - 5.0
     - ``RX_OFFERED`` +3 in 58 ns, 5 DAC samples
   * - 2
     - rx
     - 50.2 ns after rx edge, core phase 3
     - 1,713.6 ns, 29.1 cycles
     - 6.3
     - 29 DAC samples, 236 core cycles
   * - 3
     - rx
     - 58.6 ns after rx edge, core phase 2
     - 1,706.1 ns, 29.0 cycles
     - 4.8
     - 29 DAC samples, 234 core cycles
   * - 4
     - rx
     - 16.3 ns after rx edge, core phase 7
     - 1,704.6 ns, 29.0 cycles
     - 6.2
     - 29 DAC samples, 234 core cycles
   * - 5
     - rx
     - 18.4 ns after rx edge, core phase 1
     - 1,679.9 ns, 28.6 cycles
     - 4.3
     - 28 DAC samples, 231 core cycles
   * - 6
     - core
     - core phase 2
     - long, 2,294.3 ns, 315 cycles
     - 0.0
     - ``RX_OFFERED`` +27 in 1,513 ns, 15 DAC samples
   * - 7
     - core
     - core phase 4
     - short, 861.7 ns, 118 cycles
     - 4.9
     - ``RX_OFFERED`` +3 in 58 ns, 5 DAC samples
   * - 8
     - tx
     - 23.5 ns after tx edge, core phase 2
     - 1,777.1 ns, 30.2 cycles
     - 0.0
     - ``N_IN`` +14 in 814 ns, 244 core cycles
   * - 9
     - rx
     - 26.0 ns after rx edge, core phase 1
     - 1,729.0 ns, 29.4 cycles
     - 0.0
     - 30 DAC samples, 238 core cycles
   * - 10
     - tx
     - 56.1 ns after tx edge, core phase 7
     - 1,767.0 ns, 30.1 cycles
     - 0.0
     - ``N_IN`` +14 in 814 ns, 243 core cycles
   * - 11
     - tx
     - 9.8 ns after tx edge, core phase 0
     - 1,726.8 ns, 29.4 cycles
     - 0.0
     - ``N_IN`` +14 in 814 ns, 238 core cycles
   * - 12
     - core
     - core phase 4
     - long, 2,258.0 ns, 310 cycles
     - 0.0
     - ``RX_OFFERED`` +27 in 1,454 ns, 4 DAC samples
   * - 13
     - rx
     - 30.9 ns after rx edge, core phase 7
     - 1,699.9 ns, 28.9 cycles
     - 0.0
     - 29 DAC samples, 234 core cycles
   * - 14
     - tx
     - 51.7 ns after tx edge, core phase 5
     - 1,794.6 ns, 30.5 cycles
     - 0.0
     - ``N_IN`` +14 in 814 ns, 247 core cycles
   * - 15
     - tx
     - 26.3 ns after tx edge, core phase 4
     - 1,798.4 ns, 30.6 cycles
     - 0.0
     - ``N_IN`` +14 in 814 ns, 248 core cycles
   * - 16
     - core
     - core phase 7
     - short, 854.5 ns, 117 cycles
     - 0.0
     - ``RX_OFFERED`` +3 in 58 ns, 5 DAC samples
   * - 17
     - tx
     - 31.3 ns after tx edge, core phase 1
     - 1,754.7 ns, 29.8 cycles
     - 0.0
     - ``N_IN`` +14 in 814 ns, 241 core cycles

Per channel, the figures of stop 2, the largest, run from 5.4 to 6.3 channel samples. The line of
stop 2 in the log reads::

   RESTART 2 rx: reset 50.2 ns after a rising rx edge at core phase 3, clock off 79.5 ns later,
   reset 1713.6 ns (29.1 cycles), clock off 1378.9 ns, 29 dac samples and 236 core cycles in the
   reset, N_OUT 2209 before and 2247 after, matched again after (channel samples) 6.2 6.3 5.4 5.5
   5.7 5.8 5.9 6.0

Icarus
------

``make -f mk/verify.mk icarus-restart`` first failed on the RTL of the trim before it simulated,
because Icarus 13.0 stops on two constructs that came in with the trim::

   rtl/src_resampler.sv:59: sorry: packed array parameters are not supported yet.

and then on line 746, where ``resyncs[c][6:0]`` selects bits of an array element with a loop index.
The RTL now holds ``PROGRESS_RATE`` as a flat 80-bit constant indexed by ``10 * code +: 10`` and the
selection as the cast ``7'(resyncs[c])``, which give the same logic. On that RTL the make target
passes in 36 s: ``FOUR STATE PASS: every output known in 37840 sampled core cycles after reset``,
``BENCH PASS``, and the table below.

The two simulators give different phases and lengths from the same seed (stop 1 is 869 ns in
Verilator and 1,509 ns in Icarus), so the Icarus run is a second sample of stops rather than a
repeat. The cause has not been looked into.

.. list-table::
   :header-rows: 1

   * - Stop
     - Domain
     - Phase
     - Length
     - Largest match (channel samples)
     - Other domains during the stop
   * - 0
     - core
     - core phase 2
     - long, 2,258.0 ns, 310 cycles
     - 0.0
     - ``RX_OFFERED`` +12 in 814 ns, 14 DAC samples
   * - 1
     - core
     - core phase 5
     - short, 1,508.9 ns, 207 cycles
     - 5.0
     - ``RX_OFFERED`` +0 in 58 ns, 6 DAC samples
   * - 2
     - rx
     - 13.6 ns after rx edge, core phase 7
     - 1,684.2 ns, 28.6 cycles
     - 6.2
     - 29 DAC samples, 232 core cycles
   * - 3
     - rx
     - 43.8 ns after rx edge, core phase 0
     - 1,676.7 ns, 28.5 cycles
     - 4.6
     - 29 DAC samples, 230 core cycles
   * - 4
     - rx
     - 1.5 ns after rx edge, core phase 7
     - 1,704.6 ns, 29.0 cycles
     - 6.2
     - 29 DAC samples, 234 core cycles
   * - 5
     - rx
     - 18.4 ns after rx edge, core phase 1
     - 1,679.9 ns, 28.6 cycles
     - 4.2
     - 28 DAC samples, 231 core cycles
   * - 6
     - core
     - core phase 4
     - long, 2,876.1 ns, 395 cycles
     - 0.0
     - ``RX_OFFERED`` +24 in 1,454 ns, 15 DAC samples
   * - 7
     - core
     - core phase 0
     - short, 1,501.7 ns, 206 cycles
     - 4.9
     - ``RX_OFFERED`` +0 in 58 ns, 5 DAC samples
   * - 8
     - tx
     - 40.3 ns after tx edge, core phase 0
     - 2,446.5 ns, 41.6 cycles
     - 0.0
     - ``N_IN`` +25 in 1,454 ns, 336 core cycles
   * - 9
     - rx
     - 58.0 ns after rx edge, core phase 1
     - 1,758.4 ns, 29.9 cycles
     - 0.0
     - 30 DAC samples, 242 core cycles
   * - 10
     - tx
     - 55.8 ns after tx edge, core phase 1
     - 2,407.0 ns, 40.9 cycles
     - 0.0
     - ``N_IN`` +25 in 1,454 ns, 331 core cycles
   * - 11
     - tx
     - 24.3 ns after tx edge, core phase 4
     - 2,396.1 ns, 40.7 cycles
     - 0.0
     - ``N_IN`` +24 in 1,454 ns, 330 core cycles
   * - 12
     - core
     - core phase 2
     - long, 2,258.0 ns, 310 cycles
     - 0.0
     - ``RX_OFFERED`` +15 in 814 ns, 5 DAC samples
   * - 13
     - rx
     - 37.9 ns after rx edge, core phase 7
     - 1,699.9 ns, 28.9 cycles
     - 0.0
     - 29 DAC samples, 234 core cycles
   * - 14
     - tx
     - 57.9 ns after tx edge, core phase 7
     - 2,434.6 ns, 41.4 cycles
     - 0.0
     - ``N_IN`` +25 in 1,454 ns, 335 core cycles
   * - 15
     - tx
     - 40.9 ns after tx edge, core phase 0
     - 2,438.3 ns, 41.5 cycles
     - 3.8
     - ``N_IN`` +25 in 1,454 ns, 336 core cycles
   * - 16
     - core
     - core phase 5
     - short, 1,494.4 ns, 205 cycles
     - 5.0
     - ``RX_OFFERED`` +0 in 58 ns, 6 DAC samples
   * - 17
     - tx
     - 51.4 ns after tx edge, core phase 5
     - 2,424.1 ns, 41.2 cycles
     - 0.0
     - ``N_IN`` +24 in 1,454 ns, 333 core cycles

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Verilator
     - Icarus
     - Limit
   * - Largest match after an rx stop (channel samples)
     - 6.3
     - 6.2
     - 8
   * - Largest match after a tx stop (channel samples)
     - 0.0
     - 3.8
     - 8
   * - Largest match after a core stop (channel samples)
     - 5.0
     - 5.0
     - 8
   * - Core cycles for 18 restarts (``restart_cycles``)
     - 15,264
     - 19,430
     - 50,000
   * - Unknown outputs
     - not checked (two-state)
     - none
     - none
   * - Verdict
     - BENCH PASS
     - BENCH PASS, FOUR STATE PASS
     -

No tx stop of the Verilator run broke a channel's run, so its tx figure of 0.0 tests only that the
output goes on matching the model after a tx restart. The realignment after a tx stop was reached
once, by stop 15 of the Icarus run. The specification says that every rx or tx stop makes each
channel restart a RUN segment, but in both runs rx stops 9 and 13, and every tx stop except stop 15
of the Icarus run, left the channels running with no mismatch. rx stops of the same length (about
29 periods) did both, and the cause has not been looked into. Long core stops gave no realignment
in either simulator.

Drift run with tracking on
--------------------------

The same sign-off run gave these figures for the drift run (``+test=drift +seed=8``), in which tx
runs 0.25% slower than rx (f). The expected trim is 2^22 times the true step less ``STEP``. Channel 2
has ``STEP`` at exactly s = 2, so its expected trim is s f 2^22 itself. The other channels have
``STEP`` set off by -0.5%, +0.5% and -1%, so that their buffers drift both ways, and their expected
trim adds that offset to s f 2^22.

.. list-table::
   :header-rows: 1

   * - Channel
     - D
     - U
     - Final trim
     - Expected trim
     - Windows
     - Windows at the bound
   * - 0
     - 32
     - 32
     - -24,800
     - -21,129
     - 20
     - 0
   * - 1
     - 32
     - 32
     - 21,632
     - 20,920
     - 20
     - 0
   * - 2
     - 32
     - 64
     - 17,200
     - 20,972
     - 10
     - 0
   * - 3
     - 64
     - 32
     - -25,824
     - -21,236
     - 20
     - 0

The longest gap between two reads of a channel's ``TRIM_c`` was 228 core cycles, against a window
of at least 4,096. The buffers were watched for 617,834 ns after every channel ran, and the run took
85,624 core cycles from there to the end of its checks, with no buffer limit reached and no
realignment. The final trims are 82% to 122% of the expected ones, because 20 windows at U = 32
(about 320 updates) are far fewer than the 600 to 1,400 updates that the specification gives for
settling. The run does not hold the final trim to the expected value.

Not covered
-----------

- The final-netlist Icarus run is not in this record. It needs the routed database of the RTL with
  the trim. The last one passed on the final netlist of commit da7fef0, before the trim
  (runs/signoff-3.rst).
- The 16-slot allowance for the reach of an rx or core stop is taken from the Icarus run, where the
  earliest break after an rx stop came 27 slots after its start, and not from a derivation. A
  later change that brings breaks closer could make the added check charge a stop with its
  successor's realignment.
- Stops often follow one another within a few slots (stop 3 starts 12 slots after the release of
  stop 2), because the earlier check returns as soon as every channel is running, and the break of
  an rx stop reaches the output some 30 slots later. The earlier per-stop check then compares the
  realignment with the later stop's release, and only the added check counts it from both.
- After a short core stop the two reads of ``RX_OFFERED`` are 58 ns apart, so its count of 3 shows
  little. The bench checks rx progress only for long core stops, and the other domains' progress
  during rx and tx stops only when the requested length is over 400 ns.

After the testbench speed-up
----------------------------

The testbench change of runs/bench-3.rst shortens the bring-up and moves the randomly placed stops
by a few cycles, so the tables above are those of the bench before it. On the bench after it
(``signoff run ... --only design,bench,coverage`` of that record) the restart run passes with
15,164 core cycles and the largest match figures rx 6.3, tx 0.0 and core 4.8 channel samples, and
``make -f mk/verify.mk icarus-restart`` passes both checks.

