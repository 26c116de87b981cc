Synthesis with the rate-tracking trim
=====================================

The RTL of commit 88b7cb0 adds the rate-tracking trim to the resampler (specification, section Rate
tracking) and carries each decimator job's trigger sample to it. ``make synth`` took 213 s, and the
floorplan stage counted the cells by unit with flow/count.tcl (scan-replaced netlist, macros left
out). The earlier figures are those of the frozen RTL (floorplan of a0bc291).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, frozen RTL
     - Cells, with the trim
     - Flops, frozen RTL
     - Flops, with the trim
     - Area with the trim (um2)
   * - top
     - 20
     - 20
     - 0
     - 0
     - 145
   * - u_clock_reset
     - 95
     - 95
     - 24
     - 24
     - 2,132
   * - u_control
     - 8,370
     - 7,862
     - 973
     - 989
     - 125,050
   * - u_decimator
     - 12,177
     - 12,291
     - 1,159
     - 1,195
     - 178,410
   * - u_down_mixer
     - 7,653
     - 7,694
     - 1,332
     - 1,339
     - 143,984
   * - u_input_fifo
     - 1,824
     - 1,824
     - 368
     - 368
     - 35,771
   * - u_interpolator
     - 13,134
     - 13,113
     - 1,407
     - 1,407
     - 197,501
   * - u_output_fifo
     - 1,855
     - 1,855
     - 320
     - 320
     - 33,381
   * - u_resampler
     - 25,339
     - 30,047
     - 3,590
     - 4,385
     - 503,340
   * - u_rx_status
     - 779
     - 779
     - 198
     - 198
     - 17,159
   * - u_swap
     - 166
     - 166
     - 51
     - 51
     - 4,296
   * - u_up_mixer
     - 7,680
     - 7,747
     - 729
     - 729
     - 110,551
   * - total
     - 79,092
     - 83,493
     - 10,151
     - 11,005
     - 1,351,721

The trim adds 4,708 cells and 795 flops to the resampler, and the trigger sample adds 114 cells and
36 flops to the decimator. The whole design has 83,493 cells (10,151 flops on the frozen RTL,
11,005 now), 5.6% over the corrected plan of about 79,000 cells and far inside the limit of
158,000. The control unit lost 508 cells although it gained two register groups, because synthesis
maps its read multiplexer differently.

On the outline fixed at RTL freeze (core 2,225.76 x 1,485.54 um) the floorplan's utilization is
55.68% (1,351,721 um2 of cells and 489,464 um2 of macros), against 53% on the frozen netlist. The
floorplan and scan check passes with it, and its bad case fails as before (``make ci-place``,
68 passed on the design, 18 failures on the bad case).
