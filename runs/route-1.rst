First routed pass
=================

The RTL of commit d314ab1 went through scan stitching, clock trees, global and detailed routing,
fill and the final database with the flow of commit 1f913fe (then uncommitted, with 16 scan chains
and an earlier antenna step), with 8 threads. A sign-off run of the logic, layout, decks and timing
groups then read that database. The bench groups were left out, because four runs still failed on
that RTL.

Flow
----

The gated core tree first reached about 2.95 ns of insertion, because the root gate drove the
830 um trunk itself and every upper level had two buffers. A strong buffer beside the gate with
repeaters along the trunk, and nets over eight loads split, brought it inside the limit. The
ungated branch is padded with 221 delay buffers, and the AXI root has 12 stages to meet the core
tree's mean arrival of 2.00 ns. Global route had no overflow. Detailed route went from 18,808
markers to 0 in seven iterations (4.07 m of wire, 611,834 vias).

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Core WNS (ns)
     - Core TNS (ns)
     - Hold, core (ns)
   * - placement (ideal clocks)
     - 144
     - -0.009
     - -0.009
     - -0.251 (ideal)
   * - clock trees
     - 593
     - +0.001
     - 0
     - +0.052
   * - global route
     - 985
     - -0.114
     - -1.625
     - +0.052
   * - detailed route
     - 2,190
     -
     -
     -
   * - final, extracted
     - 837
     - +0.461
     - 0
     - +0.002

On the final database the project's clock-tree check read 1.983 ns of insertion and 0.517 ns of
skew for the core and AXI trees with the macros' clock pins, rx 0.863 and 0.150 ns, tx 0.445 and
0.017 ns, all inside their limits. The accumulator check passed 16 of 16 items. The scan chains
held 12 core chains of 715 flops, over the specification's 600, which led to the 20 scan ports of
commit e29053b.

Sign-off
--------

``signoff run signoff/src_translator.toml --only logic,layout,decks,timing`` on this database:

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - pass
     - size, placement, equiv, rtl, grid, macros, routing, power, ir, lvs, corners, parasitics,
       constrained, exceptions, sdc
   * - fail
     - structure, crossings, antenna, electrical, slack, clocks
   * - not finished when this record was written
     - drc

Structure failed on two constant response bits and four undecoded address bits, and crossings on
608 unlisted crossings in five groups (Gray pointers, handshake toggles, reset chains between
domains, FIFO words and held data). Both pass on this database with the entries of commit
fa33264. The other failures are the next work of the flow::

    antenna     20 nets break an antenna rule, worst host_wdata[21] on Metal4 (ratio 391.74, at most 200)
    electrical  44 pins over the slew limit at the slow corner, worst 3.361 ns (at most 2.507);
                10 macro data outputs over 64 fF, worst u_int_coef_a A_DOUT[13] 95.89 fF;
                the rx tree's root buffer drives 16 loads (at most 8)
    slack       hold at the fast corner -0.013 ns, down mixer dl_addr[6] to the even delay line's A_ADDR[6],
                2 of 20,819 endpoints
    clocks      clock slew 151.31 ps at the typical corner (at most 150), one register

The rtl check rests on 20,000 random cycles for 11 of 32,204 compare points in the resampler's
cubic terms. The flow after this run adds a second design-rule repair after the hold buffers,
antenna repair after detailed routing and fill after routing, and splits every clock net over
eight loads.
