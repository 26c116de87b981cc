Recorded full sign-off of release 1.3
=====================================

``make signoff SIGNOFF_FLAGS="--record -j 10"`` ran on a clean clone of commit e21f38d, with
``build`` linked to the stage folders of the same content keys: route ``route-702484e32c37``
(RTL of commit dfbb9e9), repair stage ``eco-b437ea795595`` and trim stage ``trim-992440078944``
(runs/repair-5.rst), final ``final-ee461eda1313`` (493 s). Sign-off, the own checks and the Icarus
runs ran side by side, with ``make views views-check`` beside them, and the whole target took
3,433 s, most of it DRC (3,422 s). Its three parts ended with exit 0, and the run wrote
runs/signoff.csv (57 figures).

::

   PASS  electrical   19 of 19 items passed, 263 s
   PASS  slack        39 of 39 items passed, 270 s
   PASS  lvs          11 of 11 items passed, 1003 s
   PASS  gatesim      24 of 24 items passed, 1225 s
   PASS  ir           2 of 2 items passed, 1511 s
   PASS  drc          3 of 3 items passed, 3422 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS src_translator: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The clone stood outside the project's parent folder, so the lock check had no locked copy to
compare and reads N/A here. The release run compares it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - This run
     - Release 1.1 (runs/signoff-5.rst)
   * - setup, slow corner
     - +0.0606 ns, ``old_low_q[4]`` to ``z_q[5]`` of the interpolator
     - +0.0012 ns
   * - hold, fast corner
     - +0.0536 ns, ``dl_wdata[18]`` to ``A_DIN[18]`` of ``u_dly_even``
     - +0.053 ns
   * - goals (setup +0.050, hold +0.020 ns)
     - met
     - not set
   * - worst slew, slow corner
     - 0.5272 ns at ``A_DIN[27]`` of ``u_dec_coef_a``, limit 0.5952
     - 0.5930 ns
   * - worst capacitance, slow corner
     - 290.3 fF at ``u_interpolator/_18615_/Y``, limit 300
     -
   * - static IR drop
     - VDD 0.187%, VSS 0.179% (2.25 and 2.15 mV)
     - 0.159%, 0.139%
   * - DRC, LVS, antennas, router
     - no marker (density not checked), LVS matches 242,264 instances, 0 antenna nets, 0 router
       violations
     - same
   * - cells at synthesis, logic cells counted
     - 92,004, 79,600 (11,021 registers)
     - 83,493, 78,163
   * - cell area, utilization, wire length
     - 1.6251 mm2, 63.95%, 5.227 m
     - 1.5684 mm2, 5.092 m
   * - power, typical corner, bench workload
     - 142.8 mW
     - 141.4 mW
   * - coverage, mutants
     - 99.64% lines, 99.69% branches; 27 of 30, 18 of 20
     - 100%, 100%; 27 of 30, 18 of 20

Own checks
----------

From build/signoff-logs of the same run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-clock-tree``
     - pass: core and AXI insertion 2.068 ns, skew 0.396 ns (latest sink ``z_q[9]``, behind the
       repair stage's clock buffers); rx 0.991 and 0.229 ns; tx 0.509 and 0.008 ns
   * - ``make check-accumulator-path``
     - pass: 328 data pins, single cycle, worst +0.267 ns at ``base[95]``
   * - ``make four-state``
     - pass: every output known in 57,562 sampled core cycles
   * - ``make check-idle-power``
     - pass: idle 15.56 mW, 10.11% of the full load's 153.9 mW, typical corner
   * - ``make check-electrical-margin``
     - pass at 97%: worst slew 93.5%, worst capacitance 96.8% (slow corner)
   * - ``make check-reset-crossings``
     - pass: 46 axi and 410 core registers, 0 failures
   * - Icarus restart, RTL and final netlist
     - pass: 5.2, 4.9 and 4.5 channel samples over 40,174 cycles, every output known
   * - scan shift
     - pass: 20 chains, 16,299 ``scan_out`` bits compared

``make views views-check`` on the same database built every view and read it back with 554 items
passing (doc/integration.rst, Views).

The pin placer of the release 1.3 flow put the signal pins at other places than release 1.1's
(doc/integration.rst, Pins), so a chip top must take this release's abstract.
