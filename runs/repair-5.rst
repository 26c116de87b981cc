Repair stage with clock delay and undone far moves
===================================================

The repair stage of commit 85e3a0d (flow/eco.tcl) ran on the release 1.3 detailed route (folder
``route-702484e32c37``, RTL of commit dfbb9e9) with ``make eco`` at 8 threads, into folder
``eco-b437ea795595``. Each round reads the extraction of the round before with the slow corner's
capacitance scaled by 1.12, the view in which the stage's figures have matched sign-off's
(runs/signoff-5.rst).

What changed in the stage
-------------------------

The reading of the detailed route (runs/timing-1.rst) and of the stage's earlier rounds
(runs/repair-4.rst) gave two causes:

- The setup repair sized up gates and registers of the interpolator's add in place, and the
  legalizer, which keeps every other cell locked, then moved them 30 to 112 um to the nearest free
  sites: ``new_low_q[9]`` (sdfrbpq_1 to _2) 111.6 um, ``_18871_`` 85.4 um, ``_18869_`` (inv_1 to
  inv_4) 80.8 um. Their nets were then much longer than the repair had timed them, and setup fell
  each round.
- The add itself, 41 levels from ``new_low_q`` to ``z_q``, is captured by registers whose clock
  arrives about 0.2 ns earlier than that of the registers launching into it, while the paths that
  the ``z_q`` registers launch had +0.48 ns.

The stage now does three things more in each round:

- Clock delay by rule: each register whose setup slack at D is under the target (0.06 ns), whose
  own paths keep the target and whose hold slack at D keeps the hold target (0.03 ns) after a shift
  of 0.12 ns, moves with the others of its leaf net to a new net behind one ``sg13g2_buf_8``.
  Measured in memory on the detailed route, one such buffer moved the capture by 0.08 to 0.09 ns.
- Room: the decap cells in the row of a new or resized cell, within 6 um of it, are removed before
  legalization.
- Far moves undone: a resized cell that the legalizer moved more than 10 um gets its old master and
  place back, and the new and resized cells are legalized again around it.

In round 2 of a first run of these changes (folder ``eco-bc59a497cfc2``, without the undoing) the
second design repair stopped the stage with RSZ-0074, "Failed to build tree from global routes for
pin 'u_interpolator/_22878_/Y' ... found route to 1 pins, expected 3", on a net that the setup
repair had just changed. That repair is now run under ``catch``: a stop is logged and ends only that
repair, and the round's end report counts every electrical miss left. It did not stop in the run
below.

Rounds
------

Figures from the stage's logs (``eco: round`` lines) and reports (``eco_after_N.txt``,
``eco_electrical_N.txt``), slow corner with capacitance x 1.12 for setup, all three corners for
hold:

.. list-table::
   :header-rows: 1

   * - Round
     - Changes
     - Setup (ns), worst endpoint
     - Hold (ns)
     - Over 96% of a limit
   * - detailed route
     -
     - -0.143, ``u_resampler/base[59]``
     - +0.014
     -
   * - 1
     - 25 design-repair buffers, 1 long-wire buffer, 19 hold buffers, 3 weak gates sized up and 5
       buffered, 16 clock buffers for 27 registers (``base`` and ``z_q``), 9 gates sized up by the
       setup repair of which 2 were undone, 23 decap cells removed
     - +0.006, ``u_resampler/base[111]``
     - +0.035
     - 3: two capacitances at 96.8% and 96.3%, one fanout of 9 against 8
   * - 2
     - 1 design-repair buffer (the fanout), 1 hold buffer, 1 weak gate sized up and 1 buffered,
       6 clock buffers for 6 registers, 1 resize undone, 5 decap cells removed
     - +0.038, ``u_interpolator/z_q[9]``
     - +0.054
     - 2: the two capacitances
   * - 3
     - 2 clock buffers for ``z_q[9]`` and ``z_q[2]``; then the setup repair stopped the session with
       RSZ-0074, "Failed to build tree from global routes for pin 'u_interpolator/_18942_/X' and net
       'u_interpolator/_11755_' ... found route to 1 pins, expected 2"
     - nothing written
     -
     -
   * - 4 (trim stage)
     - 2 clock buffers for ``z_q[9]`` and ``z_q[2]``, moved 59.5 and 35.6 um by legalization; the
       setup repair and the second design repair each stopped with RSZ-0074 and were logged
     - +0.061, ``u_interpolator/z_q[5]``
     - +0.054
     - 2: the two capacitances

Round 3 stopped the stage's make recipe. The recipe (Makefile, commit b053d3b) now ends the rounds
at a round that stops with an error, keeps the database and parasitics of the round before (a
stopped round writes nothing) and notes the stop in ``results/eco_stopped``. The folder
``eco-b437ea795595`` was completed by that rule by hand (the note, ``seconds`` up to the stop,
3,615 s, and ``done``) rather than run again, since its inputs, and so its key, are the same and its
three rounds had run to the stop. The new trim stage (flow/trim.tcl, folder ``trim-992440078944``)
then ran round 4 of flow/eco.tcl on round 2's database, with ``repair_timing`` stops caught and
logged. Its setup repair and second design repair both stopped with RSZ-0074 on their first net,
so round 4's only changes are the two clock buffers, and it met the stage's setup and hold targets.

The two capacitances over 96% are the release 1.2 stop test's share, deferred; both lie under
97%, the share of ``make check-electrical-margin``. The stage's RSZ-0074 stops come from its own
incremental global route, which in round 2 and later does not reach every pin of nets that an
earlier round had rerouted; this was not traced further.

The clock buffers follow one rule, so the registers they delay are all at the ends of the two
long paths: 27 in round 1 (``base`` words of the resampler's accumulator update and ``z_q`` of the
interpolator's add), 6 in round 2, 2 in round 4. No register was refused for lack of room on its
own paths or its hold.

Correlation on the release 1.3 flow
-----------------------------------

``make correlate`` on the release 1.3 global route (folder ``grt-15bdc4bac8ca``) and its detailed
route, before the repair stage:

::

   PASS endpoints: 100 of 100 found on the routed side
   FAIL window: 5 of 100 within 0.1 ns
   PASS bias: mean difference -0.211 ns

The estimate stays pessimistic on average, as the release 1.2 target asks, and the window is still
missed (3 of 100 on release 1.2, runs/correlation-1.rst). The worst endpoint, ``base[59]``, reads
-0.301 ns estimated and -0.143 ns extracted. The row stays in tb/pending.
