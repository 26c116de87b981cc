Sign-off 4: the RTL with the rate-tracking trim
===============================================

``make signoff SIGNOFF_FLAGS="--record -j 7"`` ran on a clean clone of commit d64b525. Its stage
folders were linked from a build of the same content keys, made by ``make final THREADS=8`` with the
flow settings of this commit: synthesis 192 s, floorplan 23 s, global placement 770 s, placement
196 s, clock trees 894 s, global route 1,975 s, detailed route 3,742 s, repair stage 2,255 s, final
865 s. Sign-off, the own checks and the Icarus runs then ran side by side; the sign-off run took
5,897 s, most of it DRC. The run wrote runs/signoff.csv.

The repair stage is the first with the sizing of slow stages on failing setup paths (commit
35f4ed5, runs/repair-2.rst). On the extracted routed wires it found core setup at -0.488 ns and
left -0.169 ns.

::

   SIGNOFF OPEN src_translator (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record
   OPEN  slack        38 of 39 items passed, 491 s
           fail setup/func/slow_1p08V_125C: -0.16934 ns (at least 0), u_control/step_write[7]$_DFF_PN0_/Q to u_resampler/step_eff[191]$_DFF_PN0_/D; 2 of 22566 endpoints miss, by 0.2035 ns in all
   OPEN  electrical   13 of 19 items passed, 478 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_interpolator/u_int_coef_a/u_macro/A_DIN[25] 0.6046 ns (at most 0.5952), u_interpolator/u_int_coef_a/u_macro/A_DIN[29] 0.6039 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout40618/X 333.7 fF (at most 300)
           fail capacitance/func/typ_1p20V_25C: 1 pins over; worst fanout40618/X 300.4 fF (at most 300)
   PASS  drc          3 of 3 items passed, 5897 s
   PASS  lvs          11 of 11 items passed, 2374 s
   PASS  routing      6 of 6 items passed, 1377 s
   PASS  clocks       28 of 28 items passed, 918 s
   PASS  ir           2 of 2 items passed, 2996 s
   PASS  gatesim      20 of 20 items passed, 2822 s

The shift mode repeats the two electrical misses. Every other check passed: lock, design, size
(78,163 of the 158,000 cells), placement, structure, bench, antenna, coverage, grid, crossings,
equiv, parasitics, corners, exceptions, constrained, sdc, macros, power, rtl, mutants and goals.
DRC found no marker in the kit's rules (density was not checked, the command's note), and the
static IR drop is 0.159% on VDD and 0.139% on VSS.

The project's own checks on the same database all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock trees (``make check-clock-tree``)
     - core and AXI insertion 2.062 ns, skew 0.397 ns (at most 0.6); rx 1.063 and 0.132 ns, tx 0.422
       and 0.015 ns (at most 0.5)
   * - accumulator path (``make check-accumulator-path``)
     - 328 data pins timed, single cycle, no exception, worst setup +0.376 ns from the job registers
   * - four-state outputs
     - every output known in 35,706 sampled core cycles after reset
   * - idle power (``check-idle-power``)
     - 14.23 mW against 150.6 mW of standard cells at full load, 9.45% (at most 15%), typical corner
   * - Icarus restart run, RTL and final netlist
     - pass, largest match rx 6.2, tx 3.8, core 4.9 channel samples, 19,342 core cycles
       (runs/restart-2.rst); the netlist run took 3,010 s
   * - scan shift through every chain
     - 20 chains, 16,295 ``scan_out`` bits compared, pass

The record wrote 45 figures, among them setup slack -0.169 ns, hold slack +0.054 ns, power
141.4 mW, cell area 1.5682 mm2 and wire length 5.09 m.

``make views views-check`` on the same database then built every hand-off view and read it back:
554 items passed, and the largest difference between a timing model and the block's port timing is
-3.4 ps against a tolerance of 24.6 to 30.1 ps (doc/integration.rst, Views).

Against the partial run of the trim RTL with the earlier flow settings:

.. list-table::
   :header-rows: 1

   * - Figure
     - runs/trim-flow-1.rst
     - This run
   * - setup, slow corner
     - -0.354 ns, 15 endpoints
     - -0.169 ns, 2 endpoints
   * - hold, fast corner
     - +0.052 ns
     - +0.054 ns
   * - macro input slew over the limit
     - 2 pins, worst 0.6605 ns
     - 2 pins, worst 0.6046 ns
   * - capacitance over the limit
     - 1 pin, 314.4 fF
     - 1 pin, 333.7 fF
   * - own clock-tree check, core skew
     - 0.806 ns
     - 0.397 ns
   * - DRC
     - not run
     - no marker
   * - cell area
     - 1.566 mm2
     - 1.568 mm2

Cause of the misses
-------------------

Both setup endpoints are the top bits of ``STEP_EFF_c`` for channels 7 and 4. The path starts at
the AXI-side ``step_write`` register, clocked 2.075 ns after the ``axi_clk`` pin behind the AXI root
delay chain, and ends at ``step_eff`` registers clocked 1.742 ns after the ``core_clk`` pin, so the
two trees cost the path 0.333 ns. The logic is a ripple of one-size ``o21ai_1`` stages at 0.2 to
0.26 ns each, with no stage slow enough for the repair stage's sizing rule. The registers that
``step_eff`` launches have 5.2 ns to spare. The two macro data pins are within 10 ps of their limit
behind wire buffers that the repair stage placed, and the capacitance miss is a fanout buffer that
the design repair added on the extracted database and that was not sized afterwards. The repair
stage committed after this run answers all three (runs/repair-2.rst).
