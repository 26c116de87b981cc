Placement density and macro interface regions
==============================================

At a placement density of 0.60 the logic packed toward the middle of the core while the standard
cells filled less than half of the rows. Empty area was left at the north-east and the west, and
the flops at the edge macros' pins stood 90 to 670 um from them on average (up to 1,500 um for
the shared write data of the delay lines). The slew at those pins then reached the macros' limit
of 0.595 ns once hold buffers and extracted wires came in (7 pins over at sign-off).

Two changes went into this run (``make place``, 6 threads, beside other runs):

- The placement density is 0.53, derived in the specification (Outline) from the rows' area, the
  scan-replaced cell area and the 15.7% that the tree and the repairs add.
- After global placement, flow/resize_pre.tcl finds every macro's interface flops from the
  macro pins (through buffers and inverters), groups macros that share flops, and gives each
  group a region of strips along the pin edges, sized for a fill of 0.4. The members are moved
  into the strips across from their pins, the 260 buffers that the placer's timing-driven repair
  had put on their nets at the old places are removed, and the design repair of the same step
  buffers those nets again.

Created in the placer's own step, the regions made its timing-driven repair run at the first
iteration, on the still stacked cells, and the resizer stopped (RSZ-2008,
``u_core_reset/_10_/Y: wire step options empty``). With ``global_placement -incremental`` after
the placement the placer did nothing (GPL-0156, every instance placed), so the members are moved by
script. The legalizer's check wants a whole cell inside one box, so the strips reach 20 um past the
outer pins and strips that meet in one row are one box (DPL-0008 on 25 and then 1 flop before).

Distance from interface flop to macro pin (mean and longest, um) and worst slew at the macro
inputs (ns), all estimated from placement at the slow corner:

.. list-table::
   :header-rows: 1

   * - Macro
     - 0.60, global
     - 0.60, after repair
     - 0.53, global, no regions
     - 0.53 with regions, after repair
   * - ``u_dly_even``
     - 244 / 1,107, 0.656
     - 246 / 1,108, 0.581
     - 230 / 1,078, 0.914
     - 27 / 49, 0.438
   * - ``u_dly_odd``
     - 667 / 1,503, 0.365
     - 668 / 1,503, 0.398
     - 674 / 1,598, 0.532
     - 477 / 792, 0.221
   * - ``u_dec_coef_a``
     - 187 / 786, 0.770
     - 189 / 785, 0.573
     - 195 / 623, 1.036
     - 67 / 498, 0.503
   * - ``u_dec_coef_b``
     - 261 / 464, 0.705
     - 259 / 463, 0.441
     - 320 / 946, 0.716
     - 256 / 498, 0.539
   * - ``u_up_table``
     - 107 / 488, 0.481
     - 107 / 488, 0.476
     - 142 / 423, 0.514
     - 37 / 59, 0.465
   * - ``u_int_coef_a``
     - 288 / 687, 0.586
     - 289 / 684, 0.565
     - 308 / 629, 0.580
     - 174 / 296, 0.579
   * - ``u_int_coef_b``
     - 88 / 410, 0.740
     - 89 / 409, 0.509
     - 125 / 398, 0.767
     - 36 / 271, 0.578
   * - ``u_down_table``
     - 151 / 492, 0.467
     - 152 / 493, 0.476
     - 171 / 847, 0.500
     - 37 / 55, 0.583

The first two columns are the global and the placed database of the run of da7fef0
(global-af6592e665a6, place-3d830ef07786), the others this run (global-b2b4d1d449c7,
place-a8f88149eafa, reports interface.txt). After the design repair no macro pin is over its slew
or capacitance limit in either run, so the gain shows in the wire lengths and not yet in the
estimated slew. The shared write data of two macros stands in one macro's strip, so the other
macro's distances stay long (``u_dly_odd``, ``u_dec_coef_b``, ``u_int_coef_a``); the two
interpolator banks face away from each other, and their shared flops reach the far bank around the
pair's west end.

The lower density alone did not bring the flops closer: it spread the logic over the whole core
(picture below) and the placer's routing estimate grew from about 9% to 13% overflowed tiles.

.. list-table::
   :header-rows: 1

   * - Figure at placement (slow corner, ideal clocks)
     - da7fef0
     - this run
   * - core WNS / TNS (ns), failing
     - -0.420 / -3.324, 12
     - -0.669 / -6.617, 28
   * - asynchronous (recovery) WNS (ns)
     - +2.026
     - -1.029
   * - hold, fast corner (ns)
     - -0.247
     - -0.236
   * - cells over the free core
     - 47.49%
     - 47.57%
   * - global / place stage (s)
     - 773 / 252 (8 threads)
     - 1,090 / 247 (6 threads)

Timing at placement got worse. The moved flops keep their other nets where they were: the worst
recovery paths end on ``u_decimator/read_word`` and ``u_down_mixer`` table flops, now in the
strips, behind the reset tree's ``sg13g2_buf_1`` buffers that the placer left at the old places
(1.3 ns slews). These paths are left to the repair after the clock tree and are judged there.

.. image:: placed-2.png
   :width: 600
