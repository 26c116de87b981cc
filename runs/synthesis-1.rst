First synthesis
===============

The first synthesis of the full RTL (flow stage ``synth``, Yosys with the slang front end and the
ORFS area script, slow library) was counted at the floorplan, after ABC buffer removal and scan
replacement, by the floorplan stage's cell report. Every unit is at full size and ``LANES`` is 2.

.. list-table:: Cells and flops by unit, against the plan
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Planned cells
     - Planned flops
   * - resampler
     - 25,339
     - 3,590
     - 6,000
     - 2,600
   * - interpolator
     - 13,058
     - 1,405
     - 5,000
     - 1,000
   * - decimator
     - 12,177
     - 1,159
     - 5,500
     - 900
   * - control and swap
     - 8,536
     - 1,024
     - 4,000
     - 1,400
   * - down NCO and mixer
     - 7,912
     - 1,332
     - 2,500
     - 600
   * - up NCO, mixer and summer
     - 7,771
     - 729
     - 2,500
     - 600
   * - input and output FIFOs
     - 3,693
     - 688
     - 1,600
     - 600
   * - status crossing, clock and reset, top
     - 881
     - 221
     - 1,400
     - 650
   * - total
     - 79,367
     - 10,148
     - 28,500
     - 8,350

The total includes 5,246 tie cells, one for each flop without a reset, because every flop of the
library has a reset pin. Without them the count is 74,121. Cell area is 1.262 mm2 and the eight
macros add 0.489 mm2.

The count is about 2.5 times the planned 32,000. The largest part is the resampler, whose 2,048
buffer bits each need a hold multiplexer (the library has no enable flop) and whose cubic window is
read from a 64-word buffer per channel. Each 16-bit multiplier is split into byte partial products
over two stages to meet the 7.27 ns period, and comes to about 1,900 cells. ``LANES`` stays at 2,
the only value that the memories and the 32:1 restart test allow, so the planned size is corrected
to about 79,000 cells (74,000 without ties) and 10,150 flops. The design was neither padded nor
cut. The locked size bar is 1.5 times ``cells = 64000``, and the count lies below it.

The outline follows from the 53% rule on this netlist: a core of 2,226.7 by 1,485.5 um (3.31 mm2)
against the plan's estimate of 2.36 mm2.
