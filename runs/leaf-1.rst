Clock leaf stage
================

The recorded sign-off of commit 6f11f68 (runs/timeout-1.rst) failed the clock slew at one register:
225.04 ps against sign-off's bar of 150 ps at ``u_down_mixer/table_word[11]$_DFF_P_/CLK``, at the
typical corner in both modes. Read from the clock tree stage's database (``cts-ae46a66195a2``), the
tree builder left that register on ``clknet_8_28__leaf_core_gclk``, a net of the tree's upper level
driven by ``clkbuf_8_28__f_core_gclk`` (``sg13g2_buf_16``). The net's other loads are five leaf
buffers (``clkbuf_leaf_369`` to ``_381``), spread from x = 57 to 277 um at 170 to 280 um from the
driver, and a dummy load inverter beside the driver; the register stands 205 um from it. The same
database has 56 other clock nets that drive registers as well as further buffers, but with the
placement estimate no other
register clock pin reads over 0.09 ns at the typical corner (``table_word[11]`` read 0.107 ns
there), and the routed extraction puts only this one over 0.12 ns.

The stage
---------

A new stage, flow/leaf.tcl (commit 2d3f4af), runs between the orientation stage and the final
stage. It extracts the routed wires in a session of its own, as the repair stage does, and gives
each register whose clock slew at the typical corner is over 0.12 ns a clock buffer of its own, the
tree's delay cell ``sg13g2_buf_8``. The registers of one net that are over the limit share one
buffer. The buffer goes into the nearest free span of its width within four rows of its registers,
where decap cells make way, and the two changed nets are routed again on the routed rest.

The first run on a copy of the detailed route of 9bda174 (``route-7d2e4cbb6201``) left the buffer
where the legalizer put it, 94.2 um from the register. The register is one of the flops at the down
table's read data pins, which the place stage holds in the region ``u_down_table_interface``
(flow/regions.tcl), and the legalizer keeps every cell that is not in a region's group out of all
regions. Row 222 above the register is free fill from x = 137.8 to 175.7 um. The buffer now joins
its register's group, and the stage looks for room only inside that group's region, or outside
every region for a register without one. The stage then checks that the legalizer moves the buffer
no further.

On the same copy, two runs of the stage at 6 threads gave the same figures. Each took about
1,200 s, most of it the detailed router's passes.

Layout
------

``make final`` at 8 threads on commit 2d3f4af rebuilt every stage from synthesis. Each stage key
came out as in runs/timeout-1.rst (synthesis ``synth-2556a5ac3191``, detailed route
``route-7d2e4cbb6201``, repair stage ``eco-6a4fb09c04ad``, trim ``trim-8569faac572a``, orientation
``orient-66d81f974bbb``), and each stage gave the same figures as there:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - This build
     - runs/timeout-1.rst
   * - global route, core setup / hold (ns)
     - -0.265 / -0.026
     - -0.265 / -0.026
   * - repair rounds 1, 2 and 3, setup / hold (ns)
     - -0.114 / -0.007, -0.034 / +0.051, +0.064 / +0.051
     - the same
   * - trim round, setup / hold (ns), electrical misses at 96%
     - +0.064 / +0.051, 0
     - +0.064 / +0.051, 0
   * - orientation stage
     - 4 cells turned
     - 4 cells turned

The detailed route took 2,975 s and the trim stage 1,117 s on this machine.

The clock leaf stage (folder ``leaf-a1e61f60c9d0``) read the stage's own extraction:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Before
     - After
   * - worst register clock slew, typical corner
     - 0.2250 ns, ``table_word[11]``
     - 0.0935 ns, ``u_swap/swapped_int[1]``
   * - worst register clock slew, slow corner
     - 0.2634 ns, ``table_word[11]``
     - 0.1405 ns, ``u_swap/swapped_int[1]``
   * - ``table_word[11]``, slow corner: setup from it, setup to it
     - +4.826, +1.245 ns
     - +4.845, +1.280 ns
   * - ``table_word[11]``, fast corner: hold from it, hold to it
     - +0.318, +0.379 ns
     - +0.291, +0.381 ns
   * - worst setup, slow corner / worst hold, fast corner
     - +0.064 / +0.051 ns (trim round)
     - +0.0652 / +0.0461 ns

One buffer went in, ``u_down_mixer/clock_leaf_144509``, at (157.92, 850.50) um in the row above the
register, 3.8 um from it, with no decap cell removed. The stage took 1,108 s at 8 threads and the
final stage 468 s. runs/leaf-1.png is the final stage's picture of this layout (flow/stage_report.tcl),
scaled to 1,200 by 831 pixels with ImageMagick's ``convert``.

.. image:: leaf-1.png
   :width: 600

Sign-off
--------

``make signoff SIGNOFF_FLAGS="--record -j 10"`` ran on a clean clone of commit 5fc4d5b inside the
project's parent folder, with ``build`` linked to the same stage folders (final stage
``final-aa3acd62cc54``), and ``make views views-check`` ran beside it on the same database. The
target took 3,496 s and failed only on the own clock-tree check:

::

   PASS  clocks       28 of 28 items passed, 461 s
   PASS  drc          3 of 3 items passed, 3483 s
   SIGNOFF PASS src_translator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   FAIL core/skew: 0.666 ns from u_decimator/dec_q[10]$_DFFE_PN0P_/CLK to u_interpolator/z_q[13]$_DFF_PN0_/CLK (at most 0.6)

.. list-table::
   :header-rows: 1

   * - Item
     - This run (5fc4d5b)
     - runs/timeout-1.rst (6f11f68)
   * - clock slew, typical corner, both modes
     - 93.501 ps at ``u_swap/swapped_int[1]``, 0 of 11,021 pins over 150 ps
     - 225.04 ps at ``table_word[11]``, 1 pin over
   * - setup, slow corner
     - +0.065191 ns, ``z_q[4]``
     - +0.0652 ns
   * - hold, fast corner
     - +0.046098 ns, down table ``A_ADDR[6]`` (shift mode; +0.046154 in the functional mode)
     - +0.0508 ns
   * - static IR drop, power
     - 0.140%, 141.4 mW
     - 0.140%, 141.4 mW
   * - logic cells counted, cell area, wire length
     - 79,370, 1.6235 mm2, 5.154 m
     - 79,370, 1.6235 mm2, 5.154 m
   * - core tree skew (``make check-clock-tree``)
     - 0.666 ns, fails (at most 0.6)
     - 0.666 ns, fails

The hold margin at the down table's address pin fell by 0.005 ns from the trim round's, and the
leaf stage's own extraction already read it (+0.0461 ns). The goals of +0.050 ns setup and +0.020 ns
hold pass. Every other own check passed: the accumulator path at +0.427 ns, the core insertion at
2.303 ns, every output known in 57,562 sampled core cycles, idle power at 9.69% of the full load,
the electrical margin within 97% at both corners, the reset crossings with 0 failures, the Icarus
restart on the RTL and the final netlist (5.2, 4.9 and 4.5 channel samples over 40,174 cycles), and
the scan shift through 20 chains (16,299 bits). ``make views views-check`` read every view back (554 items
passed, 892 s).

The core skew miss is the one of runs/timeout-1.rst, with the same sinks, and now stands in
tb/pending with its figure. The layout is therefore not signed off. runs/signoff.csv keeps release
1.3's figures and the integration notes release 1.3's database.

Not covered
-----------

The stage was run on two databases of one layout only. It picks registers by the slew of the
stage's own extraction, which read 0.2250 ns where sign-off read 0.22504 ns on this database. A
register whose only free span lies outside the four rows, or outside its region, stops the stage
with an error; no such case was met. The checks part of ``make signoff`` leaves no exit code behind
when one of its checks fails, so the target prints ``exit missing`` for it and fails, as it should.
