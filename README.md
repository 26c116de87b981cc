# src_translator

`src_translator` is the eight-channel sample-rate-converting channel translator of one uplink port
of a transparent satellite payload processor. It takes a 14-bit real IF stream, moves each of eight
channels in frequency with its own NCO, decimates it by 32 to 256 in a 64-tap polyphase FIR,
resamples it by a ratio of 0.5 to 2 in a cubic Farrow interpolator, interpolates it again by 32 to
256, moves it to its output frequency and sums the eight channels into one 16-bit real stream. It
is one flat block in IHP SG13G2 with a 137.5 MHz core clock, an AXI4-Lite control port and eight
SRAM macros.

<img src="runs/placed.png" width="450" alt="placed layout">

The placed layout (from the run recorded in runs/placement-1.rst): delay lines on the north edge,
decimator coefficient banks and the up table on the south edge with the AXI, clock and reset pins
between them, the down table on the west edge and the interpolator banks on the east edge.

## Targets and results

Figures come from runs on the RTL, bench and flow of commit 421b7c1 (the RTL is unchanged since
fcd7040), named in the last column. The clock-tree and accumulator figures come from a first trial
tree whose settings are not committed yet, and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| input rate, all eight channels at D = U = 32 | 17.0 Msps or more | 17.007 Msps | bench workload |
| output rate, same run | 17.0 Msps or more | 17.007 Msps | bench workload |
| core worst slack at placement (slow corner, ideal clocks) | -0.36 ns or better at this stage | -0.269 ns | runs/placement-1.rst |
| utilization at the floorplan | 53% | 52.96% | runs/placement-1.rst, floorplan check |
| planned size | about 32,000 cells | 79,367 cells (74,121 without ties), 10,148 flops | runs/synthesis-1.rst |
| core and axi insertion delay and skew | 2.7 ns and 0.6 ns or less | 3.652 ns and 2.645 ns on the first untuned tree (estimated parasitics) | scripts/check_clock_tree.tcl on the first clock tree |
| rx and tx insertion delay and skew | 2.7 ns and 0.5 ns or less | rx 1.185 and 0.161 ns, tx 1.030 and 0.161 ns (estimated parasitics) | scripts/check_clock_tree.tcl on the first clock tree |
| Farrow accumulator update | one cycle | single-cycle path, +0.375 ns, no exception on it | scripts/check_accumulator_path.tcl on the first clock tree |
| frame strobe to first read of the new bank | 5 core cycles or less | 5 by construction, RTL assertion, swap run passes | bench swap |
| restart test on RTL and netlists | passes within 50,000 core cycles | fails on the RTL after a core clock stop | bench restart |
| setup and hold, both modes, slow and fast corners | no violation | not run (no routed database yet) | |
| recovery and removal | met | +3.103 ns recovery at placement (ideal clocks); sign-off not run | runs/placement-1.rst |
| idle standard-cell power | 15% of full load or less | not measured | |
| static IR drop | 3% or less per rail | not run | |

## Status

Closed at this commit: the specification, the interface document and the review table; the
full-size RTL of every unit; the reference model and the self-checking testbench, whose workload,
swap, axi and ratios runs pass; the constraints of both modes; the flow through placement on the
designed floorplan, with placed timing inside the bar for this stage; the floorplan and scan check;
and the own checks for the clock tree, the accumulator path, idle power and four-state outputs,
each seen to fail on its bad case.

Open, each listed in tb/pending or signoff/pending with its figure:

- The restart, resets, clockgate and rates runs fail. After a core clock stop with all eight
  channels running the output departs from the model by one LSB and then more. After a core reset
  alone, and after the first tx reset release at some tx rates, samples counted by N_OUT never reach
  the DAC. When the root gate closes with output slots in flight, one sample more than N_OUT counts
  reaches the DAC.
- Mutants are not yet in CI, because they need every bench run to pass.
- The design is about 2.5 times its planned size, mainly in the resampler's buffers.
- The clock trees are untuned, and scan stitching, routing, GDS, the hand-off views and the full
  sign-off run have not been done. The design is not signed off.
- The locked limits give `cells = 64000`, while the specification plans about 32,000 placed cells.
- A fixed resampling step between asynchronous converters drifts until a buffer overflows or
  underflows. A rate-tracking trim is not specified yet.
- The own idle-power check waits for the final database and an idle bench run.

## Documents

- doc/specification.rst: the specification, with the floorplan and clocking
- doc/interface.rst: ports, registers, memory map and the outcome of colliding requests
- doc/design_review.rst: the review findings and the tests that cover them
- runs/README.rst: the table of runs and their records

## Tools

The project needs the installed `signoff` command (version 1.6d), which is its sign-off, and
OpenROAD, OpenROAD-flow-scripts (at `$FLOW_HOME`), Yosys with its slang front end, Verilator 5,
Icarus Verilog 13, KLayout and the IHP SG13G2 kit at `$PDK_ROOT`. Only SIGNOFF PASS is signed off.

## Test

The checks of every landing run with

    make ci

which runs `signoff run signoff/src_translator.toml --only lock,design,bench` (mutants are added
once every bench run passes), the flow through global placement with the floorplan and scan check
and its bad case, and `signoff run --early` on the placed database.

## Build

`make place` builds synthesis, floorplan and placement into `build/flow/`, each stage in a folder
keyed on the content of its inputs. `make cts` builds the clock trees.
