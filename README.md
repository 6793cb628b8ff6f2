# cuphea-lsc

cuphea-lsc is the load-store address coalescer of a data-center GPU. Eight
tiles, one for each scheduler quadrant of two streaming multiprocessors, sort
each pass of eight lane addresses, merge lanes that fall into one 128-byte
line, and send one request per line to the SM's L1. The top level arbitrates
four tiles into each SM's L1 port, allocates request IDs and keeps each
request's lane map in a pending-request table (eight 128x64 SRAM macros). It
is built in ASAP7 for 1.06 GHz (943 ps) and signed off hierarchically. The
tile `lsc_tile` is hardened once and placed eight times in the top
`cuphea_lsc`.

<img src="runs/images/cuphea_lsc_routed.png" alt="Routed cuphea_lsc" height="400">

The routed block, 157.8 x 795.7 um, with the eight tiles in one column along
the west edge and the top's logic and tables in the strip east of it.

## Targets and results

Release 1.0 is revision A. Release 1.1 is revision B, an ECO on the routed
top of release 1.0 that adds `STATUS` bit 7 `table_full`. Release 1.2 is
revision C, an ECO on the routed top of revision B that closes the BIST
start race of the earlier revisions. Each revision has its own `ID` and
`IDCODE`. All three were rebuilt from one clean clone of commit 7cc546a by
`make signoff SIGNOFF_OPTIONS=--release` as run `release-4`
(`runs/release-4.rst`), whose layouts of release 1.0 and revision B are byte
for byte those of `release-3` (commit b57fb87) and `release-1` (commit
e352be0). The figures of release 1.0 and revision B below are those of
`release-3`, which `release-4` gave again; those of revision C are from
`release-4` and the runs named in its record. `runs/runs.csv` lists every
run, each with a record in `runs/`, and the [Release notes](doc/release_notes.rst)
give what each release changed. SS is the slow corner (0.63 V, 100 C), FF
the fast one. The tables have only a typical view, so every figure that
rests on them is an estimate.

| target | limit | release 1.0 | revision B (1.1) | revision C (1.2) | run |
|---|---|---|---|---|---|
| core clock, setup at SS with 5% OCV | 943 ps | tile +42.9 ps, top +49.8 ps, flat +38.4 ps | top +50.7 ps, flat +39.2 ps | top +50.7 ps, flat +38.1 ps | `release-3`, `release-4` |
| hold at FF | 0 ps | tile +5.8 ps (a lane input against its budget), top +9.5 ps, flat +9.1 ps | top +9.5 ps, flat +9.1 ps | top +9.5 ps, flat +9.1 ps | `release-3`, `release-4` |
| clock insertion to any flop, 5% OCV | at most 600 ps | 514.0 ps at SS, 367.3 ps at FF (flat, from the clk pin) | the same | the same | `release-3`, `release-4` |
| skew across all tiles, 5% OCV and CRPR | at most 100 ps | 79.7 ps at SS, 63.8 ps at FF | the same | the same | `release-3`, `release-4` |
| clock shares of the plan | trunk 300 ps, tile 210 ps | trunk 272.8 to 282.8 ps, tile 191.2 ps at its latest register (SS, nominal) | the same trunk and tile | the same trunk and tile | `release-3`, `release-4` (flow reports) |
| latency, pass to first request | at most 16 cycles | 13 cycles | 13 cycles | 13 cycles | `release-3`, `release-4` (bench `latency`) |
| single-line stream, 1,024 passes | at most 1,024 cycles | 1,024 cycles | 1,024 cycles | 1,024 cycles | `release-3`, `release-4` (bench `stream`) |
| L1 port use, workload | at least 99% | 100% | 100% | 100% | `release-3`, `release-4` (bench `workload`) |
| tile size | plan 27,000 cells | 30,272 cells synthesized (LANES = 8, see `runs/lanes-and-first-synthesis.rst`) | the same tile | the same tile | `release-3`, `release-4` |
| top size | plan 16,000 cells, ceiling 32,000 | 17,668 cells synthesized, 259,844 in all levels | 46,686 placed, 119 more than release 1.0 (the patched RTL synthesizes to 17,541) | 46,708 placed, 26 added and 4 removed against revision B (the patched RTL synthesizes to 17,718) | `release-3`, `release-4` |
| ECO bounds of each revision's plan | cells added, removed, moved, nets routed again: B 150, 10, 0, 500; C 40, 4, 0, 100 | | 119, 0, 0, 299 (one released hold buffer resized) | 26, 4, 0, 69 | `release-3`, `release-4` |
| outline | tile at most 10,900 um2, block at most 127,000 um2 | 10,774 um2 and 125,550 um2 | the same | the same | `release-3`, `release-4` |
| tile utilization and aspect | 54%, 1 to 1.3 | 53.9% at floorplan, 1.24 | the same tile | the same tile | `release-3`, `release-4` (floorplan check) |
| SLVT share | at most 28% of cells | tile 2.4% of 34,271 cells, top 5.0% of 46,567 (final netlists, SLVT clock cells included) | top 5.0% of 46,686 | top 5.0% of 46,708 | `release-3`, `release-4` |
| static IR drop | 0.6% tile, 1.8% top | tile 0.22% on VDD and 0.19% on VSS, top 1.62% on VDD and 1.57% on VSS (bumps on a 50 um checkerboard) | top 1.62% on VDD and 1.57% on VSS | top 1.62% on VDD | `release-3`, `release-4` |
| channels between tiles | at most 12 um | 6.21 um | the same | the same | `release-3`, `release-4` (floorplan check) |
| scan chains | 36, each within 10% of its level's mean | tile chains 2,734 and 2,735 flops, top chains 780 to 786, all 36 shift on the final netlists without delays and with the routed delays at SS and FF | top chains 780 to 792, all 36 shift the same ways | the chains of revision B | `release-3`, `release-4` |
| BIST on the final routed netlist | passes | BIST, BIST with a faulty table, table and workload runs pass on three seeds without delays, and the BIST, faulty-table and table runs with the routed delays at SS and FF | the same runs and `table_full`, each the same ways | the same runs, `table_full`, `bist_ctrl_start` and `bist_ctrl_end`, each the same ways | `release-3`, `release-4` |
| coverage | 90% of lines and branches | tile 100% and 100%, top 100% and 100% | top 100% (690 lines) and 100% (296 branches) | top 100% and 100% | `release-3`, `release-4` |
| mutants | 26 of 30, 14 of 20 in control | tile 30 and 20, top 29 and 17 | top 29 and 17 | top 29 and 17 | `release-3`, `release-4` |
| DRC and LVS | clean | tile and top clean in the flow's deck on the windows of 10 um that sign-off chooses (36 of the tile's 120, 256 of the top's 1,280), and in LVS of the whole GDS | the same windows and LVS | the same windows and LVS | `release-3`, `release-4` |

## Signed off and open

Commit 7cc546a is release 1.2 (run `release-4`). The tile `lsc_tile` and
the block in release 1.0, revision B and revision C each give SIGNOFF PASS
with `--release`, every check of the project's own that `make signoff` runs
passes on all three revisions, and revision C's BIST start race bench passes
all 801 trials at seeds 1, 2 and 3 (`bist-race-2`). The commits after
7cc546a change documents, run records and the order of `make signoff`'s
steps, and no layout, RTL, bench or check. CI passed on a clean clone of
7cc546a (20 steps, none failed, 1,152 s of steps, beside the release run).

Open:

- `make signoff` took 4 h 36 min in `release-4`, over the bound of four hours.
  Four timed runs of revision C stood above the sign-off runs in the step
  table, and the sign-off runs at eight jobs could not share the host with
  the six timed BIST runs, so the four sign-off runs went one after another
  from 1 h 3 min into the run. The step table now runs the sign-off runs at
  six jobs and puts those four timed runs below them. A model of the runner
  with `release-4`'s step times gives 3 h 11 min to 3 h 38 min for that order. No run of
  `make signoff` with it is recorded yet.
- Release 1.0 and revision B still break the interface manual in the BIST
  start race (`bist-race-1`, `bist-race-2`: 40 of 801 trials), so `make
  bist-race` fails on them as a listed miss. They lose no lane map.

The [Release notes](doc/release_notes.rst), section Known weaknesses, list
what the signed-off revisions still lack and where it was found.

## Use

| command | does |
|---|---|
| `make ci` | the checks that CI runs, listed below, which are the project's test command |
| `make signoff` | both levels of release 1.0 and revisions B and C from a clean checkout to GDS, each one's whole sign-off, then the project's own checks on the final netlists and layouts, the timed runs and the hand-off views, with independent steps side by side. `SIGNOFF_OPTIONS=--release` applies the release bars, and logs and a schedule go to `build/signoff-logs/` |
| `make revb-sources`, `revb-synth`, `revb-eco`, `revb-route`, `revb-final`, `revb-signoff` | revision B: the patched sources, their synthesis, the ECO on the routed top of release 1.0, the repair rounds and fill, the final database, DEF and GDS, and its sign-off |
| `make revc-sources`, `revc-synth`, `revc-eco`, `revc-route`, `revc-final`, `revc-signoff` | revision C: revision B's sources with the patches of `eco/revc/`, their synthesis, the ECO on revision B's routed top, the repair rounds and fill, the final database, DEF and GDS, and its sign-off |
| `make STEP REVISION=revb`, `make STEP REVISION=revc` | a check after sign-off (flat timing, the netlist and timed runs, the floorplan, SLVT and four-state checks, `handoff`) on revision B or C, into build folders of its own |
| `make tile-synth`, `tile-place`, `tile-cts`, `tile-route`, `tile-final`, `tile-views`, `tile-signoff` | the tile's flow, stage by stage, and its sign-off |
| `make top-synth`, `top-place`, `top-cts`, `top-route`, `top-final`, `top-signoff` | the top's flow and its sign-off, which needs the tile's sign-off first |
| `make tile-extract`, `top-extract` | sign-off's parasitics check alone, which writes the final netlist and parasitics that the checks below read, into `build/extract/` |
| `make flat-timing`, `block-scan-shift`, `block-bist-netlist`, `tile-scan-shift` | flat timing across the hierarchy and the simulations on the final netlists |
| `make flat-timing-bad`, `block-scan-shift-bad`, `block-bist-netlist-bad`, `tile-scan-shift-bad` | each of those checks seen to fail on a bad input |
| `make tile-check-floorplan`, `top-check-floorplan`, `vt-share-final`, `fourstate` | floorplan rules, the SLVT share and the four-state check |
| `make block-delays`, `block-scan-shift-timed`, `block-bist-timed` | delay files of the block at SS and FF from the final parasitics, and the shift and BIST runs with them (`block-bist-timed-SS-table` and the like run one run at one corner) |
| `make block-delays-bad`, `block-scan-shift-timed-bad`, `block-bist-timed-bad`, `block-bist-timed-watch-bad`, `tile-scan-shift-timed-bad` | each timed run, and the judgement of the watched flop's checks, seen to fail on a bad input |
| `make fourstate-netlist`, `fourstate-netlist-bad` | the four-state check on the synthesized netlists, and its bad case |
| `make bist-race` | the BIST start race bench on the RTL (`REVISION=revb` or `REVISION=revc` for revision B or C), which fails on release 1.0 and revision B as a listed miss |
| `make handoff`, `handoff-bad` | the hand-off views of both levels in `build/handoff/` (a revision's block in `build/handoff-revb/` or `build/handoff-revc/`), each read back, and broken copies seen to fail |

`make ci` runs the function checks of the top (`signoff run --only
lock,design,bench,coverage,mutants`), the lock, design and bench checks of
revisions B and C on their patched sources, revision C's BIST start race
bench, the tile's flow through placement with its
floorplan check, the equivalence of the placed tile with the RTL, the SLVT
share, the tile's flow to its views and the top's synthesis, the scan shift
through the routed tile's chains, `signoff run --early` on both levels, and
the four-state check on the RTL and on the synthesized netlists. Each check
of the project's own runs with its bad case. `.ci/run` calls it.

The views are rebuilt by `make signoff`, or by `make handoff` into
`build/handoff/` from the routed databases of `make tile-final tile-views
top-final` ([Integration, section Timing views](doc/integration.rst)).

The project needs `signoff`, the sign-off command that judges every level,
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Verilator,
KLayout and OpenROAD. The design tools that synthesize, place and route,
simulate and check equivalence, with their versions and the steps they run,
are listed in [tools/README.rst](tools/README.rst).

## Contents

| folder | holds |
|---|---|
| `rtl/` | the RTL of release 1.0: `tile/`, `top/`, and the wrappers in `lib/` |
| `eco/` | the patches of the RTL and the bench for revisions B and C |
| `model/` | the reference model of a pass's requests |
| `tb/` | the block testbench, the BIST start race bench, the four-state bench and the scan shift template |
| `sim/` | the project's model of the table macro |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, scan, clock and routing scripts by level, and the revisions' ECOs |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface manual, design review, scan description, integration notes, the ECO plans of revisions B and C, release notes |
| `runs/` | run table, run records, sign-off figures and pictures |
| `scripts/` | the project's own checks |
| `tests/` | cases and fault patches for the checks |
| `tools/` | everything that names the design tools |
