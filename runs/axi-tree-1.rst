AXI root chain: balanced for the routed tree
=============================================

Paths between ``axi_clk`` and ``core_clk`` are timed as single-cycle paths. The two clocks enter at
pins of their own, so their trees share no buffer, and on every such path the whole of both clock
paths is unshared. Sign-off's report of release 1.1 shows no common path credit on the worst path
(``u_control/step_write[7]`` to ``u_resampler/step_eff[191]``), while paths within the core tree get
up to 0.096 ns::

                              0.0000    8.9803   clock reconvergence pessimism

A lower tap point or shared upper levels would need ``axi_clk`` to be made from ``core_clk`` inside
the block, which changes the interface and is no clock-tree change. Within the present pins the only
lever is the length of the AXI root chain.

Release 1.1
-----------

``scripts/crossing_slack.tcl`` was run on sign-off's layout of release 1.1 with sign-off's own
extraction (``CORNER=slow`` and ``CORNER=fast``, ``SPEF`` from sign-off's parasitics). It lists the
worst slack of every endpoint of the crossings and the derated clock arrivals, and shifts the slacks
by the chain's own measured stage delay to show a chain shorter by two stages. The register means
at the slow corner were:

.. code-block:: text

   clock     side    sinks      mean  earliest    latest
   core_clk  max      9431     1.878     1.706     2.130
   core_clk  min      9431     1.700     1.544     1.928
   axi_clk   max      1096     2.065     1.916     2.094
   axi_clk   min      1096     1.868     1.734     1.895

   axi root chain: 12 buffers, output 1.283 ns late and 1.161 ns early, stage 0.101 ns late and 0.091 ns early

An AXI launch therefore comes on average 0.365 ns after the core capture on a setup check (2.065
less 1.700). Of that, 0.177 ns is the nominal offset of the two means and 0.188 ns is the 5%
derate, 0.099 ns of it on the AXI side and 0.089 ns on the core side. The chain carries 0.061 ns
of the derate. The offset is the larger part and comes from the flow. The chain is sized at the
clock-tree stage, where the AXI mean was 0.053 ns after the core mean on the placement estimate
(runs/cts-1.rst, ``axi_root_delay: 12 stages``), but routing brought the core tree's long wires
in by 0.18 ns and left the chain, which has almost no wire, where it was. The project's clock-tree
check on the final database (with ``6_final.spef``) read the core mean as 1.834 ns and the AXI mean
as 2.033 ns. On the worst path itself the launch came only 0.148 ns after the capture, because the
repair stage put two skew buffers (``eco_skew_buf_2_1`` and ``_2_2``) in front of that register.

Change
------

flow/cts.tcl now aims the AXI chain ``AXI_ROOT_OFFSET`` before the core mean, and flow/cts.mk sets
it to 0.15 ns. Two stages fewer move every AXI arrival earlier by 0.20 ns late and 0.18 ns early at
the slow corner, and by 0.09 and 0.08 ns at the fast corner. That takes back the offset and 0.01 ns
of the derate. The derate on the rest of the two paths stays, because nothing in the tree can share
it.

The clock-tree stage ran on release 1.1's placed database (``place-e52436e6d24e``) in
``cts-axi-offset`` of this branch's build folder, with ORFS's ``do-4_1_cts do-4_cts`` and the
Makefile's variables at 4 threads (652 s)::

   core_ungated_delay: 5 stages of 0.084 ns, mean late arrival 1.640 to 2.061 ns (target 2.055)
   axi_root_delay: 10 stages of 0.096 ns, mean late arrival 0.940 to 1.900 ns (target 1.905)

``make check-clock-tree`` passed 8 of 8 on both trees with parasitics estimated from placement, and
``crossing_slack.tcl`` read both trees the same way. With the loader's change for sign-off's SPEF,
``make check-clock-tree-bad`` still fails on its bad case, and the check on the final database with
``6_final.spef`` gives the figures of release 1.1 again (skew 0.415 ns). The old column is the tree of release 1.1
(``cts-26af148a2765``), and the repair lines are the stage's own log.

.. list-table::
   :header-rows: 1

   * - Clock-tree stage, estimate (ns)
     - Release 1.1
     - This run
     - Limit
   * - AXI root chain
     - 12 stages
     - 10 stages
     -
   * - AXI mean against core mean, slow
     - +0.053
     - -0.155
     -
   * - AXI mean against core mean, fast
     - -0.091
     - -0.182
     -
   * - core and AXI skew, macros in (own check)
     - 0.299
     - 0.418, AXI earliest
     - 0.6
   * - setup repair, worst and failing endpoints
     - -0.240, 29
     - -0.059, 21
     -
   * - hold buffers of the repair
     - 543
     - 562
     -
   * - AXI to core setup, slow: worst, 1%, below 0.3
     - -0.245, 0.408, 18
     - -0.062, 0.601, 10
     -
   * - core to AXI setup, slow: worst
     - 0.926
     - 0.738
     -
   * - AXI to core hold, fast: worst, below 0.2
     - 0.055, 91
     - 0.052, 242
     -
   * - core to AXI hold, fast: worst
     - 0.333
     - 0.424
     -

The worst setup endpoint of the stage is still ``u_resampler/step_eff[191]``, because the placed
database holds the RTL of release 1.1. The hold repair brought every endpoint to its 0.05 ns margin
in both runs.

Routed estimate
---------------

The routed figures below are release 1.1's final database with sign-off's extraction, and the right
column shifts them by two chain stages, so they are estimates until a routed database of this tree
exists. There are 3,665 AXI to core endpoints and 84 core to AXI endpoints.

.. list-table::
   :header-rows: 1

   * - Final database (ns)
     - Release 1.1
     - Two stages fewer, estimate
   * - AXI to core setup, slow: worst, 1%, 5%, median
     - 0.001, 0.185, 0.510, 1.644
     - 0.202, 0.386, 0.711, 1.845
   * - AXI to core setup, slow: below 0.1, 0.2, 0.3, 0.5
     - 7, 39, 81, 177
     - 0, 0, 7, 81
   * - core to AXI setup, slow: worst, 5%, median
     - 0.400, 0.843, 2.925
     - 0.218, 0.661, 2.743
   * - AXI to core hold, fast: worst, 1%, 5%, median
     - 0.178, 0.286, 0.359, 1.136
     - 0.098, 0.206, 0.279, 1.056
   * - AXI to core hold, fast: below 0.1, 0.2, 0.3
     - 0, 1, 51
     - 1, 30, 248
   * - core to AXI hold, fast: worst
     - 0.122
     - 0.210
   * - AXI mean against core mean, slow late
     - +0.187
     - -0.014
   * - core and AXI skew (own check, 6_final.spef)
     - 0.415
     - 0.415, AXI earliest 1.69 against core 1.666

The worst core to AXI path (``u_interpolator/host_state[1]`` to ``u_control/s_axi_rdata[8]``) pays
for the change and keeps 0.22 ns. Hold on AXI to core paths loses 0.08 ns at the fast corner and
stays above the repair's margin. A third stage would take the core to AXI setup slack to about
0.13 ns and put the earliest AXI register before the earliest core one, so two is enough.

Not run: the global route, route and repair stages on this tree, and sign-off. The skew and slack of
the routed tree rest on the shift above, not on a routed database. The typical corner was not read.
