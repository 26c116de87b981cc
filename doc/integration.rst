==========================
src_translator integration
==========================

The block is placed once for each uplink port of the payload processor. It is one flat level
with its supply pins on TopMetal1 and its signal pins on the west, east and south edges, so
TopMetal2 is free for the chip's own grid and routing. This page gives what the chip top must
provide and what it receives. The behaviour at the ports is specified in the interface document.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Functional period
     - Shift period
   * - ``core_clk``
     - chip clock unit
     - 7.2727 ns
     - 40 ns
   * - ``axi_clk``
     - ``core_clk`` divided by 2 in the chip clock unit
     - 14.5454 ns
     - 40 ns
   * - ``rx_clk``
     - forwarded with the ADC data
     - 58.8 ns or longer
     - 40 ns
   * - ``tx_clk``
     - DAC interface
     - 58.8 ns or longer
     - 40 ns

The rising edge of ``axi_clk`` must coincide with every other rising edge of ``core_clk`` at the
block's pins, because the paths between the two domains are timed as single-cycle paths. When the
clock unit stops ``core_clk``, it must keep ``axi_clk`` running and resume ``core_clk`` so that its
first rising edge coincides with a rising edge of ``axi_clk``. The block gates its own core tree
when no channel is enabled, so the chip needs no gate of its own for idle power.

The constraints for the two modes are ``constraints/func.sdc`` and ``constraints/shift.sdc``. Both
define ``axi_clk`` as a clock generated from the ``core_clk`` port and divided by 2 on the
``axi_clk`` port. The port budgets of the functional mode count from the mean clock arrival at the
block's registers for ``s_axi_*`` and ``frame_strobe``, and from the clock pin for ``adc_*`` and
``dac_*``.

Resets
======

Each domain has its own active-low reset, asserted asynchronously and released inside the block on
a clock edge of its domain. Every reset must be held low for the minimum length that the
specification gives in its section Minimum reset length (at least 240 ns, and 33 ``core_clk``
cycles for ``core_rst_n``). The payload manager holds ``rx_rst_n`` or ``tx_rst_n`` low while it has
stopped that converter's clock and for at least four cycles after the clock returns.

A core reset leaves the coefficient banks and the NCO tables undefined. Software must reload them
and complete a swap before it enables a channel again, as the start-up sequence of the interface
document describes.

Frame strobe
============

``frame_strobe`` is a one-cycle pulse on ``core_clk`` with an input delay of 3.3 ns. It is
registered at the west edge and passes two register stages placed near the coefficient banks, so
the chip only needs to meet the port budget.

Test
====

In scan shift all four clocks run at 40 ns with ``scan_en`` and ``test_mode`` high. ``test_mode``
bypasses every reset synchronizer and enables the root clock gate. The chains follow the clock
domains and never mix clocks, with one ``scan_in`` and one ``scan_out`` bit per chain. Both inputs
must be low in functional mode. There are 20 chains: 16 on the core clock, 2 on the AXI clock and
one each on rx and tx, none longer than 540 flops. The final stage of the flow lists each chain's
ports and flops in order in ``results/scan_chains.tsv``. In functional mode each ``scan_out`` shows
the last flop of its chain, which may have no reset, so the chip should not read it then.

Power
=====

The block's supply pins are the TopMetal1 straps of its grid. The specification allows 3% of
static IR drop per rail for the whole path from the chip's bumps to the cells, so the chip top and
the block share that budget. The share of the block is given with its sign-off figures.

Hand-off views
==============

The block hands the chip top its GDS, LEF, Liberty views at the slow, typical and fast corners, the
final netlist, the extracted parasitics and the constraints of both modes, together with the
results of the restart test and of the idle-power check. The README states which of these views
the Makefile builds at a given commit.
