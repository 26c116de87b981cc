Clock tree: ungated leaves padded once
=======================================

The own clock-tree check failed on core skew in every run since the new floorplan (0.634 ns at
most 0.6 on the final database of the repair stage's second form), always at
``u_swap/strobe_capture`` on the ungated branch, clocked about 0.5 ns after the core mean.

The ungated leaves are padded with delay buffers to the latest of them. The pad chain went in
front of the leaf buffer, and every buffer that drove a register counted as a leaf. On this tree
``clkbuf_3_1__f_core_clk_regs`` drives a register and the leaf ``clkbuf_leaf_6_core_clk_regs``, so
it got five pads, and the leaf below it got three more, measured before the five were in. The
registers of that leaf, ``strobe_capture`` among them, were delayed twice:

.. code-block:: text

   clkbuf_leaf_6_core_clk_regs   sg13g2_buf_16   2.547 ns   strobe_capture
   leaf_pad36841..36843          sg13g2_buf_8    3 pads
   clkbuf_3_1__f_core_clk_regs   sg13g2_buf_16   1.948 ns
   leaf_pad36798..36802          sg13g2_buf_8    5 pads

flow/cts.tcl now puts each pad chain in front of the register pins of a net, not in front of its
driver, and measures a net by its latest register, so a buffer further down is never delayed by a
pad meant for its neighbours. ``get_pins`` missed the escaped register names when given as one
list, so each is looked up alone.

``make cts`` ran on the placement of the run Placement density and macro interface regions
(6 threads, 841 s), and
``make check-clock-tree CHECK_DB=build/flow/cts-0ea971840ddd/results/4_cts.odb`` checked it, with
parasitics estimated from placement at the slow corner. The before column is the same check on the
tree of da7fef0 (cts-859a4527bb4e).

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - da7fef0
     - this run
     - Limit
   * - core and AXI skew, macros in
     - 0.700 (FAIL)
     - 0.310
     - 0.6
   * - latest core arrival
     - 2.550, ``u_swap/strobe_capture``
     - 2.137, ``u_down_mixer/table_write_data[8]``
     - 2.7
   * - ``u_swap/strobe_capture``
     - 2.550
     - 2.03
     -
   * - earliest core arrival
     - 1.850
     - 1.827
     -
   * - AXI earliest and latest
     - 1.873, 2.060
     - 1.857, 2.085
     -
   * - macro clock pins
     - 2.043 to 2.104
     - 2.004 to 2.086
     -
   * - rx skew, tx skew
     - 0.226, 0.021
     - 0.238, 0.043
     - 0.5
   * - ungated pad buffers
     - 133
     - 167
     -

All eight items pass. The AXI root got 12 delay stages and the ungated branch 5, as before. The
check has not run on a routed database of this flow yet. The tree of da7fef0 read 0.700 ns on the
estimate and 0.634 ns on its final database.

The tree's setup repair (the stock one) ended at -0.042 ns with 155 inserted buffers, among them a
chain of 34 one-input buffers in the resampler (from ``u_resampler/_23129_``, an
``sg13g2_nand2b_1``); see the run record of the global route repair.
