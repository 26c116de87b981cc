Setup limits of the release 1.3 detailed route
==============================================

The detailed route of the release 1.3 flow (commit dc8ef19, folder ``route-702484e32c37``) was read
again in OpenSTA at the slow corner, on a copy, with the platform's extraction written to a SPEF and
read back. Nothing of the flow was run. The repair stage times the slow corner with the extracted
capacitance scaled by 1.12 (flow/eco_spef.tcl), and that view gives its starting figure exactly.

.. list-table::
   :header-rows: 1

   * - Parasitics
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - global-route estimate (flow/rc.tcl)
     - -0.301
     - -4.808
     - 39
   * - routed, extracted
     - +0.075
     - 0
     - 0
   * - routed, capacitance x 1.12
     - -0.143
     - -1.438
     - 18

Path families
-------------

Every family has 6.1 to 6.7 ns of cell delay and less than 0.3 ns of wire delay, and loses 0.09 to
0.14 ns to the 5% derate on the unshared part of an 11-stage tree.

.. list-table::
   :header-rows: 1

   * - Family
     - Slack (x 1.12)
     - Depth
     - What limits it
   * - ``u_resampler/job_mu`` to ``base``, bit 11 of each channel word
     - -0.143
     - 35
     - the fraction carry enters the base incrementer as a carry-in, 2.9 ns after the carry, and
       ``_41963_`` (xor2_1, one size in the kit) drives fanout 8 and 0.063 pF at 0.83 ns
   * - ``u_interpolator/new_low_q`` to ``z_q``
     - -0.083
     - 41
     - a carry chain of about 24 nand2 and nand3 and the saturate select, no weak driver
   * - ``u_resampler/read_entry`` to ``v2_i``
     - -0.024
     - 12
     - ``_46561_`` (nand2_1) drives 316 um and 0.244 pF at 2.26 ns

Fixes measured in memory
------------------------

Each was applied to the copy and timed at the slow corner with capacitance x 1.12. A new net took the
original wire's capacitance as its load, with no RC model and no legalization, so these gains are
estimates.

.. list-table::
   :header-rows: 1

   * - Change
     - Effect
   * - buf_8 beside ``u_resampler/_41963_``, taking its loads
     - ``base`` bit 11 -0.143 to +0.307 ns, the family then at +0.074 (bit 9)
   * - ``u_resampler/_46561_`` to nand2_2
     - ``v2_i`` -0.024 to +0.413 ns
   * - a buf_8 between each of the seven leaf nets of the 16 ``z_q`` registers and their clock pins
     - ``z_q`` -0.083 to +0.009 ns, their own outputs +0.480 to +0.353 ns, hold at the fast corner
       +0.491 to +0.442 ns
   * - the 11 cells of size 1 on the failing ``z_q`` paths to size 2
     - ``z_q[12]`` +0.135 ns
   * - all four together
     - WNS +0.055 ns, TNS 0

Upsizing every cell of size 1 that has a size 2 in the ``z_q`` and ``base`` cones (351 and 620
cells) gained only 0.02 ns. A module-level synthesis of the resampler that keeps the fraction carry
and the base select in submodules of their own, which is the same function, brought the ``base``
arrival from 6.97 to 4.36 ns without wires and made ``mu`` and ``step_eff`` slower (5.47 to 5.84
and 5.67 to 6.09 ns). It was not taken into the RTL.

The placement guide of flow/registers.tcl draws both interpolator lanes towards one point, the
centre of all 193 product registers, although the ``z_q`` and ``z_i`` products lie 326 um apart, so
both sets of z registers end up below their own cones.

The same reading found that scripts/load_corner.tcl, given a routed database and no SPEF, extracted
the wires but timed without them (104,111 drivers unannotated). It now writes the extraction to a
SPEF and reads it back. On this database ``make check-accumulator-path`` without a SPEF read
+1.878 ns before the change and +0.075 ns after it, the extracted figure above. The checks of
``make signoff`` pass the final SPEF and were not affected.
