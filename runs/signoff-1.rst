Frozen RTL to GDS and the first sign-off of the whole block
===========================================================

The frozen RTL (commit 1f913fe, unchanged since e29053b) went from synthesis to GDS with the flow
of commit 1f913fe at 8 threads. Sign-off then read the final database with the configuration of
commit bfe757e, whose constraints differ only in the budgets of the four AXI scan ports. The run
was split over four partial runs side by side, which the table below joins, so that the slow
checks did not hold up the rest. No part of the design was changed between them.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Core WNS (ns)
     - Core TNS (ns)
     - Hold (ns)
   * - synthesis
     - 143
     -
     -
     -
   * - floorplan
     - 11
     -
     -
     -
   * - global placement with scan stitching
     - 1,070
     -
     -
     -
   * - placement (ideal clocks)
     - 215
     - -0.170
     - -0.494
     - -0.251 (ideal)
   * - clock trees
     - 1,041
     -
     -
     -
   * - global route, no overflow
     - 1,540
     - -0.362
     - -5.768
     - +0.041
   * - detailed route with antenna repair
     - 3,525
     -
     -
     -
   * - final, extracted
     - 671
     - +0.190
     - 0
     - -0.041 (5 endpoints)

The machine ran other jobs beside this flow, so the stage times are longer than the first routed
pass. Synthesis gave 79,092 cells (73,842 without ties) and 10,151 flops. At the floorplan the
outline is 2,245.92 x 1,508.22 um (core 2,225.76 x 1,485.54 um) at 52.93% utilization, and the
final database fills 58.89% of the core before filler cells.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock trees, slow corner with the derate and extracted parasitics
     - pass: core and AXI with the macros 1.982 ns insertion, 0.344 ns skew; rx 1.106 and 0.340 ns;
       tx 0.432 and 0.009 ns
   * - accumulator update
     - pass: 328 paths single-cycle, worst 0.190 ns, no exception on them
   * - scan shift through every chain of the final netlist
     - pass: 20 chains, 15,129 scan_out bits compared, chains equal to the flow's list
   * - Icarus restart run, RTL
     - pass, no unknown output in 37,840 core cycles, and the run passes against the model
   * - Icarus restart run, synthesized netlist
     - pass, both verdicts (1,883 s)
   * - Icarus restart run, final netlist
     - fail: ``scan_out`` is unknown at 468.6 ns, after reset, because each stitched chain ends on
       a flop that has no reset, and the run stops there
   * - four-state simulation
     - pass, and its bad case fails
   * - idle standard-cell power against the workload, final netlist with its parasitics
     - pass: 13.38 mW in the idle run's 40 us window against 138.2 mW in the workload's window,
       9.69% (at most 15%), typical corner; the idle run of commit 8992c85 was added for this

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - pass
     - design, bench, coverage, mutants, gatesim (after the bench fix below), size, placement, structure, equiv, antenna, crossings, grid,
       macros, parasitics, corners, power, exceptions, constrained, sdc, rtl, routing, ir (VSS 0.181%, VDD 0.096%, static with the supplies at every TopMetal1 pin shape), lvs (macros as black boxes); power reads 127.4 mW on the workload at the typical corner
   * - fail
     - electrical, slack, clocks
   * - not finished when the run was recorded
     - drc: after about 95 minutes one part of the extra rules was still running; the finished
       parts wrote M2.b 1,298, NW.b1 302, NBL.d 86 and NBL.c 25 markers (read from the deck's
       result files, not a sign-off verdict)

The lock check reads N/A in these runs because the clone they ran in had no copy of the locked
files beside it. CI runs it and passes. The failures, each listed in signoff/pending::

    slack       hold -0.061 ns at the fast corner, u_down_mixer dl_addr[6] to u_dly_odd A_ADDR[6],
                8 of 20,825 endpoints; setup -0.004 ns at the slow corner, one input FIFO read path
    electrical  32 pins over the slew limit at the slow corner, worst u_interpolator tap_old[14] 4.046 ns
                (at most 2.507); 3 macro data outputs over 64 fF, worst u_int_coef_a A_DOUT[30] 75.58 fF
    clocks      one clock pin at 168.99 ps of slew at the typical corner (at most 150)

Against the first routed pass, the antenna, structure, crossings and rx tree fanout failures are
gone, and the clock trees stay inside their limits. The hold misses on the delay lines' addresses
are the macros' input hold of review finding R10, which the delay cells of the flow do not yet
meet. Gatesim first failed the clockgate run on both netlists from each of three random starts
(output slot 1793 differed from the model) and passed from all ones. The run swapped channel 0 to
bank A, which had never been loaded, so the macros and the model each read their own undefined
words; from zeros and from all ones they agreed by chance. With the bank loaded by the bench
(commit b75223b), ``signoff run --only gatesim`` passes all nine runs on both netlists from three
random starts and from all ones (585 s). The design was not changed.
