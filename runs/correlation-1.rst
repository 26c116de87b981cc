Wire estimates against sign-off's extraction
=============================================

Before routing, the flow times the design with estimated wires: the placement, tree and global-route
repairs use ``estimate_parasitics -placement`` (the ``set_wire_rc`` averages) and
``-global_routing`` (the ``set_layer_rc`` values of each layer and cut). Until now these came from
the platform's file, fitted by ORFS on other designs. Sign-off extracts the routed layout with the
PDK's OpenRCX rules and the kit's cut resistances (20 ohm for Via1 to Via4), and reads the slow
corner with 12% more capacitance. ``scripts/extract_routed.tcl`` extracts the same way. Run on
release 1.1's signed-off final database, its SPEF equals sign-off's slow-corner SPEF line for line
apart from the date, the divider and the capacitance unit (1 against 1.12 PF).

Cause
-----

Against that extraction the platform's values are off in both directions. Its wires have 0.63 to
2.5 ohm/um where the extraction has 0.44, its cuts 2 ohm where the extraction has 20, and Metal5
0.086 fF/um where the extraction has 0.194. Compared net by net on release 1.1's global route, the
platform's estimate gives nets under 40 um 1.7 to 2.2 times their extracted capacitance and nets
over 320 um 0.77 times. Paths of many short nets therefore read pessimistic and paths with long wires optimistic,
so the worst endpoints after extraction were not the worst ones before it. The placement estimate
read core setup at -0.099 ns where the extraction reads -0.488 ns, as repair-2.rst found on the
earlier database.

The estimate's own lengths differ from the routed ones. It runs each pin to the middle of its
routing cell on Metal2 and counts a Via1 there as well as on the route, so it reads 2.33 m of
Metal2 and 615,000 Via1 cuts where the routed database has 1.24 m and 325,000. Metal3 to Metal5
agree within 1.1%.

Fit
---

``make fit-rc`` fits ``flow/rc.tcl`` on one netlist, release 1.1's global route
(``grt-c3d53bf7b92d``, ``5_1_grt.odb``) and its routed database (``route-427f40706c3a``,
``5_route.odb``, which adds only fill and antenna diodes). The routed database is extracted as
above. ``scripts/grt_basis.tcl`` runs the global-route estimate once for each layer and each cut
with that one set to 1 and the rest to almost nothing, which gives each net's estimated length on
every layer and its cut counts, and runs the placement estimate the same way for its length. Over
97,590 nets, ``scripts/fit_rc.py`` then fits, by least squares through the origin, each net's
extracted capacitance to its estimated lengths by layer and its extracted resistance to the lengths
and cut counts. The wire averages are fitted to the placement lengths, signal and clock nets apart.

.. code-block:: text

   capacitance residual rms 3.93 fF, 18.5% of the total in absolute, bias +5.0%
   resistance residual rms 27.91 ohm, 13.5% of the total in absolute, bias +2.9%
   signal capacitance residual rms 7.29 fF, 17.9% of the total in absolute, bias +2.0%
   signal resistance residual rms 126.73 ohm, 61.1% of the total in absolute, bias -51.9%
   routed capacitance residual rms 3.73 fF, 13.0% of the total in absolute, bias -1.3%
   routed resistance residual rms 0.86 ohm, 0.2% of the total in absolute, bias +0.0%

The same fit on the routed lengths (the ``routed`` lines) gives the extraction's own values, with
every cut at 20.1 ohm. Those were the first form of ``flow/rc.tcl`` (commit 9375ff2). Fitted to the
estimate's lengths, Metal2 and the lower cuts come out lower, because they absorb the estimate's
extra Metal2 and Via1. The placement averages leave out the cuts, so signal resistance is 52% low
in total, mostly on short nets where it hardly counts.

.. list-table:: Layer values (resistance in ohm/um or ohm a cut, capacitance in fF/um)
   :header-rows: 1

   * - Layer
     - Platform
     - Routed wires (9375ff2)
     - Estimate (flow/rc.tcl)
   * - Metal2
     - 2.535, 0.169
     - 0.440, 0.161
     - 0.764, 0.112
   * - Metal3
     - 1.543, 0.183
     - 0.442, 0.184
     - 0.540, 0.180
   * - Metal4
     - 0.631, 0.166
     - 0.434, 0.170
     - 0.448, 0.169
   * - Metal5
     - 0.684, 0.086
     - 0.440, 0.194
     - 0.464, 0.192
   * - Via1, Via2, Via3, Via4
     - 2.0 each
     - 20.1 each
     - 13.3, 15.1, 18.2, 20.3
   * - signal wire
     - 2.073, 0.173
     - 3.068, 0.178
     - 1.554, 0.194
   * - clock wire
     - 2.486, 0.145
     - 3.385, 0.175
     - 2.339, 0.171

Correlation
-----------

``make correlate GRT_DB=... ROUTED_DB=...`` takes the worst 100 core setup endpoints of the global
route at the slow corner, estimated with the file named by ``RC``, and times them again on the
routed database with its extracted wires. It passes when all 100 are within 0.1 ns and the
estimate is not the more optimistic on average. It also prints the worst 100 endpoints of the
extraction, which are not judged, since an estimate that is optimistic there leaves them out of
its own list. ``make correlate-bad`` runs it with the platform's file and on an unparsed line and
an absent endpoint (``tests/cases/correlate``), and each failed as expected:

.. code-block:: text

   summary: 8 of 100 within 0.1 ns, mean difference -0.469 ns, largest -0.840 ns (estimated less extracted)
   worst 100 extracted endpoints: 45 within 0.1 ns, mean difference +0.230 ns, largest +1.307 ns, 0 absent
   FAIL window: 8 of 100 within 0.1 ns
   FAIL inputs: unparsed line in build/checks/bad/unparsed/estimated.tsv: u_resampler/buffer[247]$_DFFE_PP_/D	n/a
   FAIL endpoints: 99 of 100 found on the routed side, absent u_resampler/no_such_register[0]$_DFF_P_/D

With ``flow/rc.tcl`` on the same two databases:

.. code-block:: text

   summary: 14 of 100 within 0.1 ns, mean difference -0.214 ns, largest -0.652 ns (estimated less extracted)
   worst 100 extracted endpoints: 16 within 0.1 ns, mean difference +0.106 ns, largest +0.647 ns, 0 absent
   PASS endpoints: 100 of 100 found on the routed side
   FAIL window: 14 of 100 within 0.1 ns
   PASS bias: mean difference -0.214 ns
   2 passed, 1 failed

The routed-wire values of 9375ff2 and the placement estimate (``ESTIMATE=placement``) were run the
same way. The extraction reads -0.488 ns at ``u_resampler/buffer[247]``.

.. list-table:: Release 1.1, slow corner, differences are estimated less extracted (ns)
   :header-rows: 1

   * - Figure
     - Platform
     - Routed wires (9375ff2)
     - Estimate (flow/rc.tcl)
   * - global route, worst estimated slack
     - -0.488
     - -0.836
     - -0.555
   * - global route, within 0.1 ns of 100
     - 8
     - 3
     - 14
   * - global route, mean and largest difference
     - -0.469, -0.840
     - -0.512, -0.901
     - -0.214, -0.652
   * - global route, worst 100 extracted: within, mean, largest
     - 45, +0.230, +1.307
     - 43, -0.157, -0.678
     - 16, +0.106, +0.647
   * - placement, worst estimated slack
     - -0.099
     - -0.198
     - -0.472
   * - placement, within 0.1 ns of 100
     - 57
     - 29
     - 30
   * - placement, mean and largest difference
     - +0.041, +0.390
     - -0.071, -0.464
     - -0.165, -0.571
   * - placement, worst 100 extracted: within, mean, largest
     - 4, +0.495, +1.444
     - 8, +0.402, +1.440
     - 49, +0.176, +1.100
   * - check
     - FAIL (window)
     - FAIL (window)
     - FAIL (window)

The fitted values halve the mean error of the global-route estimate and its largest optimism at the
worst extracted endpoints, and bring the placement estimate from -0.099 ns to -0.472 ns against
-0.488 ns. The routed-wire values are the only ones that are not optimistic at the worst extracted
endpoints, but they read the estimate's own worst paths 0.5 ns pessimistic on average, more than
the platform's values, whose pessimism of about 0.4 ns led to the buffer chains noted in
``flow/grt_post.tcl``.

Open
----

The check still fails its window with every set of values, because the remaining errors belong to
single nets, not to layers. Long Metal5 nets on the failing interpolator paths extract at 0.25 to
0.27 fF/um against the fitted 0.192 (``u_interpolator/_00006_``, 328 um, 88.2 fF), and a weak gate
on such a net (``nor3_1``, ``nand2b_1``) reads 0.3 ns faster in the estimate. Why those nets are
heavier was not established. Short nets keep the estimate's doubled Metal2 and Via1, which no
layer value can remove without making long Metal2 wires light. In trial fits weighted towards short
nets (each net by its extracted capacitance to the power -1), 63 of the 100 came within 0.1 ns, but
the worst 100 extracted endpoints read 0.36 ns optimistic on average, so that weighting was not
taken.

The fit rests on one netlist, the one that it was fitted on.

Fresh run
---------

The release 1.2 flow ran with these values on a new netlist (runs/route-3.rst). ``make correlate``
on its global route (grt-c413181e1f0f) and its routed database before the repair stage
(route-deb3c4de56db, the same netlist with decap, antenna diodes and fill added):

::

   summary: 3 of 100 within 0.1 ns, mean difference -0.262 ns, largest -0.501 ns (estimated less extracted)
   worst 100 extracted endpoints: 14 within 0.1 ns, mean difference -0.135 ns, largest +0.607 ns, 0 absent
   PASS endpoints: 100 of 100 found on the routed side
   FAIL window: 3 of 100 within 0.1 ns
   PASS bias: mean difference -0.262 ns

The worst endpoint is the same on both sides (``u_interpolator/z_q[12]``, -0.642 ns estimated,
-0.431 ns extracted), and the estimate is pessimistic on average at the worst endpoints of either
side, which the target asks for. The window of 0.1 ns for each endpoint is missed, as on release
1.1. Three fits were tried (routed lengths, the estimate's own lengths, and the estimate's lengths
weighted towards short nets), and no set of layer values brings every endpoint within the window,
because the errors belong to single nets: the estimate's doubled Metal2 and Via1 at the pins of
short nets, and long Metal5 nets that extract heavier than any layer value. The target stays open
with 14 of 100 (release 1.1) and 3 of 100 (this run) as its figures.
Detailed placement in ORFS (``detail_place.tcl``) sources the platform's file itself and ignores
``LAYER_PARASITICS_FILE``, but its estimate feeds only the metrics report, which
``SKIP_REPORT_METRICS`` turns off, so no stage of the flow times with the platform's values. The
project's own checks on a placed database (``scripts/load_corner.tcl``) still estimate with the
platform's file. ``flow/config.mk`` is an input of synthesis, so the first run after this change
repeats synthesis and floorplan as well, with the same netlist.
