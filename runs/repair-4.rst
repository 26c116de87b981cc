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

flow/eco.tcl then left ``sg13g2_buf_1`` and ``sg13g2_buf_2`` out of every repair of the stage,
and placed a long-wire buffer beside a driver that has no larger size, a third of the way for any
other (commit dc8ef19).

Release 1.3 flow, first round
-----------------------------

The release 1.3 flow of commit dc8ef19 (RTL of dfbb9e9) routed in 3,036 s with no router violation.
Its repair stage started at -0.143 ns (``u_resampler/base[59]``, the accumulator update) and its
first round ended here:

.. code-block:: text

   eco: round 1: setup -0.204 ns (target 0.060), hold 0.050 ns (target 0.030), 23 electrical misses at 96%
   after   u_interpolator/z_q[13]$_DFF_PN0_/D   8.534   8.737   -0.204 (VIOLATED)
   slew         u_down_mixer/table_write_data[26]$_DFF_PN0_/D   2.50740   3.05362   121.8%
   capacitance  fanout43554/X                                   0.30000   0.47654   158.8%

With the small buffers left out, the design repair split the fanout of the host write data nets
(``host_wdata[26]`` runs from the AXI slave to the down mixer and the decimator, about 1 mm apart)
with ``sg13g2_dlygate4sd3_1`` delay cells, which then drove 0.47 pF. The worst setup path is now the
interpolator's four-term add and saturate, about 6.3 ns of logic from ``new_low_q[9]`` to
``z_q[13]``, which the stage can only size.

flow/eco.tcl then also kept the delay cells out of every repair but the hold repair (commit
2684385), and the stage ran anew on the same detailed route:

.. list-table::
   :header-rows: 1

   * - Commit 2684385
     - Setup (ns), worst endpoint
     - Hold (ns)
     - Electrical misses at 96%
   * - detailed route
     - -0.143, ``u_resampler/base[59]``
     -
     -
   * - round 1
     - -0.252, ``u_interpolator/z_q[8]``
     - +0.050
     - 2 (96.8% and 96.3% of 0.3 pF, none over a limit)
   * - round 2
     - -0.437, ``u_interpolator/z_q[8]``
     - +0.050
     - 2

The electrical misses are gone, but every round makes setup worse. In round 2 the setup repair
resized 19 gates and reported -0.015 ns against its 0.08 ns margin, and once the 45 touched nets
were routed again and extracted the same path read -0.437 ns. The path is the interpolator's
four-term add and saturate, 6.9 ns of gates from ``new_low_q[9]`` with short wires, captured 0.21 ns
earlier than it is launched. In round 2 the upsized ``_18869_`` (inv_1 to inv_4) and ``_18870_``
loaded ``_19002_`` (xnor2_1) from 0.018 to 0.029 pF, and the worst path moved to a side branch
through ``_19004_`` and ``_19005_``. The stage's own timing of the changed nets misjudges them, and
the add itself is a limit of the logic that sizing does not reach. Round 3 and the final database
of this commit had not ended when the work stopped.
