Metal5 straps over the rows
===========================

The grid of release 1.1 joined the Metal1 rails straight to the TopMetal1 straps and had Metal5
only over the memories, although the specification's floorplan section gives the grid Metal5
straps. flow/grid.tcl of 98afd5b adds them: 1.04 um wide, VSS and VDD in turn every 34.02 um
(nine rows), each on a rail of its own net, joined to the TopMetal1 straps they cross and to the
rail below by single-cut stacks every 14.4 um. The sizes are derived in the specification.

pdngen stops when a strap is not centred on a rail of its own net, because it is then left with
rail bands that it cannot repair. The offset is measured to the strap's centre from the core's
lower edge, and the grid starts with VSS, so an offset of 3.78 um puts the VSS straps on VDD
rails::

   [WARNING PDN-0178] Remaining channel (1461.1200, 1462.6400) - (2235.8400, 1478.2000) on Metal1 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

With every strap on its own rail pdngen runs clean, but it joins each strap to its rail by one via
array along the strap's whole length (``via1_2_2225760_440_1_5428_410_410``, 5,428 cuts, and the
same on Via2 to Via4). Its Metal2 to Metal4 enclosures block every Metal2 and Metal4 track across
the rail. ``-split_cuts`` with ``-ongrid`` on Metal2 to Metal4 turns it into single cuts, each on a
track. At 19.2 um the single cuts gave the rails under the straps fewer cuts than the five-cut
stacks at the TopMetal1 crossings that they replace, and the IR estimate rose for 26,406 instances
on VDD, by 0.39 mV at most (mean 0.4125 to 0.4230 mV). At 14.4 um they give 5.25 cuts per
TopMetal1 pitch, against five.

The floorplan of the current netlist (``make floorplan THREADS=2`` on 98afd5b, synthesis
synth-7614e7746376) has only the PDN-0001 lines in its log, and the block's supply pins stay on
TopMetal1 (87 VDD and 92 VSS shapes). The same grid on release 1.1's floorplan gives the same
counts.

Global route of release 1.1's clock-tree database (cts-26af148a2765, ``global_route`` with the
flow's layer adjustments, without the pin access step) gives these resources on the grid of
release 1.1::

   Metal2     Vertical       781845        256558          67.19%
   Metal5     Horizontal     931046        764328          17.91%

and on the new grid::

   Metal2     Vertical       780794        253454          67.54%
   Metal5     Horizontal     898107        732457          18.44%

The static IR estimate (``analyze_power_grid`` on release 1.1's final database, grid rebuilt,
instance powers of release 1.1's sign-off, 141.4 mW at typical, sheet and cut resistances of the
tech LEF, every TopMetal1 node a source) reproduces sign-off's figures on the old grid and keeps
the worst drop with the new one (VDD, both grids)::

   Worstcase IR drop: 1.91e-03 V
   Percentage drop  : 0.16 %

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 grid
     - New grid
   * - Metal5 straps over the rows
     - none
     - 52, 85,511 um2
   * - Metal5 straps of the macro grid
     - 166, 159,523 um2
     - 166, 159,523 um2
   * - single-cut stacks from the rails to Metal5
     - none
     - 5,684 (22,736 cuts)
   * - five-cut stacks from the rails to TopMetal1
     - 9,851
     - 8,760
   * - vias in the grid, cuts
     - 56,501, 383,854
     - 74,880, 384,784
   * - Metal5 track length blocked in the rows
     - 1.04%
     - 4.65%
   * - Metal2, Metal3, Metal4 track length blocked in the rows
     - 0.60%, 0.35%, 0.60%
     - 0.65%, 0.41%, 0.65%
   * - Metal2 tracks blocked across a strap's rail, longest blocked run
     - 3.20%, 5 tracks
     - 3.32%, 1 track (one via array: 100%, 4,638 tracks)
   * - global route capacity, Metal2 and Metal5
     - 256,558 and 764,328
     - 253,454 and 732,457
   * - global route usage, Metal2 to Metal5
     - 61.70%, 59.71%, 20.24%, 18.61%
     - 61.51%, 59.53%, 20.74%, 19.64%
   * - overflow, gcells over at the fifth iteration (horizontal)
     - 0, 333 (15)
     - 0, 277 (9)
   * - wire length, global route
     - 6,825,859 um
     - 6,831,208 um
   * - IR estimate, worst VDD and VSS
     - 0.159%, 0.139%
     - 0.159%, 0.139%
   * - IR estimate, mean over the instances, VDD
     - 0.4125 mV
     - 0.4101 mV

Blocked tracks count the track length within 0.31 um (spacing and half a wire) of a grid shape.
The global route columns are from the runs above, not from the flow's own global route.
Release 1.1's global route log gives Metal5 at 18.65% on average, and the fifth iteration of its
congestion report has 12 horizontal gcells over capacity, by 1 to 5 tracks, at the inner ends of
the pin edges of the down table and the interpolator's coefficient banks. Straps pass through
some of them on the new grid, which still routes without overflow.

With the stacks every 14.4 um, 22,597 instances on VDD see a lower drop and 3,702 a higher one,
by 0.09 mV at most. The IR figures in the message of 98afd5b came from a first form of the
estimate that also read the typical Liberty files, which roughly doubled every drop (0.30% on both
rails on the old grid), and are replaced by these. The IR figures are estimates on typical power.
Sign-off's own IR check on a routed database with the new grid has not run yet, and neither have
placement, detailed route and DRC on the new grid. Global route with stacks every 9.6 um kept
97.7% of the Metal2 capacity, and its IR was not estimated.
