# src_translator

`src_translator` is the eight-channel sample-rate-converting channel translator of one uplink port
of a transparent satellite payload processor. It takes a 14-bit real IF stream, moves each of eight
channels in frequency with its own NCO, decimates it by 32 to 256 in a 64-tap polyphase FIR,
resamples it by a ratio of 0.5 to 2 in a cubic Farrow interpolator, interpolates it again by 32 to
256, moves it to its output frequency and sums the eight channels into one 16-bit real stream. It
is one flat block in IHP SG13G2 with a 137.5 MHz core clock, an AXI4-Lite control port and eight
SRAM macros.

<img src="runs/skew-1.png" width="450" alt="routed layout">

The routed layout of commit 3a807b9 (runs/skew-1.rst, final stage folder `final-e45348330a91`):
delay lines on the north edge, the decimator coefficient banks in the south-west and the up table in
the south-east corner with the AXI, clock, reset and scan pins in the gap between them, the down
table on the west edge and the interpolator banks on the east edge, with rows cut 5 um around every
macro.

This layout is signed off, and it is the one handed off to the chip (doc/integration.rst). Its
recorded full sign-off run of commit 3a807b9 (runs/skew-1.rst, runs/signoff.csv) gave SIGNOFF PASS
with 29 checks passing, DRC, LVS, IR drop, power, equivalence and the gate-level runs among them,
the goals of +0.050 ns setup and +0.020 ns hold met, and every own check passed on the same
database. Its RTL (commit 9bda174) carries the port mends of runs/ports-1.rst and the host port's
time-out mend: the AXI slave flags each request in the cycle before its time-out edge, and no unit
starts a request, nor is a `STICKY` clear applied, under that flag, so a memory write or `STICKY`
write answered SLVERR at its time-out edge is not done when a stopped core clock resumes at that
edge (runs/timeout-1.rst). The table below gives the figures of that run of commit 3a807b9. The
layout has no release run on record, so it has no release number (see Release below).

Release 1.3 (commit dbf395a, tag `v1.3`, runs/release-3.rst) is the last release. It is laid out
from the RTL before the time-out mend. Release 1.1 (commit ac2d8f1, tag `v1.1`, runs/release-2.rst)
was the release before it. Release 1.2 was to rebuild the block with the margins that a chip team
needs. Its design and flow changes are in the tree (the trimmed step added in carry-select blocks,
wire estimates fitted to the routed extraction, the AXI root chain aimed ahead of the core tree,
setup repaired to margins before routing, Metal5 straps over the rows, spare cells, decap cells and
a repair stage that stops on setup, hold and the electrical margins), but it was not released. The
signed-off layout meets release 1.2's setup and hold goals and its electrical margin of 97%; its
correlation window is still missed. The signal pins of the signed-off layout stand at other places than those
of releases 1.1 and 1.3, so a chip top must take its abstract (doc/integration.rst, Pins).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| input and output rate, all eight channels at D = U = 32 | 17.0 Msps or more | 17.007 Msps each | runs/skew-1.rst (bench workload) |
| bench runs on the RTL | all pass | 18 of 18 items pass in 74.5 s | runs/skew-1.rst |
| mutants caught | 85% over all modules, 70% in control | 27 of 30 (90%), 18 of 20 (90%) | runs/skew-1.rst, runs/mutants-1.rst |
| line and branch coverage | 90% each | 99.64% of 1,658 lines, 99.69% of 651 branches | runs/skew-1.rst |
| buffer held between its limits at a converter offset of 0.1% or more, both directions | no re-alignment after lock | drift run passes at channel offsets from -1.0% to +0.5% with no re-alignment and every sample checked, and reaches both trim bounds in phases whose offsets lie beyond the trim range; fails with tracking off on an overflow and two underflows; each tracking channel's buffer sits where its trims put it | runs/trim-tests-1.rst, runs/trim-tests-2.rst, runs/restart-2.rst, runs/skew-1.rst |
| restart, 18 stops, match within eight channel samples, 50,000 core cycles | passes, no unknown output | Verilator on the RTL: rx 5.2, tx 4.9, core 4.5 channel samples, 39,722 cycles; Icarus on the RTL and the final netlist: 5.2, 4.9, 4.5 channel samples, 40,174 cycles; sign-off's gate-level runs of both netlists pass | runs/ports-1.rst, runs/skew-1.rst |
| planned size | about 79,000 cells (corrected from 32,000; limit 158,000) | 91,912 cells, 11,021 flops at synthesis; 79,370 counted by sign-off's size check | runs/skew-1.rst |
| outline | fixed at RTL freeze, die area 3,387,342 um2 at most | core 2,225.76 x 1,485.54 um, die 3,387,341 um2, 63.90% utilization after routing (cells and macros) | runs/skew-1.rst |
| core and AXI insertion delay and skew, with the macros | 2.7 ns and 0.6 ns or less | 2.163 ns and 0.526 ns (extracted, slow corner) | runs/skew-1.rst |
| rx and tx insertion delay and skew | 2.7 ns and 0.5 ns or less | rx 1.123 and 0.101 ns, tx 0.448 and 0.019 ns | runs/skew-1.rst |
| Farrow accumulator update | one cycle, no exception | single-cycle, +0.427 ns from the job registers, no exception on it | runs/skew-1.rst |
| frame strobe to first read of the new bank | 5 core cycles or less | 5 by construction, RTL assertion in the bench, swap run passes | bench swap, runs/mutants-1.rst |
| setup and hold, both modes, slow and fast corners | no violation | setup +0.0508 ns (slow, `z_q[14]`), hold +0.0461 ns (fast, `A_ADDR[6]` of the down table) | runs/skew-1.rst |
| electrical (slew, capacitance, fanout) | no violation | none; worst capacitance 287.2 fF against 300, worst macro input slew 0.5448 ns against 0.5952 | runs/skew-1.rst |
| static IR drop | 3% or less per rail | VDD 0.140%, VSS 0.137% | runs/skew-1.rst |
| DRC and LVS | clean | no DRC marker, LVS passes | runs/skew-1.rst |
| idle standard-cell power | 15% of full load or less | 9.70% (14.76 mW against 152.1 mW, typical corner) | runs/skew-1.rst, doc/integration.rst |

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
hand-off views with their read-back; the recorded full sign-off runs of commits 491e29d and ff22ab2
for release 1.1 (runs/signoff-5.rst), of commit e21f38d for release 1.3 (runs/signoff-6.rst) and of
commit 3a807b9 for the signed-off layout (runs/skew-1.rst), SIGNOFF PASS with every own check
passing.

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
The layout of the mended RTL: the flow as it stands through detailed routing (-0.143 ns extracted
with the slow corner's capacitance scale), then a repair stage that delays the clock of registers at
the ends of the two longest adds where their own paths and hold allow, removes decap cells beside new
or resized cells, undoes resizes that the legalizer moved over 10 um and ends its rounds at a round
that stops with an error, and a trim stage with one more round (+0.061 ns, runs/repair-5.rst); the
recorded full sign-off (runs/signoff-6.rst) and the release run (runs/release-3.rst).

Closed since release 1.3 (runs/timeout-1.rst): the host memory port's time-out at the edge where a
stopped core clock resumes. The expiring flag of each unit request and the withheld `STICKY` clear
(commit 1fbf868), the ports run's case `port_timeout_edge` with 55 trials, which fails 18 times on the
RTL before the mend (commit bdf97b7), `make -f mk/verify.mk timeout-edge-bad` with three bad cases,
the flags' reset crossings with their reasons, and the answer at the time-out edge in the interface
document (Requests that meet). Function checks, coverage and mutants pass on commit 9bda174 with the
five survivors of before, and the Icarus restart run on the RTL gives 5.2, 4.9 and 4.5 channel
samples over 40,174 cycles with every output known.
The repair stage's clock delay sized to the need, its buffer and room rules (commit a9fa889), and the
orientation stage (commit 41d3a1c), both on the layout of 9bda174 (runs/timeout-1.rst).
The clock leaf stage (flow/leaf.tcl, commit 2d3f4af), which gives `u_down_mixer/table_word[11]` a
clock buffer of its own. The worst register clock slew at the typical corner fell from 225.04 ps at
that register to 93.5 ps at another, and sign-off's clocks check passes all 28 items
(runs/leaf-1.rst).
The clock delay that the repair stage and the clock leaf stage add bounded by each clock tree's
skew limit, with the repair stage's clock buffers placed by the stage and taken out again where
they put a register over the limit (flow/skew.tcl, flow/room.tcl, commits 2357587 and 3a807b9).
The layout of the mended RTL with these stages: core skew 0.526 ns against 0.6 ns, and the recorded
full sign-off of 3a807b9 with SIGNOFF PASS and every own check passing (runs/skew-1.rst).

Open and noted:

- The signed-off layout's setup margin is +0.0508 ns against the goal of +0.050 ns, at `z_q[14]`.
  The interpolator's `z_q` registers take the latest clock of the core tree (2.163 ns at `z_q[3]`
  against an earliest sink of 1.636 ns), so the skew limit leaves the repair stage little more clock
  delay to give them, and their setup margin now rests on their data paths (runs/skew-1.rst). The
  repair stage's skew bound counts a new buffer at 0.14 ns, above the 0.10 to 0.13 ns measured; it
  was used on this one layout only.
- In the signed-off layout, round 1 of the repair stage was run by the flow of 2357587 and its
  routed database taken into the stage folder of 3a807b9, whose rounds 2 and 3 then ran by the
  stage's recipe (runs/skew-1.rst). The two versions differ only after that database is written. A
  rebuild from scratch runs round 1 in full.
- The repair stage undoes a far-moved resize without the cell's old orientation. The orientation
  stage mends the result; the undo itself is unchanged, since any edit of flow/eco.tcl runs the
  stage again.
- The bench figures of the mended RTL differ from release 1.1's: `bench_cycles` 19,578 (one more
  axi cycle a table access), restart match rx 5.2, tx 4.9, core 4.5 channel samples over 39,722
  cycles (runs/ports-1.rst).
- Of release 1.2's margin targets, the signed-off layout meets the sign-off goals (setup +0.0508 ns
  against +0.050, hold +0.0461 ns against +0.020) and `make check-electrical-margin` (worst 95.7% of
  a limit against 97%), both on runs/skew-1.rst. The repair stage's own stop test, which asks for
  96%, was not met on one electrical item after its last round, so it ran every round.
- The correlation target is missed: 5 of the worst 100 global-route endpoints of the release 1.3
  flow lie within 0.1 ns of the extraction, with a mean of -0.211 ns (runs/repair-5.rst), and 3 of
  100 on release 1.2's, although the estimate is pessimistic on average as asked. Three fits of the
  layer values were tried, and the remaining errors are those of single nets
  (runs/correlation-1.rst). It stands in tb/pending.
- The grid script's comment on the Metal5 strap offset swaps "odd" and "even" (the offset of 7.56 um
  is an even multiple of the row height and the half pitch of 34.02 um an odd one). It is left as it
  is until the floorplan is built again, because any edit of the file rebuilds every stage.
- The signed-off layout's worst capacitance is that of `u_down_mixer/table_address[5]` at 287.2 fF
  of 300 (runs/skew-1.rst).
- The repair stage's count of decap cells removed leaves out those under its skew buffers, so the
  final database holds fewer decap cells than its logs imply (doc/integration.rst, Power).
- OpenROAD's repairs stopped with RSZ-0074 in the repair stage's round 3 and in both repairs of the
  trim round, on nets that an earlier round had rerouted (runs/repair-5.rst). The cause in the
  incremental global route was not traced. Round 3's stop ended the rounds under the new recipe, and
  the stage folder of that run was completed by that rule by hand rather than run again. In the
  signed-off layout's trim round the setup repair and the second design repair stopped so again,
  each ending only itself (runs/skew-1.rst).
- Listed test weaknesses: mutant survivors 1, 4, 12, 96 and 104 of the sign-off run of
  runs/skew-1.rst, which are those of runs/mutants-1.rst renumbered, with their reasons there; the
  lag settle check allows the specification's 0.2 samples of trigger-to-write time at every D, so it
  catches a lag that reads high from about 0.06 samples but one that reads low only from 0.12 to
  0.23, and it runs in the drift run only (runs/trim-tests-2.rst); the drift run writes `STEP_c`
  only in branches 1 to 6 of the channel's period and at U = 32; the frame strobe latency and the
  delay line's port clash are checked only in part at the ports (runs/trim-tests-1.rst).
- The flow's repairs time the soft-reset path through the test bypass, which no value of
  `test_mode` sensitizes, because the flow leaves `test_mode` free for the shift paths' hold repair
  (runs/async-1.rst). Sign-off does not time it.
- Synthesis merges the three regional copies of the core reset's last synchronizer stage into one
  flop, and stage 2 of the frame strobe is one register where the specification gives one copy
  beside each filter (runs/async-1.rst). Both meet timing on releases 1.1 and 1.3 and on the
  signed-off layout; neither was changed.
- The global-route setup repair logs a worst slack of -2.6 to -3.0 ns where the stage report of
  the same database, timed with the same wire values, reads -0.655 ns (runs/route-3.rst). Not
  explained.
- Sign-off's power check runs at the typical corner only, and the SRAM power figures are estimates.
- CI aims at 20 minutes. A dry run of commit 3a807b9 on a clean clone, with an empty environment
  apart from PATH, HOME and the kit's path and beside the repair stage's round 2 on seven cores,
  passed in 832 s: function checks 359 s, flow to global placement 772 s and the reset crossing
  check 8 s beside them, early run 59 s. The later commits change only records and documents.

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
up, hold repair, the slow stages of failing setup paths sized up or buffered (a gate whose only load is a buffer
left alone), a chain of up to three clock buffers ahead of the registers that miss the setup
target, as many as the slack needs and their own paths, hold and their clock tree's skew limit
allow, each placed in the nearest free span (flow/skew.tcl, flow/room.tcl, runs/skew-1.rst), setup
repair, design rules
once more, decap cells in and beside the rows of new or resized cells removed, new cells
legalized around locked ones, resizes that the legalizer moved over 10 um undone, the changed nets
routed again on the rest, and at the start of each round the clock buffers of earlier rounds that
put a register over its tree's skew limit taken out, in up to three rounds until setup is at +0.06 ns, hold at +0.03 ns and no
slew or capacitance is over 96% of its limit nor any fanout over 8 and every clock tree is within
its skew limit less 0.01 ns; a round that stops with an error
ends the rounds and leaves the database of the round before), a trim stage that runs one more such
round with a stopped repair ending only itself (flow/trim.tcl, runs/repair-5.rst), an orientation
stage that turns any cell flipped against its row and routes its nets again (flow/orient.tcl,
runs/timeout-1.rst), a clock leaf stage that gives each register whose clock slew at the typical
corner is over 0.12 ns a clock buffer of its own in the nearest free span, in the register's
placement region if it has one, unless that would put the register over its tree's skew limit,
takes out the repair stage's clock buffers that put a register over it, and routes the changed nets
again (flow/leaf.tcl, runs/leaf-1.rst, runs/skew-1.rst),
and the final
database with its GDS into `build/flow/`, each stage in a folder keyed on the content of its
inputs. `make signoff` adds the full sign-off run
and the project's own checks of the final layout: `make check-clock-tree check-accumulator-path
four-state check-electrical-margin check-reset-crossings`, the idle power check and `make -f mk/verify.mk icarus-restart
icarus-restart-netlist scan-shift`, each with a `-bad` target that shows it failing on a bad input.
`make -f mk/verify.mk model-unloaded-bad` shows the reference model failing the bench when a bank is
swapped in before it was loaded, and `make -f mk/verify.mk branch-alignment-bad` the rates run
failing a resampler that is late when every channel's branch 0 falls in one slot. `make -f
mk/verify.mk resampler-handshake-bad` shows the resampler's handshake assertions stopping the bench
on two faulty interpolators, and `make -f mk/verify.mk timeout-edge-bad` the ports run failing on
three copies of the RTL that act on a request in the cycle before its time-out edge.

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

The signed-off layout is that of runs/skew-1.rst (final stage folder `final-e45348330a91`, flow of
commit 3a807b9, RTL of commit 9bda174). It has no release run on record, and so no release number
or tag; it is handed off as signed off by its recorded full sign-off run.

Release 1.3 is commit dbf395a, tagged `v1.3`, with the signed-off database of runs/signoff-6.rst
(final stage folder `final-ee461eda1313`). It is laid out from the RTL before the time-out mend.
Its release run (`signoff run signoff/src_translator.toml --release`) on a clean clone gave SIGNOFF
PASS (runs/release-3.rst). Release 1.1 is commit ac2d8f1, tagged `v1.1`, with the database of
runs/signoff-5.rst (runs/release-2.rst). Release 1.0, from the database of commit d64b525, was not
signed off (runs/release-1.rst), and release 1.2 was not released.
