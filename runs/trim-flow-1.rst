Flow run of the RTL with the rate-tracking trim
===============================================

``make final THREADS=8`` on the RTL of 296046c (the trim, 83,493 cells) with the flow settings of
that commit, on the outline fixed at RTL freeze (55.68% utilization at the floorplan). The flow
settings committed after it (placement density, macro interface regions, the clock tree's padding,
global route's repair, the final report's parasitics per corner) were not in this run.

======================== ========= ==============================================================
stage                    seconds   figure
======================== ========= ==============================================================
synthesis                213
global placement         993
clock tree               918       CTS repair left 26 setup endpoints, 154 hold buffers
global route             1,446     core setup -0.362 ns (42 endpoints), hold -0.028 ns, no overflow
detailed route           4,441     0 router violations (8 threads beside other runs)
repair stage             2,803     18 long wires split, 17 hold buffers; setup -0.353 ns left
final                    714       cell area 1.566 mm2, 62.16% of the core
======================== ========= ==============================================================

``signoff run signoff/src_translator.toml --only slack,electrical,clocks,routing,antenna,lvs -j 8``
on that final database (DRC, power, IR and the Icarus runs were not run)::

   PASS  antenna      1 of 1 items passed, 165 s
   OPEN  electrical   15 of 19 items passed, 398 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_decimator/u_dec_coef_b/u_macro/A_BM[6] 0.6605 ns (at most 0.5952), u_decimator/u_dec_coef_a/u_macro/A_DIN[27] 0.659 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_interpolator/coef_data_b[29]$_DFF_P_/Q 314.4 fF (at most 300)
   FAIL  slack        38 of 39 items passed, 400 s
           fail setup/func/slow_1p08V_125C: -0.35379 ns (at least 0), u_interpolator/new_high_q[1]$_DFF_P_/Q to u_interpolator/z_q[10]$_DFF_PN0_/D; 15 of 22566 endpoints miss, by 2.301 ns in all
   PASS  clocks       28 of 28 items passed, 794 s
   PASS  routing      6 of 6 items passed, 1049 s
   PASS  lvs          11 of 11 items passed, 1259 s

Hold passes at every corner in both modes, worst +0.052 ns at the fast corner. The project's own checks on the same database: the
accumulator path passes (+0.438 ns from the job registers, single cycle, no exception on it), so the
trimmed step register ahead of the accumulator left the update as short as before; the clock-tree
check fails on core skew, 0.806 ns (u_swap swapped_dec[0] at 2.316 ns), with insertion, rx and tx
passing.

Diagnosis
---------

The worst setup path runs from the interpolator's held sample through 20 cells to ``z_q[10]``. It
loses 1.37 ns in one ``sg13g2_xor2_1`` that drives 134 fF of wire with a 1.72 ns slew, and it holds a
chain of five ``rebuffer`` cells from the setup repair at global route. Both are the causes that the
later flow settings remove: the logic packs toward the core's middle at a density of 0.60 and leaves
long wires, and the buffering move of the repair strings one-input buffers on side paths. The macro
input slews (two pins against seven before the trim) and the one fanout capacitance have the same
cause. The clock-tree skew comes from the padded ungated branch, which the padding fix committed
after this run brings from 0.700 to 0.310 ns on the frozen netlist's tree (runs/cts-1.rst).

.. list-table::
   :header-rows: 1

   * - Figure
     - Repair stage, second form, before the trim (runs/repair-1.rst)
     - This run, with the trim
   * - setup, slow corner (sign-off)
     - +0.122 ns
     - -0.354 ns, 15 endpoints
   * - hold, fast corner (sign-off)
     - +0.025 ns
     - +0.052 ns
   * - macro input slew over the limit
     - 7 pins, worst 0.6606 ns
     - 2 pins, worst 0.6605 ns
   * - fanout capacitance over the limit
     - 1 pin, 359.1 fF
     - 1 pin, 314.4 fF
   * - own clock-tree check, core skew
     - 0.634 ns
     - 0.806 ns
   * - routing, antenna, clocks, LVS
     - pass
     - pass

Not run on this database: DRC, power, IR drop, equivalence, gate-level simulation and the Icarus
restart run on its netlist. The next run builds the later flow settings
on this RTL and goes through ``make signoff SIGNOFF_FLAGS=--record``.
