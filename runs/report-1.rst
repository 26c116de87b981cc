Final report with parasitics for each corner
============================================

The stage report of the final database read the one extracted SPEF for every corner, so its
slack was better than sign-off's, which times the slow corner with the maximum and the fast corner
with the minimum capacitance. The report now scales the capacitance of that SPEF as the repair
stage does (1.12 at the slow corner, 1.0 at typical, 0.88 at the fast corner) and reads it once for
each corner with ``read_spef -corner``.

The changed flow/stage_report.tcl ran on a copy of the final database of the run Repair stage, second
form (6_final.odb, 6_final.sdc and 6_final.spef of the stage folder final-d04cd3e5b455) with the stage's
own command line at 2 threads. The full final stage was not run again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (one SPEF)
     - After (scaled for each corner)
     - Sign-off (Repair stage, second form)
   * - core setup, slow (ns)
     - +0.201
     - +0.122
     - +0.122
   * - core hold, fast (ns)
     - +0.037
     - +0.025
     - +0.025
   * - AXI setup, slow (ns)
     - +1.427
     - +0.938
     -
   * - slew, slow corner
     - 2 pins, worst 0.60 ns
     - 7 pins, worst A_BM[23] of u_dec_coef_a at 0.66 ns
     - 7 pins, worst A_BM[23] at 0.6606 ns
   * - capacitance
     - fanout38152/X at 0.32 pF
     - fanout38152/X at 0.36 pF
     - fanout38152/X at 359.1 fF

The report's worst core setup path is the one that sign-off names, from ``tap_old[1]`` to
``old_high_i[6]`` in the interpolator, at the same slack. The AXI figure was not compared, because
that run's record lists only the core slack.
