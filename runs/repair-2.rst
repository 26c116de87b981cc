Repair stage: slow stages, later capture and rounds
===================================================

The repair stage works on the routed database with the extracted wires (flow/eco.tcl). On the trim
RTL with the later flow settings the routed database read core setup -0.488 ns at the slow corner
(13 endpoints, resampler), where global route had given -0.488 ns on 76 endpoints. The stage's setup
repair could not close it: with parasitics read from SPEF its buffering move fails on every net
(``RSZ-0075 makeBufferedNet failed``), and on the earlier database it resized six gates and left
-0.353 ns. Setting the estimator's source to placement after reading the SPEF did not change that,
and reading the SPEF after a placement estimate stopped the repair with ``EST-0104 inconsistent
parasitics state``. A placement estimate alone read -0.013 ns where the extracted wires read
-0.354 ns, so a repair judged on it would leave the misses in place.

Slow stages
-----------

The worst stages of the failing paths were gates that the kit has in one size (``xor2_1``,
``xnor2_1``, ``o21ai_1``, ``nand3_1``) or in their smallest size, driving 20 to 130 fF with output
edges of 0.4 to 1.7 ns, and buffers of the reset tree (``buf_1`` at 184 and 255 fF on the recovery
path into the down mixer). The stage now reads the failing paths at the slow corner (slack under
0.05 ns) with their loads and edges, and every stage with an output edge over 0.35 ns gets the next
size up where the kit has one (sizes 1 and 2), or otherwise a ``buf_4`` beside it that takes over
its loads. The edits are placed beside their gates, legalized with every other cell locked and
routed again with the nets they touch, and the stage's closing extraction judges them.

On the first database (commit 35f4ed5, one round) the stage sized up 24 gates and buffered 14:

::

   eco: 38 slow stages on paths within 0.05 ns, 24 sized up, 14 buffered, 0 left
   eco: 64 cells added, 43 resized or moved, 239 nets routed again

Core setup went from -0.488 ns (13 endpoints) to -0.169 ns (2 endpoints), and the final report and
the full sign-off run agree on -0.169 ns (runs/signoff-4.rst). The recovery path into the down
mixer, -0.099 ns before, passes.

Later capture and rounds
------------------------

The two paths left are a ripple of ``o21ai_1`` stages at 0.2 to 0.26 ns each from the AXI-side
``step_write`` registers to the ``step_eff`` registers, none slow enough for the sizing rule, and
the two clock trees cost them 0.333 ns (launch at 2.075 ns, capture at 1.742 ns). The registers
that ``step_eff`` launches have 5.2 ns to spare and its hold at the fast corner 0.27 ns. For a
failing path with no slow stage, the stage now clocks the capture register later by a chain of
``buf_2`` cells beside its clock pin, one for each 0.1 ns needed plus 0.05 ns, at most four, where
the register's own launch paths keep 0.1 ns per buffer plus 0.2 ns and its hold at the fast corner
0.06 ns per buffer plus 0.05 ns. Each buffer adds about 0.1 ns at the slow corner and 0.06 ns at
the fast one, driving one clock pin.

The stage runs in rounds of their own sessions, at most three (``ECO_ROUNDS`` in the Makefile),
each on the database and extracted parasitics that the one before left, until setup is met at every
corner. Cell and net names carry the round. Nets over a slew or capacitance limit after the design
repair that are not long two-pin wires now have their driver sized up where the kit has a larger
size, which covers the fanout buffer at 333.7 fF that the design repair added without a wire.
