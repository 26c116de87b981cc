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

Layout
------

The mended RTL went through the whole flow (``make final`` at 8 threads). Synthesis mapped the
resampler afresh, although its RTL had not changed (504,108 um2 against 500,185 um2 in release
1.3), and the base registers came out slow from placement on:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Core setup WNS (ns)
     - placement
     - global route
     - detailed route, extracted
     - repair round 1
   * - release 1.3 (RTL dfbb9e9)
     - -0.547
     - -0.301
     - -0.143
     - +0.006
   * - 1fbf868
     - -0.870
     - -0.618
     - -0.718
     - -0.698
   * - 9bda174
     - -0.357
     - -0.265
     - -0.173
     - -0.167

On 1fbf868 the worst path ran from ``job_mu[1]`` through the fraction carry (5.56 ns) and then
through a chain of ``nor3``, ``nand4`` and a fanout-8 ``xnor2_1`` to ``base[14]`` (9.18 ns). Synthesis
had folded the multiplexer that the carry drives into the +1 carry chain of the read point, so the
chain's lookahead followed the carry. The setup repair of round 1 found nothing to size on it
(RSZ-0075 on every driver of the path) and left -0.698 ns, so the run was stopped in round 2.

Commit 9bda174 keeps the two candidates of each carry select (``base_stay`` and ``base_step``,
the count and the shortage test) as nets with a keep attribute, so that the carry reaches the
register through one multiplexer. At placement the base registers are no longer among the worst
endpoints, which are now ``u_up_mixer/term[32]`` (-0.36 ns), ``u_resampler/v2_i[3]`` and
``u_interpolator/z_i[0]``, and global route reads -0.265 ns with one hold miss of -0.026 ns before
repair. The detailed route (folder ``route-7d2e4cbb6201``, 4,690 s, no violation left by the
router) read -0.173 ns extracted at ``u_interpolator/z_i[0]``, near release 1.3's -0.143 ns.

Repair stage
------------

Each row below is a run of the repair stage on ``route-7d2e4cbb6201``, with the stage's own timing
of its extraction (``eco: round`` lines of its logs, slow corner for setup, fast for hold):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Folder, flow/eco.tcl
     - round 1
     - round 2
     - round 3 and trim
   * - ``eco-b64fd60bee43``, as in release 1.3
     - -0.167 / -0.008
     - -0.210 / +0.052
     - cut by the end of a session
   * - ``eco-be7e0fc9881e``, buffer rule and row room
     - -0.154 / -0.007
     - -0.108 / +0.051
     - stopped in round 3
   * - ``eco-be415baf606f``, also far-moved clock buffers taken out
     - -0.226 / -0.007
     - stopped
     -
   * - ``eco-6a4fb09c04ad``, also clock delay sized to the need (commit a9fa889)
     - -0.114 / -0.007
     - -0.034 / +0.051
     - +0.064 / +0.051, trim +0.064 / +0.051

Setup and hold in ns, worst of the core clock's paths. What each run showed:

- ``eco-b64fd60bee43``: the path to ``u_interpolator/z_q[4]`` lost 0.17 ns in round 2 because the
  weak-stage rule put a second buffer in front of the buffer that round 1 had put after the
  ``a221oi_1`` at ``_19007_``, whose only load it was (read from the round's database in a session of
  its own). The stage now leaves such a gate alone.
- The same runs' logs show that new hold and clock buffers were legalized 45 to 170 um away. The
  stage made room by removing decap cells in the row of a new cell's lower edge, but a new cell
  stands where the repair put it, seldom on a row, so mostly resized cells got room. A new cell is
  now counted in the row of its centre, and that row's neighbours make room too (201 decap cells
  removed in round 1 against 8). Clock buffers still moved 38 to 69 um in the interpolator: within
  20 um of ``z_q[4]`` and ``z_i[0]`` the cells are 83% and 94% logic by area, the rest decap and
  fill (read from the detailed route's database).
- ``eco-be415baf606f`` took the far-moved clock buffers out again (6 of 11 in round 1) and lost
  their shift: -0.226 ns, so that change was dropped. Release 1.3's layout also met with clock
  buffers moved 36 to 60 um (runs/repair-5.rst).
- ``eco-be7e0fc9881e`` gained about 0.05 ns a round, one clock buffer of 0.08 to 0.1 ns a register
  a round, and in round 2 refused ``z_q[3]`` for lack of room on its own paths; it was stopped in
  round 3. The stage now gives a register as many buffers as its setup slack needs at 0.08 ns each,
  bounded by its own paths and hold at 0.12 ns each and by three (commit a9fa889).
- ``eco-6a4fb09c04ad`` gave 29 registers 31 buffers in round 1 (``z_i``, ``z_q``, five resampler
  registers) and 18 in round 2; ``u_up_mixer/low_q[23]``, at the end of ``z_q[3]``'s own paths, took
  one too, and in round 3 ``z_q[4]``, refused in round 2 with +0.176 ns on its own paths, had +0.247
  and took its buffer. Round 3 met setup and hold; one fanout of 9 against 8 kept the stop test
  from passing, and the trim round mended it (+0.064 / +0.051 ns, 0 electrical misses at 96%).
  The make that drove this stage's rounds ended during round 2, when the processes of another run
  were stopped; round 2's session ran to its end, round 3 was run by the recipe's own command, and
  the stage's end marks were written as the recipe writes them, before ``make final`` went on with
  the trim stage. Its round 1 gave the same figures as that of a second run with the same rounds
  (-0.114 / -0.007 ns), which was stopped in round 2.
- The final stage of that database stopped in its report with PSM-0069: four interpolator cells
  (``_19131_``, ``_19239_``, ``_19403_``, ``_19640_``) stood flipped in their rows, VDD pin on the
  VSS rail. Each was a resize that the repair stage had undone, giving back the old master and
  place but not the old orientation. A new stage, flow/orient.tcl (commit 41d3a1c), turns every
  standard cell to its row's orientation and routes the turned cells' nets again: 4 cells and
  11 nets on this layout. The repair stage's undo itself is unchanged, since any edit of
  flow/eco.tcl runs the stage again.

Sign-off of the layout
----------------------

The orientation stage (folder ``orient-66d81f974bbb``, 890 s, no router violation) and the final
stage (``final-6197c0e8c133``) ran, and ``make signoff SIGNOFF_FLAGS="--record -j 10"`` ran on a
clean clone of commit 6f11f68 inside the project's parent folder, with ``build`` linked to the same
stage folders. ``make views views-check`` on the same database read every view back (554 items
passed). The layout is not signed off, for two clock-tree misses:

- Sign-off's clocks check fails 2 of 28 items, the clock slew at
  ``u_down_mixer/table_word[11]$_DFF_P_/CLK``: 225.04 ps against 150 ps at the typical corner, in
  both modes (also seen alone with ``--only clocks --out build/signoff/clk14``). The clock tree
  builder hung this register on ``clknet_8_28__leaf_core_gclk``, a net of the tree's upper level
  whose other loads include leaf buffers about 100 um from the register, so its edge is slow.
  The repair stage's and trim round's logs do not name that net.
- ``make check-clock-tree`` fails the core tree's skew: 0.666 ns from
  ``u_decimator/dec_q[10]`` to ``u_interpolator/z_q[13]`` against the specification's 0.6 ns. The
  latest sinks are the ``z_q`` registers behind the repair stage's chained clock buffers (latest
  arrival 2.303 ns, within the 2.7 ns insertion limit). The stage bounds a register's clock delay by
  its own paths and hold, but not by the tree's skew, and three buffers moved up to 85 um by the
  legalizer gave more than the 0.12 ns each that the bound assumes.

The run took 4,042 s and ended ``SIGNOFF FAIL src_translator (not signed off): 28 passed; failed:
clocks``. Every other group passed, the goals among them:

.. list-table::
   :header-rows: 1

   * - Item
     - This run (6f11f68)
     - Release 1.3 (runs/signoff-6.rst)
   * - setup, slow corner
     - +0.0652 ns
     - +0.0606 ns
   * - hold, fast corner
     - +0.0508 ns
     - +0.0536 ns
   * - static IR drop
     - 0.140%
     - 0.187%
   * - power, typical corner
     - 141.4 mW
     - 142.8 mW
   * - cells at synthesis, logic cells counted
     - 91,912, 79,370
     - 92,004, 79,600
   * - cell area, wire length
     - 1.6235 mm2, 5.154 m
     - 1.6251 mm2, 5.227 m
   * - DRC, LVS, routing
     - pass (DRC 4,027 s)
     - pass

The own checks of the same run passed apart from the core skew: accumulator path +0.427 ns,
four-state outputs known in 57,562 sampled core cycles, idle power 9.69% of the full load,
electrical margin within 97% at both corners, reset crossings with 0 failures, Icarus restart on
the RTL and the final netlist at 5.2, 4.9 and 4.5 channel samples over 40,174 cycles, scan shift
through 20 chains (16,299 bits). runs/signoff.csv is not renewed from this run, since the layout is
not signed off, and keeps release 1.3's figures.

Both misses are for the next layout of this RTL. The repair stage needs a bound on each register's
clock delay from the tree's earliest sink and the skew limit, read from the arrivals of the round,
and the shift bound per buffer has to allow for a buffer that the legalizer moved away. The
register on the upper-level net needs a leaf of its own, or a move to a nearby leaf net, before the
repairs on the routed database.

Not covered
-----------

A write that waits for a busy macro, while channels run, and is then left by a core clock stop
until the time-out edge is mended by the same flag but not tested, because no trial runs channels
during the write. Reads are not tested at the time-out edge, since a read changes nothing.
