Global route: setup repair without the buffering move
======================================================

The run of da7fef0 failed setup at sign-off (-0.058 ns) on one interpolator path through a chain of
32 one-input buffers. The chains come from the buffering move of the setup repair. On global
routes the repair reads setup about 0.4 ns worse than the extracted wires do (da7fef0: -0.193 ns
at global route, +0.25 ns on every other path once routed and extracted), so it keeps working on
endpoints that it cannot clear. Where such a path runs through a gate that the kit has in one size
(``sg13g2_o21ai_1``, ``sg13g2_nand3b_1``), each try put one more ``sg13g2_buf_1`` in front of the
gate's side load, and a try that left the slack as it was is kept. In the global route of
da7fef0 (grt-3d5d3637f802) the worst slack stood at -0.286 ns from iteration 310 to 450 while
83 buffers went in:

.. code-block:: text

      310* |  3 | 133 | 109 | 0 | 83 | +0.1% | -0.286 | -50.9 | -9.0 | 194 | u_interpolator/old_low_q[22]
      450* |  3 | 136 | 192 | 0 | 84 | +0.1% | -0.286 | -50.9 | -8.9 | 194 | u_interpolator/old_low_q[22]

   1 u_interpolator/rebuffer37985 sg13g2_buf_2 1898.4 941.2
   ... 24 more sg13g2_buf_1 within 25 um ...
   26 u_interpolator/rebuffer37952 sg13g2_buf_1 1900.8 941.2  side: u_interpolator/_21139_/B

The stage's repairs now run in flow/grt_post.tcl (``SKIP_INCREMENTAL_REPAIR = 1``): setup with
``-sequence unbuffer,sizeup,swap,clone,split``, then hold with the flow's margin, then the design
repair with 20% margins. Setup is left to the repair stage after routing, on extracted wires.

Tried on the tree of da7fef0 (cts-859a4527bb4e), in scratch folders at 4 threads:

.. list-table::
   :header-rows: 1

   * - Setup repair at global route
     - WNS after the repair (ns)
     - Failing endpoints
     - Buffers inserted by it
     - Rebuffer cells in the database
     - Longest chain
   * - stock (run of da7fef0)
     - -0.108
     - 9
     - 332
     - 382
     - 39
   * - stock with ``-max_passes 5``
     - -0.430
     - 35
     - 119
     - 171
     - 32
   * - without the buffering move
     - -0.631
     - 76
     - 0
     - 43
     - 19

Limiting the passes for each endpoint kept a chain of 32, because several endpoints share the gate.
Without the buffering move no chain is added at global route, and the ones left (19, 18) were
built by the repair after the clock tree. Cloning and load splitting inserted nothing.

This run (``make grt``, 6 threads, 1,655 s, on the tree of the run Clock tree: ungated leaves
padded once):

.. list-table::
   :header-rows: 1

   * - On the new tree
     - Stock repair (scratch)
     - This run
   * - WNS after the setup repair (ns)
     - -0.628
     - -0.425
   * - failing endpoints, end TNS (ns)
     - 32, -5.0
     - 89, -19.7
   * - buffers inserted by the setup repair
     - 285
     - 0 (468 resized)
   * - rebuffer cells in the database
     - 427
     - 126, all from the tree's repair
   * - longest chain
     - 27 (24 added at global route)
     - 26, from the tree's repair
   * - stage report, core setup / hold (ns)
     - not run
     - -0.442 (111 failing, TNS -22.4) / +0.050
   * - stage report, recovery (ns)
     - not run
     - +0.081

The repair after the clock tree, still with the buffering move, built a chain of 34 in the
resampler (from ``u_resampler/_23129_``); the unbuffer move at global route cut it to 26. Leaving
the move out there as well (scratch, ``SETUP_MOVE_SEQUENCE`` for both stages) left the tree at
-0.362 ns instead of -0.042, the global route repair stuck at -0.863 ns, and the router stopped
inside it (GRT-0229, ``Vertical edge usage exceeds the maximum allowed``), so that was not taken.

Open: setup at global route is -0.442 ns against -0.193 in the run of da7fef0, partly from the
placement (wire +16%) and partly from the repair without buffering; whether the repair stage after
routing closes it was not run. Three pins break the slew limit at global route
(``u_interpolator/tap_old[10]`` D at 2.95 ns against 2.51, behind an antenna diode), and 13 nets
are over the fanout limit of 8, as before.

Global route had no overflow (Metal2 62%, Metal3 59%), and the wire grew from 5.71 to 6.62 m
against da7fef0 with the lower placement density.
