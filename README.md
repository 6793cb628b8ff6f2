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

Every figure comes from release 1.0, commit e352be0, rebuilt from a clean
clone by `make signoff SIGNOFF_OPTIONS=--release` as run `release-1`
(`runs/release-1.rst`), unless its row names another run. `runs/runs.csv`
lists the runs and each has a record in `runs/`. SS is the slow corner
(0.63 V, 100 C), FF the fast one. The tables have only a typical view, so
every figure that rests on them is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 943 ps | tile +42.9 ps, top +49.8 ps, flat +38.4 ps | `release-1` |
| hold at FF | 0 ps | tile +5.8 ps (a lane input against its budget), top +9.5 ps, flat +9.1 ps | `release-1` |
| clock insertion to any flop, 5% OCV | at most 600 ps | 514.0 ps at SS, 367.3 ps at FF (flat, from the clk pin) | `release-1` |
| skew across all tiles, 5% OCV and CRPR | at most 100 ps | 79.7 ps at SS, 63.8 ps at FF | `release-1` |
| clock shares of the plan | trunk 300 ps, tile 210 ps | trunk 272.8 to 282.8 ps, tile 191.2 ps at its latest register (SS, nominal) | `release-1` (flow reports) |
| latency, pass to first request | at most 16 cycles | 13 cycles | `release-1` (bench `latency`) |
| single-line stream, 1,024 passes | at most 1,024 cycles | 1,024 cycles | `release-1` (bench `stream`) |
| L1 port use, workload | at least 99% | 100% | `release-1` (bench `workload`) |
| tile size | plan 27,000 cells | 30,272 cells synthesized (LANES = 8, see `runs/lanes-and-first-synthesis.rst`) | `release-1` |
| top size | plan 16,000 cells, ceiling 32,000 | 17,668 cells synthesized; 259,844 synthesized in all levels | `release-1` |
| outline | tile at most 10,900 um2, block at most 127,000 um2 | 10,774 um2 and 125,550 um2 | `release-1` |
| tile utilization and aspect | 54%, 1 to 1.3 | 53.9% at floorplan, 1.24 | `release-1` (floorplan check) |
| SLVT share | at most 28% of cells | tile 2.4% of 34,271 cells, top 5.0% of 46,567 (final netlists, SLVT clock cells included) | `release-1` |
| static IR drop | 0.6% tile, 1.8% top | tile 0.22% on VDD, 0.19% on VSS; top 1.62% on VDD, 1.57% on VSS (bumps on a 50 um checkerboard) | `release-1` |
| channels between tiles | at most 12 um | 6.21 um | `release-1` (floorplan check) |
| scan chains | 36, each within 10% of its level's mean | tile chains 2,734 and 2,735 flops, top chains 780 to 786; all 36 shift on the final netlists, without delays and with the routed delays at SS and FF | `release-1` |
| BIST on the final routed netlist | passes | BIST, table and workload runs pass on three seeds without delays, and the BIST and table runs with the routed delays at SS and FF; since b61aace also a BIST run with a faulty table, without delays and with them | `release-1`, `watch-2` |
| coverage | 90% of lines and branches | tile 100% and 100%; top 100% and 100% (one exclusion with its reason at the release, none since b61aace) | `release-1`, `post-bench-1` |
| mutants | 26 of 30, 14 of 20 in control | tile 30 and 20; top 29 and 16 at the release, 29 and 17 since commit b61aace | `release-1`, `post-bench-1` |
| DRC and LVS | clean | tile and top clean in the flow's deck on the windows of 10 um that sign-off chooses, 36 of the tile's 120 and 256 of the top's 1,280, and in LVS of the whole GDS | `release-1` |

## Release 1.0.1

Release 1.0.1 is commit COMMIT-1.0.1. It changes documents and build targets
only. Its layouts, RTL and figures are those of release 1.0 (run
`release-1`, commit e352be0). The whole-die DRC stage is withdrawn, because
it repeated the DRC check that sign-off makes, and its runs decided nothing
about the layouts (`runs/drc-whole-1.rst`). Its make targets, scripts, bad
case and row in `signoff/pending` are removed. The aim of flat margins no
worse than before the clock change (`runs/clock-insertion.rst`) is no longer
listed as open, because it was a goal of the clock work, not a limit of the
specification. The flat figures stay in the table with their runs.

The released RTL is locked. `signoff run --only lock` compares `rtl/` with
the locked copy, so `rtl/` stays byte for byte as released.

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

Nothing is open for release 1.0.1.

The views are rebuilt by `make signoff`, or, from the routed databases of
`make tile-final tile-views top-final`, by `make handoff` into
`build/handoff/` (doc/integration.rst, section Timing views).

Known weaknesses:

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

## Use

| command | does |
|---|---|
| `make ci` | the checks that CI runs, listed below; this is the project's test command |
| `make signoff` | both levels from a clean checkout to GDS, each level's whole sign-off, then the project's own checks on the final netlists and layouts, the timed runs and the hand-off views; `SIGNOFF_OPTIONS=--release` applies the release bars; about three hours at 8 cores |
| `make tile-synth`, `tile-place`, `tile-cts`, `tile-route`, `tile-final`, `tile-views`, `tile-signoff` | the tile's flow, stage by stage, and its sign-off |
| `make top-synth`, `top-place`, `top-cts`, `top-route`, `top-final`, `top-signoff` | the top's flow and its sign-off, which needs the tile's sign-off first |
| `make flat-timing`, `block-scan-shift`, `block-bist-netlist`, `tile-scan-shift` | flat timing across the hierarchy and the simulations on the final netlists |
| `make flat-timing-bad`, `block-scan-shift-bad`, `block-bist-netlist-bad`, `tile-scan-shift-bad` | each of those checks seen to fail on a bad input |
| `make tile-check-floorplan`, `top-check-floorplan`, `vt-share-final`, `fourstate` | floorplan rules, the SLVT share and the four-state check |
| `make block-delays`, `block-scan-shift-timed`, `block-bist-timed` | delay files of the block at SS and FF from the final parasitics, and the shift and BIST runs with them |
| `make block-delays-bad`, `block-scan-shift-timed-bad`, `block-bist-timed-bad`, `block-bist-timed-watch-bad`, `tile-scan-shift-timed-bad` | each timed run, and the judgement of the watched flop's checks, seen to fail on a bad input |
| `make fourstate-netlist`, `fourstate-netlist-bad` | the four-state check on the synthesized netlists, and its bad case |
| `make handoff`, `handoff-bad` | the hand-off views of both levels in `build/handoff/`, each read back; broken copies seen to fail |

`make ci` runs the function checks of the top (`signoff run --only
lock,design,bench,coverage,mutants`), the tile's flow through placement with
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
| `rtl/` | the RTL: `tile/`, `top/`, and the wrappers in `lib/` |
| `model/` | the reference model of a pass's requests |
| `tb/` | the block testbench, the four-state bench and the scan shift template |
| `sim/` | the project's model of the table macro |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, scan, clock and routing scripts by level |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface manual, design review, scan description |
| `runs/` | run table, run records, sign-off figures and pictures |
| `scripts/` | the project's own checks |
| `tests/` | cases and fault patches for the checks |
| `tools/` | everything that names the design tools |
