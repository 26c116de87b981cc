Testbench run time
==================

The ten runs took 35 to 39 s one after another on the committed testbench (ee64dd6), depending on
the load of the machine, against the bench rule's 40 s. They now take 10.1 s, where the old build
took 38.5 s, each run timed in turn with both builds. Every run keeps its checks, and coverage and
mutants are unchanged.

Cause
-----

Most of the time went into Verilator's timing scheduler, not into the design or the model. A
profile (perf) of the workload run showed about 40% in the timing scheduler, 22% of it in
``VlTriggerScheduler::resume`` and ``moveToResumeQueue``, and 11% in the trigger evaluation,
against less than 30% for the design's logic. The generated ``timing_resume`` visits every wait condition of the bench at each
evaluation, whether a process waits on it or not. The bench had 173 of them, and 147 were the
``busy`` and ``go`` flags of its task stubs, which change only when a stub is called.

Fix
---

Stubs and services now wait on three shared events (``stub_free``, ``stub_call`` and
``stub_done``) and check their own flag before and after each wait, so that no wakeup is lost. The
handshakes take no simulated time, as before. Under callgrind the workload run needs 0.80 G
instructions instead of 3.10 G.

Simulated time was also cut where nothing was checked:

* A bulk load (tables, coefficient banks) presents its next write in the cycle after the last
  response, which the slave accepts. A word takes 5 axi cycles instead of 6, and the bring-up of
  eight channels ends at 79.0 us instead of 93.8 us.
* The idle run enables no channel and loads no memory word. The clockgate run loads the banks of
  channels 0 and 1 only, the two it enables. The model's loaded-word mask still fails any read of
  a word that was not written.
* The swap run checks the decimated index of channel 0 every 1 us instead of every 20 us before
  its last swap.
* In the clockgate run the 22 rx cycles of FIFO fill before a gated drop are kept only after the
  rx reset. At the other 30 calls the gate has been closed for over 40 tx cycles, so the input
  FIFO is already full.

The earlier bring-up moved the ratios run's loud window to another part of the loud tone's
period, in which the decimator saturated only downwards, and branch coverage fell to 99.00%. The
loud tone is now 0.004 cycles per sample higher, so that the 30 us window holds a few periods and
the decimator saturates both ways again. The drift run keeps its length (617.8 us), and ``make -f
mk/verify.mk drift-bad`` still fails on both emptying channels::

   [533616.7 ns] drift: channel 3 underflowed, 452.4 us into the run
   [577757.8 ns] drift: channel 0 underflowed, 496.5 us into the run
   BENCH FAIL: drift: buffer limit reached, STICKY 0900 at 704363.3 ns

Results
-------

Walltimes are from each run's last line, taken in turn for the old and the new build.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated before
     - Simulated after
     - Walltime before
     - Walltime after
   * - swap
     - 1076 us
     - 1059 us
     - 9.78 s
     - 2.30 s
   * - drift
     - 717 us
     - 705 us
     - 7.47 s
     - 2.13 s
   * - axi
     - 521 us
     - 510 us
     - 4.19 s
     - 1.21 s
   * - clockgate
     - 388 us
     - 307 us
     - 4.27 s
     - 0.83 s
   * - rates
     - 419 us
     - 368 us
     - 2.98 s
     - 0.91 s
   * - resets
     - 344 us
     - 322 us
     - 2.64 s
     - 0.91 s
   * - restart
     - 243 us
     - 230 us
     - 2.38 s
     - 0.83 s
   * - ratios
     - 278 us
     - 257 us
     - 2.56 s
     - 0.62 s
   * - workload
     - 150 us
     - 135 us
     - 0.98 s
     - 0.28 s
   * - idle
     - 136 us
     - 47 us
     - 1.22 s
     - 0.10 s
   * - total
     - 4272 us
     - 3940 us
     - 38.5 s
     - 10.1 s

``signoff run signoff/src_translator.toml --only design,bench,coverage`` passes with 99.44% of
lines and 99.17% of branches, and the same list of uncovered points as before. The Icarus restart
run (``make -f mk/verify.mk icarus-restart``) passes both its checks, in 32 s where the old
testbench takes 48 s. ``--only mutants`` catches 26 of 30 mutants over all modules and 18 of 20 in
control logic, with the same six survivors as before (1, 3, 11 and 27, and 96 and 102), in 556 s.

The restart run's figures moved a little (15,164 core cycles for the 18 restarts instead of
15,264, largest core match 4.8 channel samples instead of 5.0), because its stops fall at other
phases now that the bring-up is shorter. Gate-level runs were not made.
