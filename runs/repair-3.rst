Release 1.2 flow: detailed route with decap, and the repair stage's first round
===============================================================================

The release 1.2 flow was routed from the global route of runs/route-3.rst (commit 49931fa, 8
threads). The route stage's hook first inserted the decap cells, then the router and the antenna
repair ran as before, and plain fill went in last:

::

   decap: rows 2777888 um2, cells 1594787 um2, free 1183101 um2, target 1321637 fF
   [INFO PSM-0040] All shapes on net VDD are connected.
   decap: 42155 cells, 1321633 fF
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO DPL-0001] Placed 97979 filler instances.

The stage took 77 minutes and ended with no router violation and no antenna violation. Sign-off's
DRC has not yet run on a layout with decap cells, so whether they meet the kit's Metal1 rules is
still open.

Repair stage, first round
-------------------------

The repair stage (eco-7ad01474a1e5) extracted the routed database and timed it at the three
corners. It found setup at -0.431 ns on ``u_interpolator/z_q``, hold misses at the fast corner into
``A_DIN`` of the odd delay line (-0.054 ns at worst), and fanout over the limit on five nets by
OpenSTA's count, each at 8 logic loads with one to four antenna diodes added by the router's
antenna repair (``place39919`` at 12). Its first round ended:

::

   eco: 11 slow stages on paths within 0.08 ns, 4 sized up, 7 buffered, 0 left
   eco: 36 cells added, 36 resized or moved, 149 nets routed again
   eco: round 1: setup -0.798 ns (target 0.060), hold 0.044 ns (target 0.030), 5 electrical misses at 96%

.. list-table::
   :header-rows: 1

   * - Figure, by the stage's own extraction
     - Before the stage
     - After round 1
   * - core setup, slow corner
     - -0.431 ns
     - -0.798 ns
   * - hold, fast corner
     - -0.054 ns
     - +0.044 ns
   * - fanout over 8, OpenSTA's count
     - 5 nets
     - 1 net (``fanout42895``, 9)
   * - slew or capacitance over 96%
     - 
     - 4 pins, worst ``fanout42900`` at 101.2% of 0.30 pF

The round made the worst path slower. Its slow-stage move took the ``sg13g2_inv_2`` that drives
the saturation select across the interpolator banks to ``sg13g2_inv_4``, whose larger input slowed
the ``sg13g2_a22oi_1`` before it (0.605 ns edge, 0.500 ns), and a buffer beside the one-size
``sg13g2_o21ai_1`` added its own delay, so the path lost 0.37 ns. Sizing cannot recover a path that
carries 550 um of wire inside the add's cycle, and the new stop test kept the stage going, so the
stage was stopped by hand during its second round. The cause is the placement of the
round-and-saturate stage (runs/route-3.rst), and its fix is recorded in runs/place-3.rst.

Not run: the second and third rounds, the final stage and sign-off on this database.
