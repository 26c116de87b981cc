Time-out at the edge where the core clock resumes
=================================================

A memory write to a coefficient bank, and a ``STICKY`` write, that timed out while the core clock was
stopped were answered SLVERR and still done when the clock resumed at the time-out edge. The AXI
side drops the unit's request (``write_drop`` on ``write_timeout``), or leaves ``WRITE_STICKY`` and
clears ``sticky_clear``, at edge E + 512, and the first edge of the resumed core clock is that same
edge. It samples the request or clear as it stood before the edge, so the decimator and the
interpolator started the write and the resampler applied the clear while the slave presented
SLVERR. The mixers take a request only one core edge after they first see it, which hides the case
while the clock stays stopped from before the request. A mixer that has seen the request once
before the clock stops still starts it at the time-out edge.

The mend (commit 1fbf868) gives each unit an expiring flag from ``src_control``, set in the cycle
before the time-out edge of the request that it holds, and every unit starts no request while its
flag is set. The ``STICKY`` clear is withheld in the same cycle. A write that a unit starts before
the time-out edge sets done on that edge, so the slave sees it at the time-out edge and answers
OKAY. The mend does not depend on what the unit saw before the clock stopped, which a second look
at the request (as in the mixers) would.

Test
----

The ports run has a new case, ``port_timeout_edge`` (commit bdf97b7). It writes one word of
``DEC_COEF_A``, ``INT_COEF_A``, ``DOWN_TABLE`` and ``UP_TABLE`` and writes 0xFFFF to ``STICKY`` with
bits 2, 3, 8 and 9 set, in eleven trials each. Trials 0 to 2 stop the clock before the write and
resume it at E + 511, E + 512 and E + 513. Trials 3 to 10 keep it running at the write, stop it after
core edge 0 to 7 counted from E, and resume it at E + 512. The answer must agree with the word or
``STICKY`` read afterwards, SLVERR must come exactly 512 cycles after the held request, and trials 1
and 2 must end with SLVERR.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - RTL
     - Ports run (Verilator, seed 9)
     - Disagreements
   * - 1fbf868^ (before the mend)
     - ``BENCH FAIL: write to DEC_COEF_A word 19, clock back at axi edge E + 512 (trial 1): answered
       SLVERR, but the write was done``
     - 18: decimator and interpolator in trials 1 and 3 to 7, down and up mixers in trial 8,
       ``STICKY`` in trials 1 and 3 to 5
   * - 1fbf868
     - BENCH PASS, 18 writes answered OKAY and done, 37 SLVERR and not done
     - 0

The disagreements were counted with a copy of the bench whose failure task goes on after the first
failure. ``make -f mk/verify.mk timeout-edge-bad`` builds the bench on three copies of the RTL, each
with one part of the mend undone (tests/cases/timeout_edge), and each fails the ports run on the line
of its expected file: the decimator in trial 1, the down mixer in trial 8 and ``STICKY`` in trial 1.

On 1fbf868 with the new case, ``signoff run --only design,bench,coverage,mutants`` passed: 12 runs
in 36 s, coverage and mutants, with the same five survivors as before. One new mutant was drawn in
the mend (``int_host_expiring`` stuck at 1) and the workload run caught it. ``make
check-reset-crossings`` lists the flags' crossings from the AXI engines' state and timers into the
units and the resampler with their reasons and passes with 0 failures. Its bad case still fails.

Not covered
-----------

A write that waits for a busy macro, while channels run, and is then left by a core clock stop
until the time-out edge is mended by the same flag but not tested, because no trial runs channels
during the write. Reads are not tested at the time-out edge, since a read changes nothing.
