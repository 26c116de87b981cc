Release 1.2 flow: the round-and-saturate stage drawn towards its products
=========================================================================

The global route of runs/route-3.rst failed setup on ``u_interpolator/z_q`` because global
placement put the interpolator's output registers and the gates that saturate them beside the up
mixer, about 550 um from the product registers that feed the four-term add, across the
interpolator banks. The repair stage could not recover that wire by sizing (runs/repair-3.rst).

flow/registers.tcl now runs in the place stage right after the macro interface regions. It traces
the data inputs of the 32 ``z_i`` and ``z_q`` registers back to the registers that feed them and
draws the registers and every gate on the way 70% of their distance towards the centre of those
source registers, each by the same share, so that the cells keep their order. Detailed placement
then legalizes them. The long wire moves to the registers' outputs, which have a whole cycle to
reach the up mixer.

::

   round-and-saturate stage: 32 registers and 1176 gates from 193 product registers drawn towards 2030, 1203 um, 722 of them over 150 um away

The stage ran from the same global placement (global-9bf0cbee78bf) through the clock trees and
global route at 8 threads, in a scratch build whose folders carry the same keys as the committed
flow (place-c2cef36c3918, cts-f0d5783cdf1e, grt-77a28af614cf). Moving only the 32 registers onto
their data drivers had changed nothing (runs/route-3.rst).

.. list-table::
   :header-rows: 1

   * - Figure
     - Without the guide (runs/route-3.rst)
     - With the guide
   * - core setup at placement, ideal clocks
     - -0.738 ns, 27 endpoints
     - -0.280 ns, 25 endpoints
   * - core setup after the tree stage's repair, placement estimate
     - -0.491 ns
     - -0.122 ns
   * - core setup at global route, stage report
     - -0.655 ns, TNS -11.741 ns, 48 endpoints
     - -0.297 ns, TNS -4.737 ns, 43 endpoints
   * - worst endpoint at global route
     - ``u_interpolator/z_q[1]``
     - ``u_resampler/base[44]``
   * - core hold at global route, fast corner
     - +0.051 ns
     - -0.041 ns on one endpoint (``A_DIN`` of the up table)
   * - overflow
     - 0
     - 0
   * - utilization with the macros
     - 63.04%
     - 63.09%
   * - stage times (place, tree, global route)
     - 203, 671, 678 s
     - 194, 619, 816 s

The interpolator's paths no longer lead. The worst path at global route is now the accumulator
update (``job_step[1]`` to ``base[44]``, the one-cycle path of the specification), read by the
fitted estimate, which runs about 0.26 ns pessimistic on average against the extraction
(runs/correlation-1.rst), with its capture register clocked 0.174 ns before its launch register.
Setup is still not met at global route by the estimate, so the plan's condition for detailed
routing (setup met with margin at global route) is not reached, and the route stage has not run on
this global route yet. One hold endpoint into the up table's ``A_DIN`` is left at -0.041 ns by the
global route's hold repair, which the repair stage after routing repairs on extracted wires.

.. image:: global-route-3.png
   :width: 600
   :alt: global route of the release 1.2 flow with the placement guide

The global route of grt-77a28af614cf (the stage's own picture, scaled down), with the Metal5 straps
over the rows, the TopMetal1 straps and the macros as placed since release 1.0.
