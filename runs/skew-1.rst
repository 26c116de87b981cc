Clock delay within the tree's skew limit
========================================

The layout of commit 5fc4d5b (runs/leaf-1.rst) passed sign-off, but ``make check-clock-tree`` read
a core skew of 0.666 ns from ``u_decimator/dec_q[10]`` (1.636 ns) to ``u_interpolator/z_q[13]``
(2.303 ns), against the specification's 0.6 ns. The repair stage's useful-skew step had chained up
to three ``sg13g2_buf_8`` ahead of a register per round, as many as its setup slack needed, bounded
by the register's own paths and hold but not by the tree. ``z_q[13]`` ended behind four. The late
delays of the skew buffers of the four latest registers, read on that database at the slow corner,
were 0.102 to 0.129 ns each:

::

   0.149    1.846 ^ clkbuf_leaf_834_core_gclk/X (sg13g2_buf_16)
   0.129    1.975 ^ u_interpolator/eco_skew_buf_1_2644476/X (sg13g2_buf_8)
   0.116    2.090 ^ u_interpolator/eco_skew_buf_2_344487/X (sg13g2_buf_8)
   0.102    2.193 ^ u_interpolator/eco_skew_buf_2_444488/X (sg13g2_buf_8)
   0.108    2.300 ^ u_interpolator/eco_skew_buf_2_544489/X (sg13g2_buf_8)
   0.002    2.303 ^ u_interpolator/z_q[13]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)

The fix
-------

flow/skew.tcl (commits 2357587 and 3a807b9) reads in a stage's own session the arrivals that the
own check reads: the late arrival at the slow corner of the active edge at every register and macro
clock pin, per tree (core and axi with the macros, rx, tx). Each tree gets a ceiling, its earliest
arrival plus its limit less a guard of 0.01 ns. On the 5fc4d5b database a stage's session, which
reads its own extraction with 12% more capacitance at the slow corner, read 0.681 ns between the
same two registers where the check read 0.666 ns.

- The repair stage gives a register no more skew buffers than fit under its tree's ceiling at
  0.14 ns each. It places each buffer itself in the nearest free span of the rows within 24 of the
  registers (flow/room.tcl, taken from the clock leaf stage) and keeps it locked through
  legalization.
- At the start of each repair round, and in the clock leaf stage, the repair stage's skew buffers
  that put a register over the ceiling come out, the nearest first, until the arrival at the input
  of the last one taken out is under it.
- The clock leaf stage adds no slew buffer that would put a register over the ceiling.

Dry runs on copies of the 5fc4d5b database: the round-start step and the leaf stage each took out
``eco_skew_buf_2_544489`` (``z_q[13]`` at 2.354 ns against a ceiling of 2.264 ns, its input at
2.243 ns). After the leaf stage's routing and extraction the stage read 0.580 ns, the latest sink
then ``z_q[3]``, with setup at +0.0654 ns.

The first run with buffers placed within 4 rows and 20 um of their registers found no span for 9
of the 15 leaf nets of round 1 in the interpolator, and was stopped. The reach is now 24 rows and
90 um. The second run's round 1 stopped at its closing skew reading, because the repair stage's
own ``skew_groups`` table had overwritten the one of the same name in flow/skew.tcl (fixed in
3a807b9 by renaming the latter). Everything before that reading was the same in both versions, so
round 1's routed database and extraction were moved into the folder of the fixed key
(``eco-cba2719a8b02``), its closing reading was made in a session of its own
(``logs/5_4_eco_1_verdict.log``), and rounds 2 and 3 ran with the recipe of ``make eco`` from its
round loop on. Because of that extra log, the trim round ran as round 5 and named its reports so.
It added or changed no cell.

Layout
------

The stages from the repair stage on ran at 8 threads on commit 3a807b9, on the detailed route
``route-7d2e4cbb6201`` of runs/leaf-1.rst.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - This layout (3a807b9)
     - runs/leaf-1.rst (5fc4d5b)
   * - repair rounds 1, 2 and 3, setup / hold (ns)
     - -0.123 / -0.007, -0.043 / +0.051, +0.052 / +0.051
     - -0.114 / -0.007, -0.034 / +0.051, +0.064 / +0.051
   * - skew buffers added in rounds 1, 2 and 3
     - 25, 16, 3
     - 31, 18, 4
   * - core skew at the end of round 3 (stage's reading)
     - 0.536 ns, latest ``z_q[3]``
     - not read
   * - trim round
     - +0.052 / +0.051, no cell changed, 1 electrical miss at 96%
     - +0.064 / +0.051, 0
   * - orientation stage
     - 2 cells turned
     - 4 cells turned
   * - clock leaf stage, worst register clock slew at typ
     - 0.2394 ns to 0.0935 ns (``table_word[11]`` buffered)
     - 0.2250 ns to 0.0935 ns
   * - after the leaf stage, setup slow / hold fast (ns)
     - +0.0508 / +0.0461
     - +0.0652 / +0.0461

The 44 skew buffers stood 26.5 um from their registers' middle at the median and 44.0 um at most,
and the legalizer moved none of them. The skew step refused ``z_q[3]`` in round 2 and ``z_q[14]`` in
round 3 and the trim round on their own paths, and ``z_q[4]`` in round 3 and the trim round on the
tree's room (its clock at 2.183 ns against a ceiling of 2.264 ns). The repair stage's
rounds took 6,139 s including the stopped round 1, the trim round 1,121 s, the orientation stage
828 s, the leaf stage 1,206 s and the final stage 493 s (``final-e45348330a91``).

``make check-clock-tree`` on the final database:

::

   core   all          10543     1.636     2.163     1.828     0.526
   PASS core/skew: 0.526 ns from u_decimator/dec_q[10]$_DFFE_PN0P_/CLK to u_interpolator/z_q[3]$_DFF_PN0_/CLK (at most 0.6)
   8 passed, 0 failed

.. image:: skew-1.png
   :width: 600

runs/skew-1.png is the final stage's picture of this layout (flow/stage_report.tcl), scaled to
1,200 by 831 pixels.

Sign-off
--------

``make signoff SIGNOFF_FLAGS="--record -j 10"`` ran on a clean clone of commit 3a807b9 inside the
project's parent folder, with ``build`` linked to the same stage folders (final stage
``final-e45348330a91``), and ``make views views-check`` ran beside it on the same database (554
items passed, 1,105 s). The target passed in 4,188 s:

::

   PASS  clocks       28 of 28 items passed, 652 s
   PASS  drc          3 of 3 items passed, 4176 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS src_translator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS core/skew: 0.526 ns from u_decimator/dec_q[10]$_DFFE_PN0P_/CLK to u_interpolator/z_q[3]$_DFF_PN0_/CLK (at most 0.6)

.. list-table::
   :header-rows: 1

   * - Item
     - This run (3a807b9)
     - runs/leaf-1.rst (5fc4d5b)
   * - core tree skew and latest arrival (``make check-clock-tree``)
     - 0.526 ns, 2.163 ns at ``z_q[3]``, passes
     - 0.666 ns, 2.303 ns at ``z_q[13]``, fails
   * - setup, slow corner
     - +0.050827 ns
     - +0.065191 ns
   * - hold, fast corner
     - +0.04614 ns
     - +0.046098 ns
   * - static IR drop, power
     - 0.14% on VDD and VSS, 141.2 mW
     - 0.140%, 141.4 mW
   * - cell area, wire length
     - 1.6233 mm2, 5.150 m
     - 1.6235 mm2, 5.154 m
   * - cells at synthesis, logic cells counted, utilization after routing
     - 91,912 (11,021 flops), 79,370, 63.90% (cells and macros)
     - 79,370 counted
   * - worst slew and capacitance, slow corner
     - 0.5448 ns at ``A_MEN`` of ``u_decimator/u_dly_odd/u_macro`` (limit 0.5952), 287.2 fF at
       ``u_down_mixer/table_address[5]/Q`` (limit 300)
     -
   * - static IR drop by rail
     - VDD 0.140% (1.68 mV), VSS 0.137% (1.64 mV)
     - 0.140%
   * - bench, coverage, mutants
     - 18 of 18 items in 74.5 s, workload 17.007 Msps in and out; 99.64% of 1,658 lines, 99.69% of
       651 branches; 27 of 30, 18 of 20 in control (survivors 1, 4, 12, 96 and 104)
     -
   * - rx and tx trees (``make check-clock-tree``), insertion and skew
     - rx 1.123 and 0.101 ns, tx 0.448 and 0.019 ns
     -

The setup goal of +0.050 ns passes by less than a picosecond. The skew buffers that no longer fit
under the ceiling cost 0.014 ns of setup margin at the interpolator's ``z_q`` registers. Every own
check passed: the clock trees, the accumulator path at +0.427 ns, every output known in 57,562
sampled core cycles, idle power at 9.70% of the full load, the electrical margin within 97% at both
corners, the reset crossings, the Icarus restart on the RTL and the final netlist (5.2, 4.9 and 4.5
channel samples), and the scan shift through 20 chains (16,299 bits). runs/signoff.csv is renewed
from this run, and the core skew row leaves tb/pending.

Not covered
-----------

The bound counts a new buffer at 0.14 ns, above the 0.102 to 0.129 ns measured, and the removal
step reads the delays as placed, but only one layout was built with it. A register over the ceiling
whose clock has no skew buffer of the repair stage above it is reported and left, since the stage
changes no other clock cell; none was met. The free-span search of a register in a placement
region looks only inside that region.
