Soft reset and the core reset release
=====================================

The flow's final report of the release 1.1 database reads +0.524 ns for its asynchronous group at
``u_decimator/read_word[0]``, starting at the soft reset bit of ``CTRL``, while sign-off's worst
recovery check reads +1.287 ns at the same pin, starting at the core reset synchronizer
(runs/signoff-5.rst). The two reports time different paths. Only sign-off's path can occur, and
every step of the soft reset's release is timed by the committed constraints, so no constraint was
changed.

What was run
------------

No flow stage and no sign-off check was run. OpenSTA (``openroad -threads 2``) read the release 1.1
database at the slow corner in two ways:

* as sign-off reads it, from sign-off's copy of the final database and its own extracted SPEF, with
  constraints/func.sdc sourced from the repository's root, every clock propagated, and on-chip
  variation and recovery checks on
* as the flow's final report reads it, from 6_final.odb and 6_final.sdc of the final stage, with
  6_final.spef scaled by 1.12 as flow/stage_report.tcl does, first with ``test_mode`` free as in the
  flow and then with ``test_mode`` and ``scan_en`` held at 0

Both sessions give the slack of their reports to the picosecond (+0.524 ns in the flow's reading,
+1.287 and +5.581 ns in sign-off's). The same sign-off reading gave the budget figures that the
specification's Clocking and timing budgets section cites from this record.

The flow's path
---------------

From reports/worst_paths.txt of the final stage:

::

   Startpoint: u_control/soft_reset[0]$_DFFE_PN0P_
               (rising edge-triggered flip-flop clocked by axi_clk)
   Endpoint: u_decimator/read_word[0]$_DFFE_PN0P_
             (recovery check against rising-edge clock core_clk)
   Path Group: asynchronous
                      0.039    0.000    2.053 ^ u_control/soft_reset[0]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
        4    0.020    0.129    0.404    2.457 v u_control/soft_reset[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
        4    0.034    0.292    0.288    2.745 ^ u_clock_reset/_71_/Y (sg13g2_a21oi_2)
        2    0.009    0.140    0.160    2.905 v u_clock_reset/u_core_reset/_07_/Y (sg13g2_nand2_2)
        1    0.018    0.145    0.184    3.089 ^ u_clock_reset/u_core_reset/_10_/Y (sg13g2_nand2_1)
   ...
        8    0.223    1.406    1.306    7.451 ^ fanout40596/X (sg13g2_buf_1)
                      1.411    0.075    7.526 ^ u_decimator/read_word[0]$_DFFE_PN0P_/RESET_B (sg13g2_sdfrbpq_1)
                               -0.701    8.050   library recovery time
                                         0.524   slack (MET)

``_71_`` is the join ahead of the synchronizer (``core_rst_n`` AND NOT (``soft_reset[0]`` AND NOT
``test_mode``)), whose output ``core_rst_n_join`` clears the synchronizer's flops. ``_07_`` and
``_10_`` are the test bypass of ``src_reset_sync``, which passes the join straight to the regional
copies when ``test_mode`` is 1. The soft reset passes the join only with ``test_mode`` at 0 and the
bypass only with ``test_mode`` at 1, so this path can never carry an edge. flow/flow.sdc frees
``test_mode`` after sourcing constraints/func.sdc, so that the shift paths get hold repair, and the
flow's timer then sees the path. No exception covers it: it is timed as an ordinary single-cycle
recovery check from ``axi_clk`` to ``core_clk``. The flow's path delay group shows the same bypass
from the ``core_rst_n`` port at +1.015 ns, under the port's ``set_max_delay``.

Sign-off's path
---------------

From timing/func/slow_1p08V_125C/setup.rpt of the recorded run:

::

   Startpoint: u_clock_reset/u_core_reset/g_copies.stage3[0]$_DFF_PN0_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_decimator/read_word[0]$_DFFE_PN0P_
             (recovery check against rising-edge clock core_clk)
   Path Group: asynchronous
                       0.0718    0.0047    1.7425 ^ u_clock_reset/u_core_reset/g_copies.stage3[0]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
        2    9.0767    0.0861    0.3619    2.1044 ^ u_clock_reset/u_core_reset/g_copies.stage3[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        1    3.4676    0.0530    0.0904    2.1948 v u_clock_reset/u_core_reset/_09_/Y (sg13g2_nand2_2)
        1   18.1164    0.1450    0.1310    2.3258 ^ u_clock_reset/u_core_reset/_10_/Y (sg13g2_nand2_1)
   ...
                       1.4114    0.0750    6.7630 ^ u_decimator/read_word[0]$_DFFE_PN0P_/RESET_B (sg13g2_sdfrbpq_1)
                                -0.7009    8.0501   library recovery time
                                           1.2871   slack (MET)

constraints/func.sdc holds ``test_mode`` at 0 by case analysis, so the bypass passes only the
third-stage copy. This is a single-cycle ``core_clk`` recovery check with no exception, and it is
the path on which the core leaves reset. From the copy's clock pin to the reset pin it takes
5.02 ns. Both readings share the reset tree from ``_10_`` onwards, so the flow's figure is
pessimistic by the 0.763 ns by which the soft reset reaches ``_10_`` later than the copy does.

The soft reset into the synchronizers
-------------------------------------

The soft reset bits reach the reset pins of the three synchronizers, and each of these pins is
timed in sign-off's reading:

.. list-table::
   :header-rows: 1

   * - Bit
     - Reset pins
     - Constraint
     - Recovery, slow (ns)
   * - ``soft_reset[0]``
     - ``stage1``, ``stage2`` and ``g_copies.stage3[0]`` of ``u_core_reset``
     - none: a single-cycle check from ``axi_clk`` to ``core_clk``, which the specification's
       Clocks section makes synchronous
     - +5.581
   * - ``soft_reset[1]``
     - ``stage1`` and ``stage2`` of ``u_rx_reset``
     - ``set_max_delay`` of one core period from ``axi_clk`` to ``rx_clk``, with removal cut by
       ``set_false_path -hold`` (crossings)
     - +5.204
   * - ``soft_reset[2]``
     - ``stage1`` and ``stage2`` of ``u_tx_reset``
     - the same, to ``tx_clk``
     - +5.235

Sign-off's sta.tsv lists the rows of ``soft_reset[0]`` (also +6.494 ns fast and +6.172 ns typical,
removal +0.297 ns fast), and its audit of the slow corner lists the first stage of ``u_tx_reset``
under the crossing ``set_max_delay`` and ``set_false_path -hold``. The rx pins are absent from sta.tsv because it keeps
one path for each endpoint and group, and there the ``rx_rst_n`` port's path (+5.107 ns) is worse.
From the synchronizers on, the release is timed like any other path of its domain, up to the
+1.287 ns above. In the shift mode ``test_mode`` is 1, which masks every soft reset bit.

Readings compared
-----------------

.. list-table::
   :header-rows: 1

   * - Slow corner
     - Flow's report, ``test_mode`` free
     - Flow's database, ``test_mode`` at 0
     - Sign-off (runs/signoff-5.rst)
   * - worst of the asynchronous group (ns)
     - +0.524, from ``soft_reset[0]``
     - +1.287, from ``g_copies.stage3[0]``
     - +1.287, from ``g_copies.stage3[0]``
   * - ``soft_reset[0]`` to ``read_word[0]`` (ns)
     - +0.524
     - no path
     - no path
   * - ``core_rst_n`` to ``read_word[0]`` (ns)
     - +1.015
     - no path
     - no path
   * - ``soft_reset[0]`` into ``u_core_reset`` (ns)
     - not read
     - +5.581
     - +5.581

Budget figures
--------------

The same reading of sign-off's constraints and extraction gave the paths behind four rows of the
specification's table of timing budgets. Each slack equals the one that sign-off's sta.tsv holds
for the same endpoint. The delay runs from the launching clock pin, or from the pin for the frame
strobe input, to the capturing pin.

.. list-table::
   :header-rows: 1

   * - Budget
     - Worst path, slow corner
     - Delay (ns)
     - Slack (ns)
   * - SRAM read path
     - ``B_DOUT[31]`` of ``u_decimator/u_dly_odd`` to ``odd_data[31]``, clock to output 5.562 ns
     - 5.563
     - +0.923
   * - resampler update
     - ``u_resampler/job_step[1]`` to ``u_resampler/base[109]``, 38 cells
     - 6.348
     - +0.192
   * - frame strobe input
     - ``frame_strobe`` through ``input5421`` to ``u_swap/strobe_capture``
     - 0.634
     - +2.320
   * - frame strobe fan-out
     - ``u_swap/strobe_fanout2`` to ``u_interpolator/coef_address_b[1]``
     - 5.197
     - +1.295

The SRAM figure rests on the kit's Liberty view of the macro and is an estimate. Stages 0 and 1 of
the frame strobe reach the same register at +1.387 and +1.426 ns.

Noted and left
--------------

The repair stage reads the same constraints as the flow's report, so its recovery figures follow the
bypass path too. The -0.784 ns of round 2 from ``soft_reset`` to ``read_channel[1]``
(runs/repair-2.rst) was such a path, and the four reset tree stages sized up in round 3 also serve
the true path, because the two share the tree. Holding ``test_mode`` at 0 for the recovery checks
of the report and the repair stage would make them read sign-off's path. This was not done.

Synthesis merged the three regional copies of the core reset (``CORE_RESET_REGIONS`` is 3) into the
single flop ``g_copies.stage3[0]``, and the frame strobe's stage 2 is one register
(``u_swap/strobe_fanout2``), not one beside each filter. Neither was changed.

Only the slow corner was read in these sessions. The fast and typical figures above are sign-off's
own. The checks ``sdc``, ``constrained`` and ``exceptions`` were not run again, because no
constraint changed.
