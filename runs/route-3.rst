Release 1.2 flow: clock tree and global route with the fitted wire values
=========================================================================

The first run of the release 1.2 flow (``make grt`` at 8 threads, with the clock tree and global
route of commit ceb5534) carries every change made for the release ahead of routing: the trimmed step added in carry-select
blocks, the wire values of flow/rc.tcl (runs/correlation-1.rst), the Metal5 straps over the rows
(runs/grid-1.rst), the spare cells (runs/spares-1.rst), the AXI root chain aimed 0.15 ns before the
core tree (runs/axi-tree-1.rst), and setup repaired to 0.1 ns after the tree and to 0.08 ns at
global route.

Buffer chain after the tree
---------------------------

The first pass of the clock-tree stage (cts-4577854d4c31) let the setup repair after the tree use
its buffering move. On the fitted placement estimate it strung 46 one-input buffers on the
accumulator update, the one-cycle path that the specification requires without exception:

::

      2    0.027    0.436    0.213    3.080 ^ u_resampler/_35510_/Y (sg13g2_o21ai_1)
      1    0.016    0.081    0.291    3.371 ^ u_resampler/rebuffer42290/X (sg13g2_buf_2)
      ... 44 more rebuffer cells, 0.10 to 0.15 ns each ...
      1    0.003    0.037    0.100    8.886 ^ u_resampler/rebuffer42244/X (sg13g2_buf_1)
                                     9.737   data arrival time
     u_resampler/job_step[1] to u_resampler/mu[135]            -1.272 ns at global route

This is the failure that flow/grt_post.tcl already records for global route. The stage now repairs
setup with ``unbuffer,sizeup,swap,clone,split`` as well (``SETUP_MOVE_SEQUENCE`` in flow/cts.mk),
and the second pass (cts-5dfb150b2708) added no buffer on a data path. The accumulator update no
longer appears among the failing endpoints.

Global route
------------

The second pass routed globally without overflow. Its stage report, timed with the fitted values:

::

   group                wns_ns     tns_ns    failing    hold_ns hold_failing
   axi_clk               1.443      0.000          0       0.05          0
   core_clk             -0.655    -11.741         48      0.051          0
   asynchronous          0.996      0.000          0      0.264          0

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (grt-c3d53bf7b92d, platform values)
     - First pass (buffer chain)
     - Second pass (grt-c413181e1f0f)
   * - core setup, stage report
     - -0.442 ns
     - -1.272 ns
     - -0.655 ns
   * - failing core endpoints
     - 
     - 63
     - 48
   * - core hold, fast corner
     - +0.050 ns
     - +0.048 ns
     - +0.051 ns
   * - overflow
     - 0
     - 0
     - 0
   * - wire length
     - 6,322,960 um
     - 
     - 6,873,192 um
   * - utilization with the macros
     - 62.2% after routing
     - 63.08%
     - 63.04%
   * - core and AXI skew, placement estimate
     - 0.299 ns
     - 
     - 0.538 ns

Setup is not met at global route, so detailed routing started without the margin that the plan
asks for. The three worst endpoints are bits of ``u_interpolator/z_q`` (-0.655, -0.652 and
-0.649 ns). Their registers stand at y = 321 to 370 um, beside the up mixer in the south-east,
while the products that feed the four-term add (``new_high_q``, ``old_low_q``) stand at y = 915 to
1,353 um, beside the interpolator's coefficient banks on the east edge. The saturation select of
the add therefore crosses about 550 um past the banks: an ``sg13g2_inv_2`` drives 0.236 pF with a
0.748 ns edge (0.629 ns), an ``sg13g2_o21ai_1`` follows with a 0.475 ns edge, and three
``sg13g2_buf_8`` carry the select around the banks at x = 1,653 to 1,769 um. The in-phase
registers ``z_i``, placed between the two, meet setup at +0.13 ns. The repair stage sizes up or
buffers such slow stages on extracted wires.

Moving the 32 ``z`` registers onto the cells that drive their data inputs after global placement,
tried in a scratch build from the same global placement, changed nothing (-0.778 ns at placement
with ideal clocks, against -0.738 ns without the move). The gates that apply the saturation select
stand with the registers, so the long wire lies inside the add's cycle, between the add at
y = 920 um and the select gates at y = 378 um. A guide for the whole round-and-saturate stage
before global placement is left for the next floorplan change.

The setup repair at global route logged a worst slack of -3.008 ns before its first move and
-2.575 ns at its end, where the stage report of the same database, timed with the same values,
reads -0.655 ns. The repair's own figure was not explained, and with it the repair resized only
35 gates.

Not run here: detailed routing, which is recorded with the repair stage.
