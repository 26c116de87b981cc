Release 1.0
===========

Release 1.0 of ``src_translator`` is the database of the recorded full sign-off run of commit
d64b525 (runs/signoff-4.rst, final stage folder ``final-60d2eb941dff``). It is not signed off:
setup and electrical stay open. No tag was set, since the release is not signed off, so this record
names the commit. The later commits change the repair stage and the documents only; the repair
stage's next database has not been through a full run.

Release run
-----------

``signoff run signoff/src_translator.toml --release -j 7`` on a clean clone of d64b525, on the same
database, took 2,679 s::

   SIGNOFF FAIL src_translator (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, faults
   FAIL  slack        38 of 39 items passed, 367 s
           fail setup/func/slow_1p08V_125C: -0.16934 ns (at least 0), u_control/step_write[7]$_DFF_PN0_/Q to u_resampler/step_eff[191]$_DFF_PN0_/D; 2 of 22566 endpoints miss, by 0.2035 ns in all
   FAIL  electrical   13 of 19 items passed, 363 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_interpolator/u_int_coef_a/u_macro/A_DIN[25] 0.6046 ns (at most 0.5952), u_interpolator/u_int_coef_a/u_macro/A_DIN[29] 0.6039 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout40618/X 333.7 fF (at most 300)
   PASS  record       47 of 47 items passed, 0 s

Under the release bars the two open items fail, and the record check finds every figure of the
recorded run again. The other 26 checks pass as in the recorded run, DRC (no marker), LVS, IR drop,
power, equivalence, gate-level simulation and mutants among them.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Result
     - Record
   * - full sign-off run, recorded
     - OPEN: 27 passed, slack and electrical open
     - runs/signoff-4.rst, runs/signoff.csv
   * - own checks: clock trees, accumulator path, four-state outputs, idle power
     - pass (core skew 0.397 ns, +0.376 ns single-cycle, every output known, idle 9.45%)
     - runs/signoff-4.rst
   * - Icarus restart run, RTL and final netlist
     - pass (6.2, 3.8 and 4.9 channel samples, 19,342 core cycles)
     - runs/restart-2.rst
   * - scan shift through every chain
     - pass (20 chains, 16,295 bits)
     - runs/signoff-4.rst
   * - views (``make views views-check``)
     - GDS, abstract LEF, Liberty for both modes at three corners, netlists with and without
       supplies, SPEF for three corners and both resolved SDC files, built and read back, 554 items
       passed, largest model difference -3.4 ps against 24.6 to 30.1 ps
     - doc/integration.rst
   * - integration notes
     - pins, clocks, budgets, resets, gate, scan, grid, SRAM pins, restart and idle power
     - doc/integration.rst

Open at release
---------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - setup, slow corner
     - -0.169 ns on ``step_eff[191]`` and -0.034 ns on ``step_eff[119]``, from the AXI-side
       ``STEP_c`` registers through the 24-bit add of step and trim
   * - macro input slew, slow corner
     - ``u_int_coef_a`` ``A_DIN[25]`` 0.6046 ns and ``A_DIN[29]`` 0.6039 ns, at most 0.5952
   * - capacitance, slow and typical corners
     - ``fanout40618/X`` 333.7 fF and 300.4 fF, at most 300
   * - test weaknesses
     - mutant survivors 1, 3, 11, 27, 96 and 102 (runs/mutants-1.rst); the drift run's STEP write
       timing rests on the branch window (runs/trim-tests-1.rst)
   * - power corner
     - the power check runs at the typical corner only; SRAM power is an estimate

The CI dry run of aa39f2d on a clean clone passed in 1,822 s with the flow and sign-off runs of
this release beside it, and the landing CI run before it took 1,506 s. Both are over the
requirements' 20 minutes, most of it global placement (about 13 minutes) and the mutants check
(about 6 minutes).
