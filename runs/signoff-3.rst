Sign-off 3: the new floorplan with the repair stage
===================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit da7fef0 at 8 threads. Its
stage folders were copied from a build of the same content keys (the floorplan, scan and flow
of a0bc291 with the repair stage of da7fef0): global route 1,237 s, detailed route 4,199 s (beside
other runs), repair stage 3,798 s, final 688 s. Sign-off, the own checks and the Icarus runs then
ran side by side. The run wrote runs/signoff.csv.

The repair stage (flow/eco.tcl of da7fef0) timed the extracted wires at three corners, inserted
26 design-rule and 21 hold buffers and routed every signal net again; the final stage report gives
core setup +0.139 ns and hold +0.049 ns.

========== ====== =====================================================================
check      result figure
========== ====== =====================================================================
slack      open   hold passes at every corner in both modes; setup -0.058 ns at the slow corner on one interpolator path (tap_old[2] to old_high_i[6]) through a chain of 32 one-input buffers from the setup repair at global route
electrical open   21 slew pins at the slow corner (worst 3.724 ns on the interpolator's tap_old registers, at most 2.507); 6 pins over their capacitance limit (a fanout buffer at 339.6 fF, at most 300; coefficient macro data outputs up to 79.74 fF, at most 64)
clocks     fail   every item passes, so the pending row for the clock pin slew had nothing under it (removed)
routing    fail   Min_Area markers on Metal2 (16,529), Metal3 (2,071) and Metal4 (696), 7 Metal2 spacing and 1 NS_Metal marker
drc        open   M2.d 74,921, M3.d 8,867, M4.d 3,098 (minimum area), M2.a 2, M2.b 3; NW.b1, NBL.c and NBL.d are gone
others     pass   lock, design, size, placement, bench, structure, antenna, coverage, grid, crossings, equiv,
                  macros, parasitics, corners, exceptions, constrained, sdc, mutants, gatesim, power, rtl, ir, lvs
========== ====== =====================================================================

The routing and minimum-area DRC markers come from the repair stage of da7fef0: it wrote the
database after an extraction, and the extraction drops the router's patches from the wires (the
routing check's own note says so). The run of runs/signoff-2.rst, without the stage, had none.
DRC took 6,281 s. The record item wrote 21 figures to runs/signoff.csv: power 127.5 mW, cell area
1.45974 mm2, wire length 4.155 m, setup slack -0.058 ns and hold slack +0.038 ns.

The own checks in the same run:

- Icarus restart run on the final netlist: passes (unknown-value check and restart run against
  the model, 3,329 s of simulation); the stitcher of a0bc291 ends every chain on a flop with reset.
- scan shift: 20 chains, 15,129 scan_out bits compared, pass.
- four-state, accumulator path (worst setup from the job registers +0.509 ns) and idle power
  (13.43 mW, 9.72% of the full load's 138.2 mW): pass.
- clock tree: fails on core skew, 0.646 ns (at most 0.6) at the slow corner: one register,
  u_swap strobe_capture, is clocked at 2.278 ns against a mean of 1.800 ns and an earliest of
  1.632 ns. Insertion (2.278 ns, at most 2.7), rx (0.932 and 0.266 ns) and tx (0.433 and
  0.021 ns) pass.
