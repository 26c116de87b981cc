# src_translator

`src_translator` is the eight-channel sample-rate-converting channel translator of one uplink port
of a transparent satellite payload processor. It takes a 14-bit real IF stream, moves each of eight
channels in frequency with its own NCO, decimates it by 32 to 256 in a 64-tap polyphase FIR,
resamples it by a ratio of 0.5 to 2 in a cubic Farrow interpolator, interpolates it again by 32 to
256, moves it to its output frequency and sums the eight channels into one 16-bit real stream. It
is one flat block in IHP SG13G2 with a 137.5 MHz core clock, an AXI4-Lite control port and eight
SRAM macros.

<img src="runs/routed.png" width="450" alt="routed layout">

The routed layout of the recorded full sign-off run (runs/signoff-5.rst, commit 491e29d): delay lines
on the north edge, the decimator coefficient banks in the south-west and the up table in the
south-east corner with the AXI, clock, reset and scan pins in the gap between them, the down table
on the west edge and the interpolator banks on the east edge, with rows cut 5 um around every macro.

Release 1.1 (commit ac2d8f1) is the signed-off release. Its recorded full sign-off run of commit
491e29d (runs/signoff-5.rst, runs/signoff.csv) gave SIGNOFF PASS with 29 checks passing, DRC, LVS,
IR drop, power, equivalence and the gate-level runs among them, and every own check passed on the
same database. A second recorded run of commit ff22ab2, which adds the lag settle check to the
testbench (runs/trim-tests-2.rst), passed on the same database with the same figures and wrote the
current runs/signoff.csv (runs/signoff-5.rst, Second record). The table below gives release 1.1's
figures and names the run that gave each.

Release 1.2 was to rebuild the block with the margins that a chip team needs. Its design and flow
changes are in the tree (the trimmed step added in carry-select blocks, wire estimates fitted to the
routed extraction, the AXI root chain aimed ahead of the core tree, setup repaired to margins before
routing, Metal5 straps over the rows, spare cells, decap cells and a repair stage that stops on
setup, hold and the electrical margins), but it was not released, and its own targets are deferred.

Release 1.3 mends eight defects at the block's ports and two reset crossings between the core and
AXI domains, each with a test that fails on the RTL before the mend (runs/ports-1.rst), and lays the
block out again with the flow as it stands, changed only in the repair stage (runs/repair-5.rst).
Its recorded full sign-off run of commit e21f38d gave SIGNOFF PASS with 28 checks passing and every
own check passing (runs/signoff-6.rst), and its release run is next. Until that run passes,
release 1.1 stays the signed-off release.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| input and output rate, all eight channels at D = U = 32 | 17.0 Msps or more | 17.007 Msps each | runs/signoff-5.rst (bench workload) |
| bench runs on the RTL | all pass | 10 of 10 pass in 12.4 s | runs/trim-tests-2.rst, runs/signoff-5.rst |
| mutants caught | 85% over all modules, 70% in control | 27 of 30 (90%), 18 of 20 (90%) | runs/trim-tests-2.rst, runs/signoff-5.rst (Second record) |
| line and branch coverage | 90% each | 100% of 1,617 lines, 100% of 600 branches | runs/trim-tests-2.rst |
| buffer held between its limits at a converter offset of 0.1% or more, both directions | no re-alignment after lock | drift run passes at channel offsets from -1.0% to +0.5% with no re-alignment and every sample checked, and reaches both trim bounds in phases whose offsets lie beyond the trim range; fails with tracking off on an overflow and two underflows; each tracking channel's buffer sits where its trims put it | runs/trim-tests-1.rst, runs/trim-tests-2.rst, runs/restart-2.rst |
| restart, 18 stops, match within eight channel samples, 50,000 core cycles | passes, no unknown output | Verilator on the RTL and both netlists: rx 6.3, tx 0.0, core 4.8 channel samples, 15,164 cycles; Icarus on the RTL and the final netlist: 6.2, 3.8, 4.9, 19,342 cycles | runs/restart-2.rst, runs/signoff-5.rst |
| planned size | about 79,000 cells (corrected from 32,000; limit 158,000) | 83,493 cells, 11,005 flops at synthesis; 78,163 counted by sign-off's size check | runs/synthesis-2.rst, runs/signoff-5.rst |
| outline | fixed at RTL freeze, die area 3,387,342 um2 at most | core 2,225.76 x 1,485.54 um, die 3,387,341 um2, 62.24% utilization after routing | runs/signoff-5.rst |
| core and AXI insertion delay and skew, with the macros | 2.7 ns and 0.6 ns or less | 2.081 ns and 0.415 ns (extracted, slow corner) | runs/signoff-5.rst |
| rx and tx insertion delay and skew | 2.7 ns and 0.5 ns or less | rx 1.063 and 0.132 ns, tx 0.420 and 0.015 ns | runs/signoff-5.rst |
| Farrow accumulator update | one cycle, no exception | single-cycle, +0.375 ns from the job registers, no exception on it | runs/signoff-5.rst |
| frame strobe to first read of the new bank | 5 core cycles or less | 5 by construction, RTL assertion in the bench, swap run passes | bench swap, runs/mutants-1.rst |
| setup and hold, both modes, slow and fast corners | no violation | setup +0.0012 ns (slow, ``step_eff[191]``), hold +0.053 ns (fast) | runs/signoff-5.rst |
| electrical (slew, capacitance, fanout) | no violation | none; worst macro input slew 0.5930 ns against 0.5952 | runs/signoff-5.rst |
| static IR drop | 3% or less per rail | VDD 0.159%, VSS 0.139% | runs/signoff-5.rst |
| DRC and LVS | clean | no DRC marker, LVS passes | runs/signoff-5.rst |
| idle standard-cell power | 15% of full load or less | 9.45% (14.23 mW against 150.6 mW, typical corner) | runs/signoff-5.rst, doc/integration.rst |

## RTL freeze

The RTL was frozen at commit 1f913fe. On that netlist, 53% starting utilization as the
specification defines it gave a core of 2,225.76 x 1,485.54 um and a die of 2,245.92 x 1,508.22 um
(3,387,341 um2), and the outline stays fixed. Two changes came since: the rate-tracking trim, for
review case S3 (converter drift), reviewed before its RTL was written (doc/design_review.rst,
Rate-tracking review), and for release 1.2 the trimmed step's add in carry-select blocks with the
STEP write pulse selecting after it, which holds the same value in every cycle (specification, Rate
tracking). The unchanged testbench passes all ten runs on it with the same figures, and coverage and
mutants pass. For release 1.3 the RTL mends the port defects and reset crossings of runs/ports-1.rst,
which adds about 0.8% to the synthesized area; the outline stays fixed.

## Status

Closed: the specification, the interface document and the review table, with the rate-tracking trim
and its review; the RTL of every unit; the reference model, which follows the trims read back and
fails on a read of a memory word never loaded; the self-checking testbench, whose twelve runs pass in
11 s (commit dfbb9e9) with coverage and mutants in CI, and whose drift run drives both trim bounds, writes `STEP_c`
while a channel tracks and holds each tracking channel's buffer fill to the lag that its trims
report; the constraints of both modes; the flow from RTL to GDS through make on the fixed outline,
with scan in 20 chains, clock trees, routing, a repair stage on the routed database that runs in
rounds, and a final report that reads the parasitics per corner; the floorplan and scan check, the
own checks for the clock tree, the accumulator path, idle power by clock branch and four-state
outputs, the Icarus restart run on the RTL and the final netlist, the scan shift simulation and the
bad cases of the drift run and the lag settle check, each seen to fail on its bad case; the
hand-off views with their read-back; the recorded full sign-off runs of commits 491e29d and ff22ab2,
SIGNOFF PASS with every own check passing (runs/signoff-5.rst).

Closed for release 1.2 (each with its record): the trimmed step's add (specification, Rate
tracking); the wire values of flow/rc.tcl and the correlation check `make correlate`
(runs/correlation-1.rst); the AXI root chain aimed 0.15 ns ahead of the core tree
(runs/axi-tree-1.rst); the clock-tree and global-route repairs aiming at setup margins, without the
buffering move (runs/route-3.rst); the interpolator's round-and-saturate stage drawn towards its
products after global placement (runs/place-3.rst); Metal5 straps over the rows (runs/grid-1.rst); 77 groups of spare
cells (runs/spares-1.rst); 42,155 decap cells placed ahead of detailed routing, 1.32 nF
(runs/decap-1.rst); a repair stage without the late-capture move, with a second design repair and a
stop test on setup, hold and the electrical margins; `make check-electrical-margin`, which holds a
final database to 97% of every slew and capacitance limit and fails on release 1.1's database on five
pins; sign-off goals of +0.050 ns setup and +0.020 ns hold; the asynchronous group's two figures
explained (runs/async-1.rst); the specification's timing budgets measured.

Closed for release 1.3 (runs/ports-1.rst): the `STEP_c` range check on its 24-bit field; a read and
a write engine in the AXI slave, each with its own time-out, so that a register access is answered
within 2 axi cycles whatever the other direction does (the interface document gives 4); close frame
strobes, whose second swap leaves out the bits that the first has used; a new segment in every
running channel when rx or tx returns or the rx side accepts again after a drop; resampler
assertions that hold after a `RATIO_c` write; the record of a segment start that a take used, also
across a disable; the core registers that the AXI domain reads cleared only on a core clock edge;
one core copy of `CTRL.enable`; the host payload off the AXI reset; `make check-reset-crossings`,
a structural check of the reset crossings between the core and AXI domains, in CI with its bad
case; the Icarus runs elaborate the resampler again (its carry-select add as generate assigns). The
bench has twelve runs, the new `ports` and `stops` among them, and passes with coverage and mutants.
The documents state the bounds that the interface document and specification had left open.
scripts/load_corner.tcl, which the own checks use, times an extraction of its own through a SPEF
written and read back, where it had timed without wires (runs/timing-1.rst).

Open and noted:

- The bench figures of the mended RTL differ from release 1.1's: `bench_cycles` 19,578 (one more
  axi cycle a table access), restart match rx 5.2, tx 4.9, core 4.5 channel samples over 39,722
  cycles (runs/ports-1.rst).
- The margin targets of release 1.2 are deferred: setup +0.050 ns and hold +0.020 ns (the goals in
  signoff/src_translator.toml), 97% of every slew and capacitance limit (`make
  check-electrical-margin`) and the correlation window below, both listed in tb/pending. Release 1.2
  has no final database. On its last global route the worst path was the accumulator update
  (`job_step` to `base`, -0.297 ns by an estimate that reads about 0.26 ns pessimistic on average,
  runs/place-3.rst).
- The correlation target is missed: 3 of the worst 100 global-route endpoints of the release 1.2 flow
  lie within 0.1 ns of the extraction (14 on release 1.1), although the estimate is pessimistic on
  average as asked. Three fits of the layer values were tried, and the remaining errors are those of
  single nets (runs/correlation-1.rst). It stands in tb/pending.
- The grid script's comment on the Metal5 strap offset swaps "odd" and "even" (the offset of 7.56 um
  is an even multiple of the row height and the half pitch of 34.02 um an odd one). It is left as it
  is until the floorplan is built again, because any edit of the file rebuilds every stage.
- Release 1.1's margins are thin: setup +0.0012 ns on `step_eff[191]`, whose register the repair
  stage clocked as late as its hold at the fast corner allows, and the `A_DIN[29]` slew of one
  interpolator coefficient macro 2.2 ps under its limit (runs/signoff-5.rst).
- Listed test weaknesses: mutant survivors 1, 3, 11, 96 and 102 with their reasons
  (runs/mutants-1.rst); the lag settle check allows the specification's 0.2 samples of
  trigger-to-write time at every D, so it catches a lag that reads high from about 0.06 samples but
  one that reads low only from 0.12 to 0.23, and it runs in the drift run only
  (runs/trim-tests-2.rst); the drift run writes `STEP_c` only in branches 1 to 6 of the channel's
  period and at U = 32; the frame strobe latency and the delay line's port clash are checked only
  in part at the ports (runs/trim-tests-1.rst).
- The flow's repairs time the soft-reset path through the test bypass, which no value of
  `test_mode` sensitizes, because the flow leaves `test_mode` free for the shift paths' hold repair
  (runs/async-1.rst). Sign-off does not time it.
- Synthesis merges the three regional copies of the core reset's last synchronizer stage into one
  flop, and stage 2 of the frame strobe is one register where the specification gives one copy
  beside each filter (runs/async-1.rst). Both meet timing on release 1.1; neither was changed.
- The global-route setup repair logs a worst slack of -2.6 to -3.0 ns where the stage report of
  the same database, timed with the same wire values, reads -0.655 ns (runs/route-3.rst). Not
  explained.
- Sign-off's power check runs at the typical corner only, and the SRAM power figures are estimates.
- CI aims at 20 minutes. A dry run of commit a9cb3c4 on a clean clone, with an empty environment
  apart from PATH and the kit's path and beside the repair stage's run, passed in 625 s: function
  checks 198 s, flow to global placement 565 s and the reset crossing check 7 s beside them, early
  run 59 s.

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

which runs `signoff run signoff/src_translator.toml --only lock,design,bench,coverage,mutants` and,
beside it, the flow through global placement with the floorplan and scan check and its bad case
and the reset crossing check with its bad case, then `signoff run --early` on the placed database. Each part writes its log to `build/ci-logs/`.

## Build

`make final` builds synthesis, floorplan, placement with the spare cells, clock trees, global
routing, decap cells and detailed routing, a repair stage on the routed database (flow/eco_extract.tcl
and flow/eco.tcl: extracted wires with capacitance scaled for the slow, typical and fast corners by
flow/eco_spef.tcl, design-rule repair, long two-pin wires split and other drivers over a limit sized
up, hold repair, the slow stages of failing setup paths sized up or buffered, a clock buffer ahead
of the registers that miss the setup target where their own paths and hold keep the targets, setup
repair, design rules once more, decap cells beside new or resized cells removed, new cells
legalized around locked ones, resizes that the legalizer moved over 10 um undone, the changed nets
routed again on the rest, in up to three rounds until setup is at +0.06 ns, hold at +0.03 ns and no
slew or capacitance is over 96% of its limit nor any fanout over 8; a round that stops with an error
ends the rounds and leaves the database of the round before), a trim stage that runs one more such
round with a stopped repair ending only itself (flow/trim.tcl, runs/repair-5.rst), and the final
database with its GDS into `build/flow/`, each stage in a folder keyed on the content of its
inputs. `make signoff` adds the full sign-off run
and the project's own checks of the final layout: `make check-clock-tree check-accumulator-path
four-state check-electrical-margin check-reset-crossings`, the idle power check and `make -f mk/verify.mk icarus-restart
icarus-restart-netlist scan-shift`, each with a `-bad` target that shows it failing on a bad input.
`make -f mk/verify.mk model-unloaded-bad` shows the reference model failing the bench when a bank is
swapped in before it was loaded, and `make -f mk/verify.mk branch-alignment-bad` the rates run
failing a resampler that is late when every channel's branch 0 falls in one slot. `make -f
mk/verify.mk resampler-handshake-bad` shows the resampler's handshake assertions stopping the bench
on two faulty interpolators.

The place stage adds the spare cells for metal-only fixes (flow/spares.tcl). `make spare-map` lists
the spares of the placed database (or of `SPARE_DB`), their largest distance from a register and a
text map of the groups, and `make spare-reach` times a fix made with spares against its distance.

Before routing the flow times with the wire values of flow/rc.tcl, which `make fit-rc` fits to the
slow-corner extraction of a global route and its routed database. `make correlate` compares the
worst core setup endpoints of the global-route estimate with the extracted ones, and
`make correlate-bad` shows it failing on the platform's values (runs/correlation-1.rst).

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

## Release

Release 1.1 is commit ac2d8f1, tagged `v1.1`, with the signed-off database of runs/signoff-5.rst.
Its release run (`signoff run signoff/src_translator.toml --release`) on a clean clone gave SIGNOFF
PASS with 30 checks passing and the record check finding all 57 recorded figures
(runs/release-2.rst). Release 1.0, from the database of commit d64b525, was not signed off
(runs/release-1.rst).
