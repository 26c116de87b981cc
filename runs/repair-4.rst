Repair stage on the routed release 1.2 database
===============================================

``make final`` of commit e4fd97a (the release 1.2 flow, whose RTL is that of commit 059f0c5) on the
global route of runs/place-3.rst. Detailed routing took 4,083 s at 8 threads and ended with no
router violation. The repair stage's first round read the extracted wires, and its summaries give
the slow-corner setup before and after the round:

.. code-block:: text

   before  u_interpolator/z_i[8]$_DFF_PN0_/D         8.535    8.678   -0.143 (VIOLATED)
   after   u_interpolator/new_low_q[21]$_DFF_P_/D     8.384    9.285   -0.900 (VIOLATED)
   eco: round 1: setup -0.900 ns (target 0.060), hold 0.050 ns (target 0.030), 15 electrical misses at 96%

The round was stopped there, because the release 1.3 flow was to run on the mended RTL. Its
database and parasitics were read again in OpenSTA at the slow corner, and the worst path shows
the cause:

.. code-block:: text

     2    0.239    0.769    0.835    2.730 ^ u_interpolator/tap_new[12]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
     8    0.205    1.293    1.292    4.022 ^ fanout42932/X (sg13g2_buf_1)
     8    0.047    0.309    0.683    4.705 ^ fanout42931/X (sg13g2_buf_1)

The design repair found 19 fanout, 7 capacitance and 4 slew violations on the routed database (the
fanout count takes in the router's antenna diodes) and split the nets with buffers of size 1. It chooses a buffer by wire
load, because the nets that it builds have no parasitics until they are routed (EST-0027), and
once routed, ``fanout42932`` drove 0.205 pF of wire at a 1.29 ns edge. The long-wire split of the
same round placed ``eco_wire_buf_1_1`` a third of the way from its driver, an ``sg13g2_o21ai_1``,
which the kit has in one size only. The gate then still drove about 210 um of wire, at 3.27 ns on
the register input behind it.

flow/eco.tcl now leaves ``sg13g2_buf_1`` and ``sg13g2_buf_2`` out of every repair of the stage,
and places a long-wire buffer beside a driver that has no larger size, a third of the way for any
other. Both change the stage's key, so the release 1.3 flow on commit dc8ef19 runs the stage anew
on its own detailed route. Not measured yet: whether these two changes alone bring the stage to its
targets.
