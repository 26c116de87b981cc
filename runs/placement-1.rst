First placement
===============

The full netlist was placed on the designed floorplan (flow stages ``floorplan``, ``global`` and
``place``, 8 threads). Timing is at the slow corner with ideal clocks, scan flops, the root clock
gate, 5% derates and the specification's uncertainties.

.. list-table:: Placed timing
   :header-rows: 1

   * - Group
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - core_clk
     - -0.269
     - -0.729
     - 6
   * - axi_clk
     - 1.659
     - 0
     - 0
   * - rx_clk
     - 26.193
     - 0
     - 0
   * - tx_clk
     - 32.483
     - 0
     - 0
   * - recovery
     - 3.103
     - 0
     - 0

The target at this stage was a core worst slack no worse than -0.36 ns, and it is met. The worst
path (39 stages) starts at the output FIFO's synchronized read pointer, runs through the full
compare and the interpolator's slot enable, and ends in the carry of the 32-bit ``n_out`` counter.
Registering the room decision would remove it. The next paths lie in the resampler's Farrow terms
(``k2`` at -0.013 ns, the ``t`` terms at +0.10 ns).

The core reset's recovery path, from the third-stage regional copy through the buffer tree to a
down mixer flop, arrives at 3.62 ns of 6.72 ns required.

Utilization is 52.96% at the floorplan and 54.96% after placement, where standard cells fill 47.1%
of the core outside the macros. The south row leaves 937 um between the decimator banks and the up
table for the pins. Hold at the fast corner reads -0.269 ns with ideal clocks and is left to the
clock tree stage.

The floorplan check passed 57 of 57 items on this database, and its bad case failed the 9 items it
was written to provoke. ``signoff run --early`` on the global placement gave SIGNOFF PARTIAL with
lock, sdc, constrained and exceptions passing.

Stage times at 8 threads were 72 s for synthesis, 6 s for the floorplan, 272 to 431 s for global
placement and 76 s for repair, detailed placement and the report.

.. image:: placed.png
   :width: 600
