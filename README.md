# src_translator

`src_translator` is the eight-channel sample-rate-converting channel translator of one uplink port
of a transparent satellite payload processor. It takes a 14-bit real IF stream, moves each of eight
channels in frequency with its own NCO, decimates it by 32 to 256 in a 64-tap polyphase FIR,
resamples it by a ratio of 0.5 to 2 in a cubic Farrow interpolator, interpolates it again by 32 to
256, moves it to its output frequency and sums the eight channels into one 16-bit real stream. It
is one flat block in IHP SG13G2 with a 137.5 MHz core clock, an AXI4-Lite control port and eight
SRAM macros.

<img src="runs/routed.png" width="450" alt="routed layout">

The routed layout of the RTL with the rate-tracking trim (runs/trim-flow-1.rst): delay lines on the
north edge, the decimator coefficient banks in the south-west and the up table in the south-east
corner with the AXI, clock, reset and scan pins in the gap between them, the down table on the west
edge and the interpolator banks on the east edge, with rows cut 5 um around every macro.

The design is not signed off. Its RTL now carries a per-channel rate-tracking trim (specification,
section Rate tracking), which closes the converter-drift fault, and the last recorded full sign-off
run (runs/signoff-3.rst, runs/signoff.csv, commit da7fef0) is from before it. The rows below name
the run that gave each figure. Figures of the RTL with the trim come from the flow run of commit
296046c's RTL with the flow settings of that commit, through the repair stage and the final
database, and a partial sign-off run on it (runs/trim-flow-1.rst); the flow settings committed after
it (placement density, macro interface regions, the clock tree's padding, global route's repair)
have been judged at placement, clock tree and global route only.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| input and output rate, all eight channels at D = U = 32 | 17.0 Msps or more | 17.007 Msps each | bench workload |
| bench runs on the RTL | all pass | 10 of 10 pass in 10.1 s | runs/bench-3.rst, CI dry run of 1641ae0 |
| mutants caught | 85% over all modules, 70% in control | 26 of 30 (86.7%), 18 of 20 (90%) | runs/mutants-1.rst |
| line and branch coverage | 90% each | 99.44% of 1,617 lines, 99.17% of 600 branches | runs/mutants-1.rst |
| buffer held between its limits at a converter offset of 0.1% or more, both directions | no re-alignment after lock | drift run passes at offsets of -1.0% to +0.5%, no re-alignment, every sample checked; fails with tracking off | bench drift, runs/restart-1.rst |
| restart, 18 stops, match within eight channel samples, 50,000 core cycles | passes, no unknown output | rx 6.3, tx 0.0, core 4.8 channel samples, 15,164 cycles (Verilator); Icarus passes on the RTL; final netlist passed before the trim (da7fef0) | runs/restart-1.rst, runs/signoff-3.rst |
| planned size | about 79,000 cells (corrected from 32,000; limit 158,000) | 83,493 cells, 11,005 flops | runs/synthesis-2.rst |
| outline | fixed at RTL freeze, die area 3,387,342 um2 at most | core 2,225.76 x 1,485.54 um, die 3,387,341 um2, 55.68% utilization with the trim (53% at freeze) | runs/synthesis-2.rst |
| core and AXI insertion delay and skew, with the macros | 2.7 ns and 0.6 ns or less | 2.316 ns and 0.806 ns (u_swap swapped_dec[0] late; extracted, slow corner); the padding fix committed after the run gives 0.310 ns on the frozen netlist's tree | runs/trim-flow-1.rst, runs/cts-1.rst |
| rx and tx insertion delay and skew | 2.7 ns and 0.5 ns or less | rx 1.004 and 0.141 ns, tx 0.427 and 0.016 ns | runs/trim-flow-1.rst, runs/cts-1.rst |
| Farrow accumulator update | one cycle, no exception | single-cycle, +0.438 ns from the job registers, no exception on it | runs/trim-flow-1.rst |
| frame strobe to first read of the new bank | 5 core cycles or less | 5 by construction, RTL assertion in the bench, swap run passes | bench swap, runs/mutants-1.rst |
| setup and hold, both modes, slow and fast corners | no violation | setup -0.354 ns on 15 interpolator endpoints, hold +0.052 ns; before the trim +0.122 and +0.025 ns (runs/repair-1.rst) | runs/trim-flow-1.rst |
| electrical (slew, capacitance, fanout) | no violation | 2 macro input slews (worst 0.6605 ns against 0.5952) and 1 capacitance (314.4 fF against 300) | runs/trim-flow-1.rst |
| static IR drop | 3% or less per rail | VSS 0.106%, VDD 0.108% before the trim | runs/signoff-3.rst |
| DRC and LVS | clean | DRC: no marker on the repair stage's second form before the trim; LVS passes on the run with the trim | runs/repair-1.rst, runs/trim-flow-1.rst |
| idle standard-cell power | 15% of full load or less | 9.72% (13.43 mW against 138.2 mW, typical corner), before the trim | doc/integration.rst |

## RTL freeze

The RTL was frozen at commit 1f913fe. On that netlist, 53% starting utilization as the
specification defines it gave a core of 2,225.76 x 1,485.54 um and a die of 2,245.92 x 1,508.22 um
(3,387,341 um2), and the outline stays fixed. The rate-tracking trim is the one change since, for
review case S3 (converter drift), reviewed before its RTL was written (doc/design_review.rst,
Rate-tracking review).

## Status

Closed: the specification, the interface document and the review table, with the rate-tracking trim
and its review; the RTL of every unit; the reference model, which follows the trims read back and
fails on a read of a memory word never loaded; the self-checking testbench, whose ten runs pass in
10 s with coverage and mutants in CI; the constraints of both modes; the flow from RTL to GDS
through make on the fixed outline, with scan in 20 chains, clock trees, routing, a repair stage on
the routed database and a final report that reads the parasitics per corner; the floorplan and scan
check, the own checks for the clock tree, the accumulator path, idle power (now by clock branch) and
four-state outputs, the Icarus restart run, the scan shift simulation and the drift run's bad case,
each seen to fail on its bad case; the hand-off views with their read-back; DRC of the repair stage's
second form (no marker).

Open, each listed in signoff/pending with its figure where it is a sign-off miss:

- No full sign-off run of the RTL with the trim. The next `make signoff SIGNOFF_FLAGS=--record` on a
  clean clone renews runs/signoff.csv.
- Setup: -0.354 ns at the slow corner on 15 interpolator endpoints of the run with the trim, through a weak cell that drives a long wire and a chain of five repair buffers (runs/trim-flow-1.rst).
- Electrical: 2 macro input pins over the slow-corner slew limit (worst 0.6605 ns against 0.5952) and one register output at 314.4 fF against 300, on the run with the trim.
- Clock trees: the own check's core skew is 0.806 ns against 0.6 on the run with the trim. The padding fix committed after it gives 0.310 ns on the frozen netlist's tree.
- The flow settings committed after the flow run above are judged at global route only: the macro
  interface regions and the lower density lengthen the wires by 16%, and global route's setup
  repair without the buffering move leaves -0.425 ns there (runs/placement-2.rst, runs/route-2.rst).
- The idle-power breakdown, the IR drop and the Icarus run on the final netlist are from databases
  before the trim.
- Listed test weaknesses: mutant survivors 1, 3, 11, 27, 96 and 102 with their reasons
  (runs/mutants-1.rst); the drift run's filling channels do not overflow within the run with tracking
  off, and no run drives a trim to its bound or writes `STEP_c` while a channel tracks; the frame
  strobe latency and the delay line's port clash are checked only in part at the ports.

## Documents

- doc/specification.rst: the specification, with the floorplan and clocking
- doc/interface.rst: ports, registers, memory map and the outcome of colliding requests
- doc/design_review.rst: the review findings and the tests that cover them
- doc/integration.rst: notes for the chip team
- runs/README.rst: the table of runs and their records

## Tools

The project needs the installed `signoff` command (version 1.6d), which is its sign-off, and
OpenROAD, OpenROAD-flow-scripts (at `$FLOW_HOME`), Yosys with its slang front end, Verilator 5,
Icarus Verilog 13, KLayout and the IHP SG13G2 kit at `$PDK_ROOT`. Only SIGNOFF PASS is signed off.

## Test

The checks of every landing run with

    make ci

which runs `signoff run signoff/src_translator.toml --only lock,design,bench,coverage,mutants`, the
flow through global placement with the floorplan and scan check and its bad case, and
`signoff run --early` on the placed database.

## Build

`make final` builds synthesis, floorplan, placement, clock trees, global and detailed routing, a
repair stage on the routed database (flow/eco_extract.tcl and flow/eco.tcl: extracted wires with
capacitance scaled for the slow, typical and fast corners by flow/eco_spef.tcl, design-rule repair,
long two-pin wires split, hold and setup repair, new cells legalized around locked ones, the changed
nets routed again on the rest) and the final database with its GDS into `build/flow/`, each stage in
a folder keyed on the content of its inputs. `make signoff` adds the full sign-off run and the
project's own checks of the final layout: `make check-clock-tree check-accumulator-path four-state`,
the idle power check and `make -f mk/verify.mk icarus-restart icarus-restart-netlist scan-shift`,
each with a `-bad` target that shows it failing on a bad input. `make -f mk/verify.mk model-unloaded-bad`
shows the reference model failing the bench when a bank is swapped in before it was loaded, and
`make -f mk/verify.mk branch-alignment-bad` the rates run failing a resampler that is late when every
channel's branch 0 falls in one slot.

## Hand-off views

`make views` writes the views for the chip team from the final database that `build/flow/final`
names into `build/views/`: the GDS with the SRAM macros merged, an abstract LEF (pins on their edges
and layers, Metal1 to Metal5 and TopMetal1 obstructed, TopMetal2 free), Liberty timing models for
both modes at the slow, typical and fast corners, each written in its own OpenROAD session with that
corner's parasitics, the netlist with and without supply pins, SPEF for each corner and the
constraints of both modes resolved against the routed trees. Each step reruns only when its scripts
or the database change. `make views-check` reads every view back in OpenROAD, OpenSTA and KLayout
and compares each model's port timing with the full block's, read from the netlist, SPEF and
constraints. `make views-check-bad` shows that comparison failing on a model with one shifted arc.
doc/integration.rst gives the results and what the chip must provide.
