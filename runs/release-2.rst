Release 1.1
===========

Release 1.1 of ``src_translator`` is commit ac2d8f1 with the database of its recorded full sign-off
runs (runs/signoff-5.rst, final stage folder ``final-a002365b1280``), which gave SIGNOFF PASS with
every own check passing. The tag ``v1.1`` names that commit. It replaces release 1.0
(runs/release-1.rst), whose database was not signed off.

Release runs
------------

The first release run was made on a clean clone of commit 1d982b5, which adds the lag settle check
of the testbench (runs/trim-tests-2.rst) and the records to 491e29d, on the same database. It took
2,214 s and failed on the record check alone::

   SIGNOFF FAIL src_translator (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
   FAIL  record       46 of 47 items passed, 0 s
           fail listed: 12 figures are not in runs/signoff.csv (--record writes them): bench_drift_settle_offset_0, bench_drift_settle_offset_1, bench_drift_settle_offset_2, bench_drift_settle_offset_3, bench_drift_settle_reads_0 and 7 more

The drift run of the newer testbench writes twelve figures of the lag settle check that the
recorded run of 491e29d could not write. Every other check passed, the bench, coverage and mutants
among them, with the new testbench.

A second release run, on a clean clone of 491e29d itself with -j 5 beside other runs, took 2,752 s
and failed on the record check too, because runs/signoff.csv at that commit still holds the record
of d64b525, written before the repair stage's rounds::

   FAIL  record       45 of 47 items passed, 0 s
           fail excepted_endpoints: 14358, recorded as 14354 (within 0.02)
           fail setup_slack_ns: 0.001151, recorded as -0.16934 (within 0.145)

A release commit must hold both the testbench and the record that its own recorded run wrote. So
``make signoff SIGNOFF_FLAGS="--record -j 6"`` was run again on a clean clone of commit ff22ab2,
which has the lag settle check, on the same database (runs/signoff-5.rst, Second record), and its
runs/signoff.csv was committed as ac2d8f1.

``signoff run signoff/src_translator.toml --release -j 12`` on a clean clone of ac2d8f1, on the
same database and alone on the machine, took 1,384 s::

   PASS  slack        39 of 39 items passed, 333 s
   PASS  electrical   19 of 19 items passed, 315 s
   PASS  drc          3 of 3 items passed, 1369 s
   PASS  record       59 of 59 items passed, 0 s
   SIGNOFF PASS src_translator: 30 passed; not applicable: frozen, rebuilt, levels, faults

Under the release bars every check passes, and the record check finds all 57 recorded figures
again.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Result
     - Record
   * - full sign-off runs, recorded
     - PASS: 29 passed, on 491e29d and on ff22ab2
     - runs/signoff-5.rst, runs/signoff.csv
   * - own checks: clock trees, accumulator path, four-state outputs, idle power
     - pass (core skew 0.415 ns, +0.375 ns single-cycle, every output known, idle 9.45%)
     - runs/signoff-5.rst
   * - Icarus restart run, RTL and final netlist
     - pass (6.2, 3.8 and 4.9 channel samples, 19,342 core cycles)
     - runs/signoff-5.rst, runs/restart-2.rst
   * - scan shift through every chain
     - pass (20 chains, 16,295 bits)
     - runs/signoff-5.rst
   * - views (``make views views-check``)
     - GDS, abstract LEF, Liberty for both modes at three corners, netlists with and without
       supplies, SPEF for three corners and both resolved SDC files, built and read back, 554 items
       passed, largest model difference -3.5 ps against 24.6 to 30.1 ps
     - doc/integration.rst
   * - integration notes
     - pins, clocks, budgets, resets, gate, scan, grid, SRAM pins, restart and idle power
     - doc/integration.rst

Noted at release
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - setup, slow corner
     - +0.0012 ns on ``step_eff[191]``, a register that the repair stage already clocks as late as
       its hold allows
   * - macro input slew, slow corner
     - ``u_int_coef_a`` ``A_DIN[29]`` 0.5930 ns, at most 0.5952
   * - test weaknesses
     - mutant survivors 1, 3, 11, 96 and 102 (runs/mutants-1.rst); the lag settle check is lopsided
       and runs in the drift run only (runs/trim-tests-2.rst)
   * - power corner
     - the power check runs at the typical corner only; SRAM power is an estimate
