# cuphea-lsc

cuphea-lsc is the load-store address coalescer of a data-center GPU: eight
tiles, one for each scheduler quadrant of two streaming multiprocessors, sort
each pass of eight lane addresses, merge lanes that fall into one 128-byte
line, and send one request per line to the SM's L1. The top level arbitrates
four tiles into each SM's L1 port, allocates request IDs and keeps each
request's lane map in a pending-request table (eight 128x64 SRAM macros). It
is built in ASAP7 for 1.06 GHz (943 ps) and signed off hierarchically: the
tile `lsc_tile` is hardened once and placed eight times in the top
`cuphea_lsc`.

<img src="runs/images/cuphea_lsc_routed.png" alt="Routed cuphea_lsc" height="400">

The routed block, 157.8 x 795.7 um, with the eight tiles in one column along
the west edge and the top's logic and tables in the strip east of it.

## Targets and results

Release 1.1 is revision B, which adds `STATUS` bit 7 `table_full` and gives
`ID` and `IDCODE` the revision's values, as an ECO on the routed top of
release 1.0. Both revisions were rebuilt from one clean clone of commit
b57fb87 by `make signoff SIGNOFF_OPTIONS=--release` as run `release-3`
(`runs/release-3.rst`) and are listed side by side below, each figure with
the run that made it. `release-3` gave every figure and layout of
`release-2` (commit d846714, `runs/release-2.rst`) again. The release 1.0
column holds what they gave for release 1.0's layouts, which are byte for
byte those of `release-1` (commit e352be0); its
figures equal `release-1`'s, but for the top's control mutants (16 there,
17 since the bench run `bist_fault`). `runs/runs.csv` lists the runs and each has a
record in `runs/`. SS is the slow corner (0.63 V, 100 C), FF the fast one.
The tables have only a typical view, so every figure that rests on them is
an estimate.

| target | limit | release 1.0 | release 1.1 (revision B) | run |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV | 943 ps | tile +42.9 ps, top +49.8 ps, flat +38.4 ps | top +50.7 ps, flat +39.2 ps | `release-3` |
| hold at FF | 0 ps | tile +5.8 ps (a lane input against its budget), top +9.5 ps, flat +9.1 ps | top +9.5 ps, flat +9.1 ps | `release-3` |
| clock insertion to any flop, 5% OCV | at most 600 ps | 514.0 ps at SS, 367.3 ps at FF (flat, from the clk pin) | the same | `release-3` |
| skew across all tiles, 5% OCV and CRPR | at most 100 ps | 79.7 ps at SS, 63.8 ps at FF | the same | `release-3` |
| clock shares of the plan | trunk 300 ps, tile 210 ps | trunk 272.8 to 282.8 ps, tile 191.2 ps at its latest register (SS, nominal) | the same trunk and tile | `release-3` (flow reports) |
| latency, pass to first request | at most 16 cycles | 13 cycles | 13 cycles | `release-3` (bench `latency`) |
| single-line stream, 1,024 passes | at most 1,024 cycles | 1,024 cycles | 1,024 cycles | `release-3` (bench `stream`) |
| L1 port use, workload | at least 99% | 100% | 100% | `release-3` (bench `workload`) |
| tile size | plan 27,000 cells | 30,272 cells synthesized (LANES = 8, see `runs/lanes-and-first-synthesis.rst`) | the same tile | `release-3` |
| top size | plan 16,000 cells, ceiling 32,000 | 17,668 cells synthesized; 259,844 in all levels | 46,686 placed, 119 more than release 1.0; the patched RTL synthesizes to 17,541 | `release-3` |
| ECO bounds of the plan | cells added 150, removed 10, moved 0, nets routed again 500 | | 119, 0, 0, 299 (one released hold buffer resized) | `release-3` |
| outline | tile at most 10,900 um2, block at most 127,000 um2 | 10,774 um2 and 125,550 um2 | the same | `release-3` |
| tile utilization and aspect | 54%, 1 to 1.3 | 53.9% at floorplan, 1.24 | the same tile | `release-3` (floorplan check) |
| SLVT share | at most 28% of cells | tile 2.4% of 34,271 cells, top 5.0% of 46,567 (final netlists, SLVT clock cells included) | top 5.0% of 46,686 | `release-3` |
| static IR drop | 0.6% tile, 1.8% top | tile 0.22% on VDD, 0.19% on VSS; top 1.62% on VDD, 1.57% on VSS (bumps on a 50 um checkerboard) | top 1.62% on VDD, 1.57% on VSS | `release-3` |
| channels between tiles | at most 12 um | 6.21 um | the same | `release-3` (floorplan check) |
| scan chains | 36, each within 10% of its level's mean | tile chains 2,734 and 2,735 flops, top chains 780 to 786; all 36 shift on the final netlists, without delays and with the routed delays at SS and FF | top chains 780 to 792; all 36 shift the same ways | `release-3` |
| BIST on the final routed netlist | passes | BIST, BIST with a faulty table, table and workload runs pass on three seeds without delays, and the BIST, faulty-table and table runs with the routed delays at SS and FF | the same runs and `table_full`, each the same ways | `release-3` |
| coverage | 90% of lines and branches | tile 100% and 100%; top 100% and 100% | top 100% (690 lines) and 100% (296 branches) | `release-3` |
| mutants | 26 of 30, 14 of 20 in control | tile 30 and 20; top 29 and 17 | top 29 and 17 | `release-3` |
| DRC and LVS | clean | tile and top clean in the flow's deck on the windows of 10 um that sign-off chooses, 36 of the tile's 120 and 256 of the top's 1,280, and in LVS of the whole GDS | the same windows and LVS | `release-3` |

## Release 1.1

Release 1.1 is revision B, commit b57fb87. It adds `STATUS` bit 7
`table_full`, sticky, set in every core cycle in which a tile holds a request
while its pending-request table has no free entry, and reads `ID` as
`0x4C534302` and `IDCODE` as `0x2C5A0001` (doc/interface.rst). Ports, the
other registers, latency, throughput and every mode are those of release
1.0. The integration notes' section Revision B says which views to take.

Revision B is built as an ECO on the routed top of release 1.0, so the tile,
the tables, the clock trunk and the floorplan stay as released. The released
RTL and bench stay as they are: `eco/revb/` holds the RTL patch and the
bench patch (with the bench run `table_full`), which `make revb-sources`
applies to a copy in `build/revb/src`. `flow/cuphea_lsc_revb/eco.tcl` (the
ECO plan, [doc/eco_revision_b.rst](doc/eco_revision_b.rst)) finds the registers, tile pins and ports by
name on the routed database, adds nine registers and 43 gates, taps each
released net that they read through a buffer at its driver, stitches every
new register into a top chain after its nearest register of the same clock
branch, routes only the touched nets and runs the top's own repair rounds,
fill and final stage in `build/cuphea_lsc_revb`. Its sign-off configuration
`signoff/cuphea_lsc_revb.toml` (`cuphea_lsc-revb`) includes the locked top
limits unchanged, compares the layout with release 1.0's (ports, pins, pin
order, outline, placement and clock tree, the nine new registers excepted as
new clock sinks) and bounds the ECO's changes by the plan
(`runs/revb-eco-1.rst`). The plan was reviewed before the ECO was built, and
the design review's rows E1 to E7 hold its findings.

`make signoff` builds and signs off release 1.0 and revision B, with
independent steps side by side within 14 threads and 44 GB
(`SIGNOFF_CORES`, `SIGNOFF_MEMORY_GB`). Sign-off's parasitics check, run
alone on each layout in a few minutes, gives the final netlists and
parasitics that the timed runs and the other checks read, so they start
before the whole sign-off runs end. Each step is booked at the earliest
time at which its threads and memory stay free for its minutes, in the
order of the longest chain. Run `release-3` cloned b57fb87 into an empty
folder and ran `make signoff SIGNOFF_OPTIONS=--release`: all 60 steps passed
(0 failed) in 2 h 17 min, against 3 h 54 min for d846714 in `release-2`.
The timed BIST run of revision B at SS (one simulator thread, 124 min)
ends it. Commit d846714 was first named as release 1.1; b57fb87 changes
only how `make signoff` schedules its steps, and its layouts and figures
are the same. The commits after b57fb87 add the BIST start race bench
(`make bist-race`, below) and records, and change no RTL, layout or step of
`make signoff`.

Signed off: the tile `lsc_tile` and both revisions of the block, each SIGNOFF
PASS with `--release`, and every check of the project's own that `make
signoff` runs, on both. The BIST start race bench fails on both (Open,
below).

Closed: the change request and its plan and review; the patches, the ECO
and its sign-off; the bench run `table_full`, which fails on revision A and
passes on B; the netlist and timed runs, flat timing, four-state, floorplan
and SLVT checks and the hand-off views of revision B beside those of release
1.0; `make signoff` for both revisions in 2 h 17 min (`release-3`); CI,
which adds revision B's lock, design and bench checks and passed on a clean
clone of b53bb9b (18 steps, none failed, 865 s of steps); the commits after
it change documents only.

## Release 1.0.1

Release 1.0.1 is commit b578b9e. It changes documents and build targets
only. Its layouts, RTL and figures are those of release 1.0 (run
`release-1`, commit e352be0). The whole-die DRC stage is withdrawn, because
it repeated the DRC check that sign-off makes, and its runs decided nothing
about the layouts (`runs/drc-whole-1.rst`). Its make targets, scripts, bad
case and row in `signoff/pending` are removed. The aim of flat margins no
worse than before the clock change (`runs/clock-insertion.rst`) is no longer
listed as open, because it was a goal of the clock work, not a limit of the
specification. The flat figures stay in the table with their runs.

The released RTL is locked. `signoff run --only lock` compares `rtl/` with
the locked copy, so `rtl/` stays byte for byte as released. CI passed on a
clean clone of b578b9e (17 steps, none failed, 749 s).

## Release 1.0

Release 1.0 is commit e352be0. Run `release-1` cloned it into an empty
folder, with an empty build folder, and ran `make signoff
SIGNOFF_OPTIONS=--release`, which builds both levels from the RTL to GDS,
runs `signoff run --release` on each, then the project's own checks, the
timed runs and `make handoff`. All 28 steps passed in 2 h 51 min at 8
cores. The layouts it built are byte for byte those of `tile-route-3` and
`top-route-47`, and every figure equals the one that the README gave before
the release, except the top's control mutants (below). The RTL is frozen at
commit b14bbbb.

At the release the top's draw of control mutants held one survivor that
earlier draws had not: the condition that loads the BIST result at the end of
a run, stuck at 1, which no bench run could see without a faulty table (16 of
20 caught, against the limit of 70%). After the release, commit b61aace adds
the bench run `bist_fault`, which makes one table read one bit wrong and
checks `BIST_STATUS` through the run and after it, and states in the
interface manual what `BIST_STATUS` shows while a run goes on. It catches
that mutant, and sign-off's bench, coverage, gatesim and mutants checks pass
on it (`post-bench-1`, `runs/release-1.rst`). No layout, constraint or flow
file changed after e352be0, and no whole release run was repeated on the
later commits.

Signed off: the tile `lsc_tile` and the block `cuphea_lsc`, each SIGNOFF PASS
with `--release`. At the release the pending list held one row of the
project's own, the whole-die DRC, which release 1.0.1 withdraws.

Closed: the specification, the interface manual and the design review; the
reference model, the RTL of both levels and the block testbench (twelve runs
since b61aace, mutants and coverage in CI); the constraints of every mode; both levels from
synthesis to GDS with scan (36 chains), clock trees of SLVT cells, grids fed
at the bumps, routing and ECO repair on the routed database; the tile's
views, one corner a session; flat timing across the hierarchy, with the
insertion 86 ps inside its limit and the plan's clock shares met
(`runs/clock-insertion.rst`); the scan shift of all 36 chains and the BIST,
table and workload runs on the final netlists, and the shift, table and BIST
runs with routed delays at SS and FF (`runs/timed-netlists-1.rst`,
`runs/timed-netlists-2.rst`); the four-state check on the RTL and on the
synthesized netlists of both levels; the floorplan, channel and SLVT checks,
each seen to fail on a bad input; the hand-off views of both levels, read
back by the tools that use them, and the integration notes
([doc/integration.rst](doc/integration.rst)); CI, which passes on clean
clones of e352be0 and 43cc508 (17 steps, none failed, about 11 minutes of
steps for 43cc508).

## Open and known weaknesses

Open, in both revisions:

- A BIST start from the TAP can meet a copy of `CTRL` that enables tiles in
  the core. Run `bist-race-1` (`make bist-race`, `runs/bist-race-1.rst`)
  sweeps an AHB-Lite write of `CTRL` against a TAP start in steps of 0.1 ns:
  40 of 801 trials break the interface manual (section BIST), 19 with a run
  that also sets `bist_refused` and 40 with tiles 2 to 7 raising `lane_ready`
  and taking up to 12 passes in the first three cycles of the run. Revision B
  gives the same trials. Starts through AHB-Lite cannot meet it, because they
  wait until the core holds the newest `CTRL`. The released RTL is locked,
  so a fix needs a new revision, and the target, which fails, stays out of
  `make ci` and `make signoff`.

Known weaknesses:

- The block bench allows up to four cycles of `lane_ready` in a BIST run,
  so it cannot see the second path of the BIST start race (three cycles at
  most). By reading the RTL, the passes taken in that race may also lose
  their lane-map writes when the run ends, because the ports' grants reopen
  one to two cycles before tables 4 to 7 leave BIST; no bench reads a table
  back after such a run.
- The netlist simulations without delays start every flop from a random
  value, because the TAP has no reset pin and stays unknown in four-state
  gate simulation; the four-state netlist check loads the TAP's four state
  flops with each of their 16 values ahead of its reset for the same reason.
- The four-state check of the RTL is optimistic where an unknown state meets
  a `case`; the netlist check catches the unreset AHB state that the RTL
  check passes.
- The timing checks of the timed runs are reported, not turned into unknown
  values, so that the synchronizers' first stages do not make the block
  unknown; a hold miss from clock skew shows in the shift's comparison, not
  in the checks.
- The timed runs set aside a failed check at the flop after the AHB-Lite
  lockup latch only when the bench's log shows its scan input alone
  changing at the check with the scan enable at 0. The watch covers the
  flops that follow another clock in the top's chains, which is that one
  flop.
- The tile's sign-off hold of +5.8 ps is a lane input against the tile's port
  budget; across the levels that input has +9.1 ps or more (`release-1`, flat
  timing).
- Four mutant survivors at the top are equivalent at the ports: two change
  only which tile is granted first after a reset or a reset shorter than its
  minimum, and two add reads of a table whose data no port shows
  (`runs/top-signoff-3.rst`).
- The eight tile and table instances of the top are written out, not
  generated, which the duplicate finder reports.
- LANES stays 8 against the plan's cell count (`runs/lanes-and-first-synthesis.rst`).
- `table_full` is one bit for both SMs and all eight tiles, so software
  cannot tell which table filled. Because an entry is taken at the grant, a
  table can be full with two of its requests still in a stalled L1 queue, so
  back pressure on the L1 port can add to the reads that set it (Interface,
  section Requests).
- Revision B's sign-off draw of mutants holds one mutant in the new logic
  (the reset of `table_full_q`), which `table_full` catches, and its four
  survivors are those of release 1.0 above. A second draw
  (`--seed 2`, not the sign-off draw) left six survivors in released logic:
  the `CTRL` receiver staying armed, bit 2 of one tile's warp-tag check, the
  TAP's synchronized `running` bit stuck at 0, one gather position taken as
  always active, the `CTRL` settled flag ignoring a pending write, and the
  command register reloading every cycle. Only the first draw is signed
  off.
- Revision B's synthesized netlist (17,541 cells) differs from release
  1.0's (17,668) in logic that the patch does not touch. It serves only as
  the reference of the equivalence and four-state netlist checks; the layout
  keeps release 1.0's gates.

The views are rebuilt by `make signoff`, or, from the routed databases of
`make tile-final tile-views top-final`, by `make handoff` into
`build/handoff/` (doc/integration.rst, section Timing views).


## Use

| command | does |
|---|---|
| `make ci` | the checks that CI runs, listed below; this is the project's test command |
| `make signoff` | both levels of release 1.0 and revision B from a clean checkout to GDS, each one's whole sign-off, then the project's own checks on the final netlists and layouts, the timed runs and the hand-off views, with independent steps side by side; `SIGNOFF_OPTIONS=--release` applies the release bars; logs and a schedule in `build/signoff-logs/` |
| `make revb-sources`, `revb-synth`, `revb-eco`, `revb-route`, `revb-final`, `revb-signoff` | revision B: the patched sources, their synthesis, the ECO on the routed top of release 1.0, the repair rounds and fill, the final database, DEF and GDS, and its sign-off |
| `make STEP REVISION=revb` | a check after sign-off (flat timing, the netlist and timed runs, the floorplan, SLVT and four-state checks, `handoff`) on revision B, into build folders of its own |
| `make tile-synth`, `tile-place`, `tile-cts`, `tile-route`, `tile-final`, `tile-views`, `tile-signoff` | the tile's flow, stage by stage, and its sign-off |
| `make top-synth`, `top-place`, `top-cts`, `top-route`, `top-final`, `top-signoff` | the top's flow and its sign-off, which needs the tile's sign-off first |
| `make tile-extract`, `top-extract` | sign-off's parasitics check alone, which writes the final netlist and parasitics that the checks below read, into `build/extract/` |
| `make flat-timing`, `block-scan-shift`, `block-bist-netlist`, `tile-scan-shift` | flat timing across the hierarchy and the simulations on the final netlists |
| `make flat-timing-bad`, `block-scan-shift-bad`, `block-bist-netlist-bad`, `tile-scan-shift-bad` | each of those checks seen to fail on a bad input |
| `make tile-check-floorplan`, `top-check-floorplan`, `vt-share-final`, `fourstate` | floorplan rules, the SLVT share and the four-state check |
| `make block-delays`, `block-scan-shift-timed`, `block-bist-timed` | delay files of the block at SS and FF from the final parasitics, and the shift and BIST runs with them; `block-bist-timed-SS-table` and the like run one run at one corner |
| `make block-delays-bad`, `block-scan-shift-timed-bad`, `block-bist-timed-bad`, `block-bist-timed-watch-bad`, `tile-scan-shift-timed-bad` | each timed run, and the judgement of the watched flop's checks, seen to fail on a bad input |
| `make fourstate-netlist`, `fourstate-netlist-bad` | the four-state check on the synthesized netlists, and its bad case |
| `make bist-race` | the BIST start race bench on the RTL (`REVISION=revb` for revision B); it fails on both revisions, a listed miss |
| `make handoff`, `handoff-bad` | the hand-off views of both levels in `build/handoff/` (revision B's block in `build/handoff-revb/`), each read back; broken copies seen to fail |

`make ci` runs the function checks of the top (`signoff run --only
lock,design,bench,coverage,mutants`) and revision B's lock, design and bench
checks on its patched sources, the tile's flow through placement with
its floorplan check, the equivalence of the placed tile with the RTL, the
SLVT share, the tile's flow to its views and the top's synthesis, the scan
shift through the routed tile's chains, `signoff run --early` on both
levels, and the four-state check on the RTL and on the synthesized netlists;
each check of the project's own runs with its bad case. `.ci/run` calls it.

The project needs `signoff`, the sign-off command that judges every level,
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Verilator,
KLayout and OpenROAD. The design tools that synthesize, place and route,
simulate and check equivalence, with their versions and the steps they run,
are listed in [tools/README.rst](tools/README.rst).

## Contents

| folder | holds |
|---|---|
| `rtl/` | the RTL of release 1.0: `tile/`, `top/`, and the wrappers in `lib/` |
| `eco/` | revision B's patches of the RTL and the bench |
| `model/` | the reference model of a pass's requests |
| `tb/` | the block testbench, the four-state bench and the scan shift template |
| `sim/` | the project's model of the table macro |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, scan, clock and routing scripts by level, and revision B's ECO |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface manual, design review, scan description, integration notes, revision B's ECO plan |
| `runs/` | run table, run records, sign-off figures and pictures |
| `scripts/` | the project's own checks |
| `tests/` | cases and fault patches for the checks |
| `tools/` | everything that names the design tools |
