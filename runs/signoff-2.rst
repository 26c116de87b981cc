Sign-off 2: first recorded full run
===================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit 8a64a18 at 8 threads. The
flow rebuilt every stage from synthesis (synthesis 163 s, global placement 746 s, clock trees
632 s, global route 1,364 s, detailed route 2,760 s, final 485 s), and sign-off, the own checks and
the Icarus runs then ran side by side. The run wrote runs/signoff.csv. Its verdict was SIGNOFF FAIL
only because the pending row for the record had nothing left under it; that row is removed.

The database is the same as that of runs/signoff-1.rst: the final stage report gives core setup
+0.190 ns and hold -0.041 ns, as before.

========== ====== =====================================================================
check      result figure
========== ====== =====================================================================
slack      open   hold -0.061 ns at the fast corner on u_dly_odd A_ADDR[6] (8 endpoints), setup -0.004 ns on one input FIFO path
electrical open   32 slew pins at the slow corner (worst 4.046 ns), 3 macro data outputs over 64 fF (worst 75.58 fF)
clocks     open   one clock pin at 168.99 ps at the typical corner (at most 150)
drc        open   NW.b1 172, NBL.d 86, NBL.c 25 markers; the other three items pass
record     fail   the pending row had nothing under it (removed)
others     pass   lock, design, size, bench, placement, structure, antenna, coverage, grid, equiv, crossings,
                  macros, parasitics, corners, mutants, exceptions, constrained, sdc, gatesim, power (127.4 mW),
                  routing, rtl, ir, lvs
========== ====== =====================================================================

DRC took 5,601 s and gave its verdict this time. The NBL and NW markers sit at the macro edges
(x = 752.41 and 1456.15 beside the delay lines, 427.32 beside the first decimator bank) and along
the seam at y = 756 where the interpolator banks abutted. Commit a0bc291 cuts rows 5 um around every
macro and keeps 7.56 um between the banks; its floorplan check passes (68 of 68) and its placement
and global route were built (global route core WNS -0.193 ns, no overflow), but it was not routed
or signed off in this run.

The own checks in the same run: clock tree, accumulator path, four-state, idle power (9.69%) and
the scan shift of 20 chains pass; the Icarus restart run on the final netlist fails at 468.6 ns on
an unknown ``scan_out``, as in runs/signoff-1.rst.

A scripted repair stage on the routed database was tried on the routed database of runs/signoff-1.rst
and is not part of the flow. With extracted wires at three corners it found 145 hold endpoints and
inserted 139 hold buffers and 15 design-rule buffers, but the router stopped on non-orthogonal wires
left from the earlier routing (DRT-1010), and with the wires removed the detailed placement failed
on antenna diodes (DPL-0036).
