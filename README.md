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

Figures come from commit FIGURES_COMMIT and the runs named in the last column.

| target | specification | measured | run |
|---|---|---|---|
TARGET_ROWS

## Status

STATUS_TEXT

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
