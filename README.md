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

The routed block of revision D, 157.8 x 795.7 um, with the eight tiles in one
column along the west edge and the top's logic and tables in the strip east
of it.

## Targets and results

Revision D (release 1.3.1) is the revision handed over for use. It is built
from release 1.0's RTL with the patches of revisions B, C and D
(`eco/`), and its top is laid out by the top's own flow. The tile is release
1.0's, byte for byte. Release 1.0 and revisions B and C are no longer handed
over; the [Release notes](doc/release_notes.rst) give what each release
changed. The figures below are revision D's, from the runs named, each with a
record in `runs/` and a row in `runs/runs.csv`. SS is the slow corner (0.63
V, 100 C), FF the fast one. The tables have only a typical view, so every
figure that rests on them is an estimate.

| target | limit | revision D | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 943 ps | tile +42.9 ps, top +58.4 ps, flat +41.6 ps | `tile-signoff-8`, `revd-signoff-1`, `revd-flat-1` |
| hold at FF | 0 ps | tile +5.8 ps (a lane input against its budget), top +9.4 ps, flat +9.1 ps | `tile-signoff-8`, `revd-signoff-1`, `revd-flat-1` |
| clock insertion to any flop, 5% OCV | at most 600 ps | 508.5 ps at SS, 363.4 ps at FF (flat, from the clk pin) | `revd-flat-1` |
| skew across all tiles, 5% OCV and CRPR | at most 100 ps | 75.5 ps at SS, 60.4 ps at FF | `revd-flat-1` |
| clock shares of the plan | trunk 300 ps, tile 210 ps | trunk 271.6 to 282.1 ps, tile 191.2 ps at its latest register (SS, nominal) | `revd-route-1` (flow report), `tile-route-3` |
| latency, pass to first request | at most 16 cycles | 13 cycles | `revd-signoff-1` (bench `latency`) |
| single-line stream, 1,024 passes | at most 1,024 cycles | 1,024 cycles | `revd-signoff-1` (bench `stream`) |
| L1 port use, workload | at least 99% | 100% | `revd-signoff-1` (bench `workload`) |
| round-robin turns at each SM port | the specification's arbiter | at most 3 requests of the other tiles while a tile holds one, with `l1_req_ready` in one cycle of every 2 to 8 and at random | `revd-bench-1` (bench `fairness`) |
| tile size | plan 27,000 cells | 30,272 cells synthesized (LANES = 8, see `runs/lanes-and-first-synthesis.rst`) | `tile-signoff-8` |
| top size | plan 16,000 cells, ceiling 32,000 | 17,188 cells synthesized, 45,168 placed | `revd-signoff-1` |
| outline | tile at most 10,900 um2, block at most 127,000 um2 | 10,774 um2 and 125,550 um2 | `tile-signoff-8`, `revd-signoff-1` |
| tile utilization and aspect | 54%, 1 to 1.3 | 53.9% at floorplan, 1.24 | `tile-route-3` (floorplan check) |
| SLVT share | at most 28% of cells | tile 2.4% of 34,271 cells, top 5.2% of 45,168 (final netlists, SLVT clock cells included) | `revd-route-1` (`make vt-share-final`) |
| static IR drop | 0.6% tile, 1.8% top | tile 0.22% on VDD and 0.19% on VSS, top 1.50% on VDD and 1.56% on VSS (bumps on a 50 um checkerboard) | `tile-signoff-8`, `revd-signoff-1` |
| channels between tiles | at most 12 um | 6.21 um | `revd-route-1` (floorplan check) |
| scan chains | 36, each within 10% of its level's mean, a lockup latch at every change of clock domain or branch | tile chains 2,734 and 2,735 flops, top chains 782 to 789 with 8 lockup latches (one at each change of strip tap or clock and at each end); all 36 shift on the final netlists without delays and with the routed delays at SS and FF | `revd-route-1`, `revd-timed-1` |
| BIST on the final routed netlist | passes | BIST, BIST with a faulty table, table, `table_full`, `bist_ctrl_start`, `bist_ctrl_end` and workload runs pass on three seeds without delays, and all but workload pass with the routed delays at SS and at FF with no failed timing check (seed 1) | `release-6` |
| four-state after reset | no control output unknown | RTL, and synthesized netlists from every TAP state with the TAP reset before and after `rst_n` (32 runs) | `fourstate-2` |
| coverage | 90% of lines and branches | tile 100% and 100%, top 100% and 100% | `tile-signoff-8`, `revd-signoff-1` |
| mutants | 26 of 30, 14 of 20 in control | tile 30 and 20, top 29 and 17 | `tile-signoff-8`, `revd-signoff-1` |
| DRC and LVS | clean | tile and top clean in the flow's deck on the windows of 10 um that sign-off chooses (36 of the tile's 120, 256 of the top's 1,280), and in LVS of the whole GDS | `tile-signoff-8`, `revd-signoff-1` |

## Signed off and open

Commit 022a9b6 is release 1.3.1, revision D. Run `release-6` cloned it into
an empty folder and ran `make signoff SIGNOFF_OPTIONS=--release`
(`runs/release-6.rst`). It rebuilt the layouts of `tile-route-3` and
`revd-route-1` byte for byte, `lsc_tile` and `cuphea_lsc` each give SIGNOFF
PASS with the release bars, and all 47 steps passed in 1 h 32 min: the
project's own checks on the final netlists and layouts, the timed BIST-bench
and shift runs at SS and FF, the hand-off views and every bad case.
Revision D is signed off in full. Release 1.3.1 has release 1.3's RTL,
constraints and layouts; it changes the block bench's placement of a timed
`CTRL` write and the start of the timed runs (`runs/timed-mend-1.rst`). The
commits after 022a9b6 change documents and run records only. CI passed on a
clean clone of da47907 (19 steps, none failed, 924 s of steps).

Open: nothing.

The [Release notes](doc/release_notes.rst), section Known weaknesses, list
what revision D still lacks and where it was found.

## Use

| command | does |
|---|---|
| `make ci` | the checks that CI runs, listed below, which are the project's test command |
| `make signoff` | both levels from a clean checkout to GDS, each one's whole sign-off, then the project's own checks on the final netlists and layouts, the timed runs and the hand-off views, with independent steps side by side. `SIGNOFF_OPTIONS=--release` applies the release bars, and logs and a schedule go to `build/signoff-logs/` |
| `make top-sources` | revision D's sources in `build/revd/src/`: release 1.0's `rtl/` and `tb/` with the patches of `eco/revb/`, `eco/revc/` and `eco/revd/` |
| `make tile-synth`, `tile-place`, `tile-cts`, `tile-route`, `tile-final`, `tile-views`, `tile-signoff` | the tile's flow, stage by stage, and its sign-off |
| `make top-synth`, `top-place`, `top-cts`, `top-route`, `top-final`, `top-signoff` | the top's flow and its sign-off, which needs the tile's sign-off first |
| `make tile-extract`, `top-extract` | sign-off's parasitics check alone, which writes the final netlist and parasitics that the checks below read, into `build/extract/` |
| `make flat-timing`, `block-scan-shift`, `block-bist-netlist`, `tile-scan-shift` | flat timing across the hierarchy and the simulations on the final netlists |
| `make flat-timing-bad`, `block-scan-shift-bad`, `block-bist-netlist-bad`, `tile-scan-shift-bad` | each of those checks seen to fail on a bad input |
| `make tile-check-floorplan`, `top-check-floorplan`, `vt-share-final`, `fourstate` | floorplan rules, the SLVT share and the four-state check |
| `make block-delays`, `block-scan-shift-timed`, `block-bist-timed` | delay files of the block at SS and FF from the final parasitics, and the shift and BIST runs with them (`block-bist-timed-SS-table` and the like run one run at one corner) |
| `make block-delays-bad`, `block-scan-shift-timed-bad`, `block-bist-timed-bad`, `block-bist-timed-watch-bad`, `block-bist-timed-lead-bad`, `tile-scan-shift-timed-bad` | each timed run, the judgement of the watched flop's checks and the timed shell's check that each delayed clock starts low, seen to fail on a bad input |
| `make bench-cycles-bad` | the block bench's check that no clock cycle is shorter than its rated period, seen to fail on the CTRL write placement of release 1.3 |
| `make fourstate-netlist`, `fourstate-netlist-bad` | the four-state check on the synthesized netlists, with the TAP reset before and after `rst_n`, and its bad case |
| `make bist-race` | the BIST start race bench on revision D's RTL |
| `make handoff`, `handoff-bad` | the hand-off views of both levels in `build/handoff/`, each read back, and broken copies seen to fail |

`make ci` runs the function checks of the top (`signoff run --only
lock,design,bench,coverage,mutants`), the BIST start race bench, the bench's
clock check on a bench that breaks it, the tile's
flow through placement with its floorplan check, the equivalence of the
placed tile with the RTL, the SLVT share, the tile's flow to its views and
the top's synthesis, the scan shift through the routed tile's chains,
`signoff run --early` on both levels, and the four-state check on the RTL and
on the synthesized netlists. Each check of the project's own runs with its
bad case. `.ci/run` calls it.

The ECO builds of revisions B and C (`revb.mk`, `revc.mk`, `flow/cuphea_lsc_revb/`,
`flow/cuphea_lsc_revc/`, the ECO procedures in `flow/cuphea_lsc/` and their
sign-off configurations) stay in the tree, outside the build and CI; they run
at commit 7cc546a, which builds release 1.0 and revisions B and C.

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
| `eco/` | the patches of the RTL and the bench for revisions B, C and D |
| `model/` | the reference model of a pass's requests |
| `tb/` | the block testbench, the BIST start race bench, the four-state bench and the scan shift template |
| `sim/` | the project's model of the table macro |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, scan, clock and routing scripts by level, and the ECOs of revisions B and C |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface manual, design review, scan description, integration notes, the ECO plans of revisions B and C, release notes |
| `runs/` | run table, run records, sign-off figures and pictures |
| `scripts/` | the project's own checks |
| `tests/` | cases and fault patches for the checks |
| `tools/` | everything that names the design tools |
