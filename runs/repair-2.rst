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

First run of the rounds
-----------------------

``make final THREADS=8`` with the stage of commit 939be0f, on the same routed database
(``eco-54ed16c8787e``). Figures are the stage's own closing extraction, slow corner:

.. list-table::
   :header-rows: 1

   * - Round
     - Edits
     - Core setup after the round
     - Recovery (asynchronous group) after the round
     - Electrical after the round
   * - 1
     - 12 wires split, 6 drivers sized up, 23 stages sized up, 14 buffered, ``step_eff[190]``
       clocked later by one buffer
     - -0.170 ns (``step_eff[191]``), -0.031 ns (``step_eff[119]``)
     - +0.291 ns
     - 2 macro slews (0.61 and 0.60 ns), 1 capacitance (330 fF)
   * - 2
     - 2 wires split, 1 driver sized up, 6 stages sized up, 4 buffered, ``step_eff[191]`` clocked
       later by two buffers (its hold room at the fast corner allowed two)
     - +0.002 ns
     - -0.784 ns (``read_channel[1]``), -0.152 ns on the reset input's path delay
     - none over a limit
   * - 3
     - 4 stages sized up (the reset tree's ``buf_1`` cells), ``step_eff[191]`` left (hold room
       0.088 ns)
     - +0.001 ns (``step_eff[191]``), and setup met at every corner
     - +0.524 ns, path delay of the reset input +1.015 ns
     - none over a slew or capacitance limit; one fanout buffer at 9 loads against 8

Round 2 closed core setup and the electrical misses, but broke the recovery paths of the core reset.
The design repair at the start of each round, which runs on the extracted parasitics with no
estimate for the nets it builds, inserted 5 buffers in 28 nets in round 2, and the reset tree then
held three ``buf_1`` cells driving 190 to 259 fF with edges of 1.2 to 1.6 ns on the path from
``soft_reset`` to ``read_channel[1]``. The design repair judges such a buffer's net without its
wire, the same cause as the fanout buffer at 333.7 fF in runs/signoff-4.rst. Round 3 sized up the
four slow stages it found. Round 3 ended with setup met at every corner (worst +0.001 ns), recovery
+0.524 ns, hold +0.053 ns at the fast corner and no pin over a slew or capacitance limit, so the
stage wrote its flag and stopped. The stage took three rounds of about 25 minutes each beside other
runs. These figures come from the stage's own extraction with the corner scaling of the repair
stage; the final stage and a sign-off run of this database had not finished when this record was
written, and the margin of 1 ps leaves no room for a difference between the two. The design
repair's buffers built without a wire estimate remain the weak point of the stage: each round
must find and size them again.

The final stage of this database took 885 s, and the full sign-off run of commit 491e29d on it gave
SIGNOFF PASS (runs/signoff-5.rst), with setup +0.0012 ns at the slow corner on ``step_eff[191]``,
hold +0.053 ns at the fast corner and every slew and capacitance within its limit. The stage's
extraction and sign-off's therefore agree to within a picosecond on this path. The "fanout buffer at
9 loads against 8" of round 3 is ``fanout40635``, whose net holds eight registers of the core reset
tree and one antenna diode that the round's routing added. Sign-off counts antenna diodes as
capacitance and not as fanout, and passes it.
