Sign-off 5: the database of the repair stage's rounds
=====================================================

``make signoff SIGNOFF_FLAGS="--record -j 8"`` ran on a clean clone of commit 491e29d. Its stage
folders were linked from a build of the same content keys, made by ``make final THREADS=8`` with the
flow settings of that commit: synthesis 192 s, floorplan 23 s, global placement 770 s, placement
196 s, clock trees 894 s, global route 1,975 s, detailed route 3,742 s, repair stage 6,366 s in three
rounds, final 885 s. Sign-off, the own checks and the Icarus runs then ran side by side, with
``make views views-check`` beside them; the sign-off run took 6,879 s, most of it DRC. The run
wrote runs/signoff.csv.

The repair stage is the one of commit 939be0f (runs/repair-2.rst), whose third round ended with
setup met by its own extraction at +0.001 ns. Sign-off reads the same margin:

::

   SIGNOFF PASS src_translator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  electrical   19 of 19 items passed, 438 s
   PASS  slack        39 of 39 items passed, 448 s
   PASS  clocks       28 of 28 items passed, 894 s
   PASS  lvs          11 of 11 items passed, 1930 s
   PASS  gatesim      20 of 20 items passed, 2231 s
   PASS  ir           2 of 2 items passed, 2679 s
   PASS  drc          3 of 3 items passed, 6879 s
   figures: ... cell_area_um2=1.5684e+06 wire_length_um=5.092e+06 power_mw=141.43 period_ns=7.2727 setup_slack_ns=0.001151 hold_slack_ns=0.053035

Every check passed, and the record wrote 45 figures, among them power 141.4 mW (typical corner,
the testbench's activity), cell area 1.5684 mm2 and wire length 5.09 m. DRC found no marker in the
kit's rules (density was not checked, the command's note), LVS matched, and the static IR drop is
0.159% on VDD and 0.139% on VSS (1.91 and 1.67 mV). The equivalence check notes that 4 of its
34,823 compare points rest on 20,000 random cycles rather than a proof. The mutants check ran on
the testbench of 491e29d and caught 26 of 30, with survivor 27 among those left; the lag settle
check that catches it landed afterwards (runs/trim-tests-2.rst).

A first sign-off run of the same database, from a clean clone of commit b52471c, found slack and
electrical passing and failing only on the two rows that signoff/pending still held for them. It
was stopped, and commit 491e29d removed the rows.

The project's own checks on the same database all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock trees (``make check-clock-tree``)
     - core and AXI insertion 2.081 ns, skew 0.415 ns (at most 0.6); rx 1.063 and 0.132 ns, tx 0.420
       and 0.015 ns (at most 0.5)
   * - accumulator path (``make check-accumulator-path``)
     - 328 data pins timed, single cycle, no exception, worst setup +0.375 ns from the job registers
   * - four-state outputs
     - every output known in 35,706 sampled core cycles after reset
   * - idle power (``check-idle-power``)
     - 14.23 mW against 150.6 mW of standard cells at full load, 9.45% (at most 15%), typical corner
   * - Icarus restart run, RTL and final netlist
     - pass, largest match rx 6.2, tx 3.8, core 4.9 channel samples, 19,342 core cycles
   * - scan shift through every chain
     - 20 chains, 16,295 ``scan_out`` bits compared, pass

The core skew rose from 0.397 to 0.415 ns because ``step_eff[191]`` of channel 7 is clocked
later by the two ``buf_2`` cells that the repair stage's second round put beside its clock pin; that
register is also the latest sink, at 2.081 ns.

``make views views-check`` on the same database built every hand-off view and read it back: 554
items passed, and the largest difference between a timing model and the block's port timing is
-3.5 ps against a tolerance of 24.6 to 30.1 ps (doc/integration.rst, Views). The pin table is
unchanged from that of runs/signoff-4.rst.

The flow's final report, which reads the final SPEF scaled for each corner, gives core setup
+0.001 ns and hold +0.053 ns, as sign-off does (+0.0012 and +0.0530 ns). Its asynchronous group
reads +0.524 ns at ``u_decimator/read_word[0]``, through the soft reset of ``CTRL``, where
sign-off's worst recovery check reads +1.287 ns at the same pin from the core reset synchronizer.
The two were not compared further.

Margins
-------

The design is signed off with little margin at three places. They are exact for this database,
since every stage repeats at its pinned thread count, but a change anywhere upstream will move them.

.. list-table::
   :header-rows: 1

   * - Item
     - Worst figure
     - Where
   * - setup, slow corner
     - +0.0012 ns
     - ``u_control/step_write[7]`` to ``u_resampler/step_eff[191]``
   * - hold, fast corner
     - +0.053 ns
     - ``coef_write_data[28]`` to ``A_DIN[28]`` of ``u_int_coef_b``
   * - macro input slew, slow corner
     - 0.5930 ns, at most 0.5952
     - ``A_DIN[29]`` of ``u_int_coef_a``

Against the recorded run of commit d64b525:

.. list-table::
   :header-rows: 1

   * - Figure
     - runs/signoff-4.rst
     - This run
   * - verdict
     - OPEN, 27 passed
     - PASS, 29 passed
   * - setup, slow corner
     - -0.169 ns, 2 endpoints
     - +0.0012 ns
   * - hold, fast corner
     - +0.054 ns
     - +0.053 ns
   * - macro input slew over the limit
     - 2 pins, worst 0.6046 ns
     - none, worst 0.5930 ns
   * - capacitance over the limit
     - 1 pin, 333.7 fF
     - none
   * - own clock-tree check, core skew
     - 0.397 ns
     - 0.415 ns
   * - DRC
     - no marker
     - no marker
   * - cell area
     - 1.568 mm2
     - 1.568 mm2

Unchecked and noted
-------------------

The flow's own final report still lists ``fanout40635/X`` with 9 loads against 8: eight registers
of the core reset tree and the antenna diode that the repair stage's routing added. Sign-off counts
antenna diodes as capacitance and not as fanout, and passes the net. The repair stage stops once
setup is met and does not look at this report, so an electrical miss that sign-off does count could
also pass through it unseen. The power check runs at the typical corner only, and the SRAM power
figures are estimates.

Second record
-------------

The lag settle check of the testbench (runs/trim-tests-2.rst) landed after this run, and its drift
run writes twelve figures that the record above lacks, so a release run of a later commit failed
its record check (runs/release-2.rst). ``make signoff SIGNOFF_FLAGS="--record -j 6"`` was therefore
run again on a clean clone of commit ff22ab2, on the same database, beside a release run. It gave
``SIGNOFF PASS src_translator: 29 passed``, its DRC taking 4,886 s, with the same slack, hold, electrical,
IR and DRC figures as above, mutants 27 of 30 and 18 of 20, and every own check passing with the same
figures (core skew 0.415 ns, accumulator +0.375 ns, idle 9.45%, Icarus restart 6.2, 3.8 and 4.9
channel samples, scan shift of 20 chains). It renewed runs/signoff.csv with 57 figures, the twelve of
the lag settle check among them (offsets -0.185, -0.175, -0.173 and -0.089 samples on channels 0 to
3).
