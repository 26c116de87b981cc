Spare cells
===========

The block had no spare cells, so a functional fix after tape-out could not be made in the metal
layers only. The place stage now adds groups of spares after the interface regions and before the
design repair (flow/spares.tcl, sourced at the end of flow/resize_pre.tcl). The group and the pitch
are derived in the specification (Floorplan, Spare cells).

Place stage on release 1.1's placement
--------------------------------------

The place stage of commit 0dc22fb (the steps that ``make place`` runs, then flow/report.tcl, two
threads) ran on a copy of release 1.1's global placement (``3_3_place_gp.odb`` and
``2_floorplan.sdc`` of ``global-dcdcb621d5db``), in a folder of its own. It took 198 s.

::

   spares: 77 groups of 19 cells on a 185.5 x 185.7 um grid, 21375 um2 (1.49% of the standard cells)
   Instance count before 95435, after 95653
   [INFO DPL-0313] Found 0 cells in wrong regions.
   [INFO FLW-0012] Placement violations .

``scripts/spare_map.tcl`` (``make spare-map``) on the placed database:

::

   77 groups, 1463 cells, 21375 um2, 1.49% of the other standard cells (1435029 um2)
   not FIRM or LOCKED: 0
   flops free of dont_touch: 154 of 154, other spares under dont_touch: 1309 of 1309
   on a keep-out: 0
   largest tie fanout: 8
   spare flop clock pins by driver and net type: {sg13g2_tielo SIGNAL} 154
   register to nearest spare flop: largest 227.2 um (register at 565 146), mean 89.2 um, 11005 registers
   register to nearest spare gate: largest 223.3 um (register at 565 146), mean 84.2 um, 11005 registers

No spare was moved, flipped or resized between the resized and the placed database. The register
farthest from a spare lies in the interface strip of the decimator's coefficient banks, where the
grid's first line falls on the macros. A separate
session read the placed database with the slow Liberty views and the stage's SDC: check_placement
passed, and none of the 154 spare flops' clock pins has a clock, while 11,015 of the 11,169
register clock pins do (the design's 11,005 flops and the macros' ten clock pins). The clock pin of
``spare_05_03_sdfrbpq_1_0`` is on ``spare_05_03_tielo_2_net``, driven by ``sg13g2_tielo`` and
loading the clock, data and scan pins of the group's two flops, eight pins.

The same figures as release 1.1's own place stage (``place-e52436e6d24e``), from flow/report.tcl at
the slow corner with estimated wires and ideal clocks:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - With spares
   * - standard-cell area
     - 1,435,029 um2
     - 1,456,404 um2
   * - utilization (cells and macros over the core)
     - 58.20%
     - 58.85%
   * - cells added by the design repair
     - 218
     - 218
   * - core setup, WNS and TNS
     - -0.529 ns, -0.699 ns
     - -0.528 ns, -0.701 ns
   * - worst hold, fast corner
     - -0.236 ns
     - -0.238 ns
   * - half-perimeter wire length after the placement improver
     - 4,041,883 um
     - 4,049,957 um

Clock tree stage
----------------

The clock tree stage (``do-4_1_cts do-4_cts`` as ``make cts`` runs them, two threads, 721 s) ran
on that placed database. The tree builder found the same sinks as in release 1.1's own run, with no
spare flop among them and no stop on a dont_touch cell:

::

   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 348 sinks.
   [INFO CTS-0010]  Clock net "core_gclk" has 9073 sinks.
   [INFO CTS-0010]  Clock net "axi_clk" has 1096 sinks.
   [INFO CTS-0010]  Clock net "rx_clk" has 443 sinks.
   [INFO CTS-0010]  Clock net "tx_clk" has 45 sinks.

No spare was moved by the stage's legalizations, and its check_placement passed. The stage's own
tree report and repair, at the slow corner with estimated wires:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - With spares
   * - core and AXI sinks, mean and latest arrival
     - 10,527, 2.061 and 2.154 ns
     - 10,527, 2.058 and 2.166 ns
   * - core and AXI skew (late less early)
     - 0.475 ns
     - 0.488 ns
   * - setup after the stage's repair, WNS and TNS
     - -0.240 ns, -0.2 ns
     - -0.223 ns, -0.2 ns
   * - hold after the stage's repair
     - +0.050 ns
     - +0.051 ns
   * - hold buffers
     - 543
     - 543

``make check-clock-tree`` on the tree stage's database failed before the change below, on the spare
flops alone, and passes after it:

::

   FAIL sinks/clocked: 154 sink pins have no clock arrival: spare_09_01_sdfrbpq_1_1/CLK ...
   spare flops left out, clock tied: 154
   PASS sinks/clocked: every sink pin has a propagated clock arrival
   PASS core/skew: 0.311 ns from u_resampler/term_i[14]$_DFFE_PP_/CLK to u_rx_status/dst_data[9]$_DFFE_PN0P_/CLK (at most 0.6)
   8 passed, 0 failed

Interface regions
-----------------

The first run stopped in detailed placement with ``DPL-0008 Region placement check failed (1)`` on
``u_down_mixer/table_write_data[31]``, whose cell ended 0.37 um past the east edge of the down
table's strip (448.43 um), an edge that fell inside a site. The legalizer had left every member
inside, and the placement improver that follows counts a cell inside by its sites. In a session of
``detailed_placement`` and ``improve_placement`` alone, the improver left 17 members across an edge
on the resized database with spares, and 13 on release 1.1's own resized database, so the release
run passed by chance. flow/regions.tcl now cuts each strip back to whole sites and rows (commit
0345830), after which the same session and the place stage left no member outside. The interface
report changed little: the worst estimated slew at a macro pin is 0.025 ns lower at both delay
lines, within 0.01 ns elsewhere, and ``u_int_coef_b`` has no pin over its limit, against one.

Reach of a fix
--------------

``scripts/spare_reach.tcl`` (``make spare-reach``) times a fix made beside the register against the
same fix made with a spare inverter and NAND2 at a distance, with both wires of that length, on the
kit's slow Liberty views and the platform's wire capacitance:

::

    distance_um reference_ns     added_ns
              0        0.386        0.144
            100        0.386        0.448
            200        0.386        0.725
            250        0.386        0.858
            300        0.386        0.990
            400        0.386        1.253

Sign-off's setup timing of release 1.1's database at the slow corner (functional mode) has 22,692
endpoints, of which 21,531 have at least 1.0 ns of slack, 22,371 at least 0.5 ns and 17,857 at least
2.0 ns.

Checks that meet the spares
---------------------------

``scripts/check_clock_tree.tcl`` takes every register clock pin from the timer, and a spare flop's
pin has no clock arrival, so it failed ``sinks/clocked`` on the database with spares. It now leaves
out flops named ``spare_`` whose clock pin is on a tie cell, and counts them. The new bad case
``make check-clock-tree-tied-bad`` ties the clock of the ``dac_valid`` flop to a new tie cell, and
on the tree stage's database it failed as it should
(``FAIL sinks/clocked: 1 sink pins have no clock arrival: {u_output_fifo/dac_valid$_DFF_PN0_/CLK}``).
``make check-clock-tree-bad`` still fails on ``tx/skew`` (1.405 ns).

``scripts/scan_shift.py`` failed the case netlist with two spares added (``2 scan flops on no
chain``). It now leaves out spare flops with a tied clock. ``make -f mk/verify.mk scan-shift-case``
passes with the spares (``spare flops with a tied clock, on no chain: 2``, 2,560 bits compared),
``scan-shift-bad`` fails on ``scan_out[5]`` as before, and the new ``scan-shift-tied-bad`` fails on
a flop that is tied the same way but not named a spare.

Not checked
-----------

No run went past the clock tree stage, so global and detailed routing, the antenna repair, fill,
the repair stage, the final database and sign-off were not run with the spares, and the figures at
sign-off are not known. That fill and the repair stage leave fixed cells in place was read from
flow/eco.tcl and the stock fill step, not run. The scan trace and the idle power check were not run on a database with spares. The fix's
delay rests on a wire estimate without resistance and assumes routes 20% longer than the distance.
