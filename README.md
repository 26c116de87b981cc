# src_translator

`src_translator` is the eight-channel sample-rate-converting channel translator of one uplink port
of a transparent satellite payload processor. It takes a 14-bit real IF stream, moves each of eight
channels in frequency with its own NCO, decimates it by 32 to 256 in a 64-tap polyphase FIR,
resamples it by a ratio of 0.5 to 2 in a cubic Farrow interpolator, interpolates it again by 32 to
256, moves it to its output frequency and sums the eight channels into one 16-bit real stream. It
is one flat block in IHP SG13G2 with a 137.5 MHz core clock, an AXI4-Lite control port and eight
SRAM macros.

<img src="runs/routed.png" width="450" alt="routed layout">

The routed layout of commit da7fef0 (runs/signoff-3.rst): delay lines on the north edge, the
decimator coefficient banks in the south-west and the up table in the south-east corner with the
AXI, clock, reset and scan pins in the gap between them, the down table on the west edge and the
interpolator banks on the east edge, 7.56 um apart, with rows cut 5 um around every macro.

The design is not signed off. The layout and sign-off figures below come from the recorded full
run `make signoff SIGNOFF_FLAGS=--record` on a clean clone of commit da7fef0 (runs/signoff-3.rst,
runs/signoff.csv): the floorplan and scan of a0bc291 with a repair stage on the routed database.
The repair stage's second form, committed after that run, was built on the same detailed route and
checked by a partial sign-off run (slack, electrical, clocks, routing, antenna, LVS; no DRC):
runs/repair-1.rst. Each row names its run.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| input rate, all eight channels at D = U = 32 | 17.0 Msps or more | 17.007 Msps | bench workload |
| output rate, same run | 17.0 Msps or more | 17.007 Msps | bench workload |
| bench runs on the RTL | all pass | 9 of 9 pass | CI dry run of b75223b |
| mutants caught | 26 of 30 over all modules, 14 of 20 in control | 27 of 30, 17 of 20 | runs/bench-2.rst |
| line and branch coverage | 90% each | 100% of 1,504 lines, 99.64% of 552 branches | `signoff --only coverage` |
| restart run in Icarus, RTL and netlists | passes, no unknown output | RTL, synthesized and final netlist pass | runs/signoff-1.rst, runs/signoff-3.rst |
| planned size | about 79,000 cells (corrected from 32,000; limit 158,000) | 79,092 cells (73,842 without ties), 10,151 flops | runs/signoff-1.rst |
| utilization at the floorplan | 53% | 52.93% | runs/signoff-1.rst |
| core and AXI insertion delay and skew, with the macros | 2.7 ns and 0.6 ns or less | 2.278 ns and 0.646 ns, one register (u_swap strobe_capture) at 2.278 ns against a mean of 1.800 (extracted, slow corner) | runs/signoff-3.rst |
| rx and tx insertion delay and skew | 2.7 ns and 0.5 ns or less | rx 0.932 and 0.266 ns, tx 0.433 and 0.021 ns | runs/signoff-3.rst |
| Farrow accumulator update | one cycle, no exception | single-cycle, +0.509 ns from the job registers, no exception on it | runs/signoff-3.rst |
| bench runs on both netlists from random starts | all pass | 9 of 9 pass on both netlists from three random starts and all ones | runs/signoff-1.rst |
| frame strobe to first read of the new bank | 5 core cycles or less | 5 by construction, RTL assertion, swap run passes | bench swap |
| setup and hold, both modes, slow and fast corners | no violation | setup +0.122 ns, hold +0.025 ns (partial run); the full run of da7fef0 had setup -0.058 ns on one interpolator path | runs/repair-1.rst, runs/signoff-3.rst |
| static IR drop | 3% or less per rail | VSS 0.106%, VDD 0.108% (static, fed at every TopMetal1 pin shape of the block) | runs/signoff-3.rst |
| DRC and LVS | clean | LVS passes; the NW.b1 and NBL markers of runs/signoff-2.rst are gone; minimum-area markers (M2.d 74,921, M3.d 8,867, M4.d 3,098) and M2.a 2, M2.b 3 from the repair stage | runs/signoff-3.rst |
| idle standard-cell power | 15% of full load or less | 9.72% (13.43 mW against 138.2 mW, typical corner) | runs/signoff-3.rst |

## RTL freeze

The RTL is frozen at commit 1f913fe (unchanged since e29053b). On the frozen netlist, 53% starting
utilization as the specification defines it gives a core of 2,225.76 x 1,485.54 um and a die of
2,245.92 x 1,508.22 um, a die area of 3,387,341 um2. A later RTL change needs a reason from a
report, a review or a failing test. The open review case on converter drift is such a reason.

## Status

Closed at this commit: the specification, the interface document and the review table; the RTL of
every unit, with the slot accounting around the root gate and the tx reset fixed; the reference
model and the self-checking testbench, whose eight runs pass; coverage and mutants, which are part
of CI; the constraints of both modes; the flow from RTL to GDS through make, with scan stitching in
20 chains by clock domain, clock trees, routing and a repair stage on the routed database; the
floorplan and scan check, the own checks for the clock tree, the accumulator path, idle power and
four-state outputs, the Icarus restart run and the scan shift simulation, each seen to fail on its
bad case. The Icarus restart run passes on the final netlist of da7fef0. Setup and hold pass at
every corner in both modes, and the routing check passes, on the database of the repair stage's
second form (partial run, runs/repair-1.rst).

Open, each listed in signoff/pending with its figure:

- The repair stage's second form has no full sign-off run yet; runs/signoff.csv still holds the
  figures of da7fef0, so the next full run renews it with `SIGNOFF_FLAGS=--record`.
- Electrical: 7 macro input pins over the slow-corner slew limit (worst 0.6606 ns against 0.5952)
  and one fanout buffer at 359.1 fF against 300 (partial run). The full run of da7fef0 had 21 slew
  and 6 capacitance misses.
- DRC: minimum-area markers on Metal2 to Metal4 (M2.d 74,921, M3.d 8,867, M4.d 3,098) and five
  Metal2 width and spacing markers in the run of da7fef0, whose repair stage wrote the database
  after an extraction, which drops the router's patches. The second form writes it first, and the
  routing check passes on its output; DRC has not run on it. The NW.b1 and NBL markers of earlier
  runs are gone with the floorplan of a0bc291.
- The own clock-tree check: core skew 0.634 ns against 0.6 (0.646 ns in the run of da7fef0), from
  one register (u_swap strobe_capture) clocked about 0.47 ns after the mean.

- A fixed resampling step between asynchronous converters drifts until a buffer overflows or
  underflows. A rate-tracking trim is not specified yet.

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
