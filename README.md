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

<img src="runs/images/cuphea_lsc_routed.png" alt="Routed cuphea_lsc" height="720"> <img src="runs/images/lsc_tile_routed.png" alt="Routed lsc_tile" width="420">

The routed block, 157.8 x 795.7 um, with the tiles in one column and the
top's logic and tables in the strip east of it (run `top-route-42`), and the
routed tile, 115.7 x 93.2 um (run `tile-route-2`).

## Targets and results

Figures come from the commit named in the State section. Each row names the
run that made it; `runs/runs.csv` lists the runs and each has a record in
`runs/`. SS is the slow corner (0.63 V, 100 C), FF the fast one. The tables
have only a typical view, so every figure that rests on them is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 943 ps | tile +39.6 ps, top +31.4 ps, flat +38.6 ps | `tile-signoff-3`, `top-signoff-2`, `flat-2` |
| hold at FF | 0 ps | tile +9.8 ps, top +9.8 ps, flat +9.6 ps | `tile-signoff-3`, `top-signoff-2`, `flat-2` |
| clock insertion to any flop, 5% OCV | at most 600 ps | 592.6 ps (flat, SS, from the clk pin) | `flat-2` |
| skew across all tiles, 5% OCV and CRPR | at most 100 ps | 84.3 ps (flat, SS) | `flat-2` |
| latency, pass to first request | at most 16 cycles | 13 cycles | `top-signoff-2` (bench `latency`) |
| single-line stream, 1,024 passes | at most 1,024 cycles | 1,024 cycles | `top-signoff-2` (bench `stream`) |
| L1 port use, workload | at least 99% | 100% | `top-signoff-2` (bench `workload`) |
| tile size | plan 27,000 cells | 30,272 cells synthesized (LANES = 8, see `runs/lanes-and-first-synthesis.rst`) | `tile-signoff-3` |
| top size | plan 16,000 cells, ceiling 32,000 | 17,443 cells synthesized; 259,580 cells in all levels | `top-signoff-2` |
| tile utilization and aspect | 54%, 1 to 1.3 | 53.9% at floorplan, 1.24 | `tile-route-2` (floorplan check) |
| SLVT share | at most 28% of cells | tile 1.2%, top 4.7% (final netlists) | `tile-signoff-3`, `top-signoff-2` |
| static IR drop | 0.6% tile, 1.8% top | tile 0.19%, top 1.47% on VDD, 1.55% on VSS (bumps on a 50 um checkerboard) | `tile-signoff-3`, `top-signoff-2` |
| channels between tiles | at most 12 um | 6.21 um | `top-route-42` (floorplan check) |
| scan chains | 36, each within 10% of its level's mean | tile chains 2,734 and 2,735 flops, top chains 780 to 786; all 36 shift on the final netlists | `scan-2` |
| BIST on the final routed netlist | passes | bist, table and workload runs pass on all three seeds | `netsim-2` |
| coverage | 90% of lines and branches | tile 100% and 100%; top 100% and 100% (one exclusion with its reason) | `tile-signoff-3`, `top-signoff-2` |
| mutants | 26 of 30, 14 of 20 in control | tile 30 and 17; top 28 and 17 | `tile-signoff-3`, `top-signoff-2` |
| DRC and LVS | clean | tile and top clean (DRC on the windows that sign-off drew: 36 of 120 and 256 of 1,280) | `tile-signoff-3`, `top-signoff-2` |

## State

The figures come from the layouts of commit 1661429 and the runs that each
row names; later commits change documents, checks and CI only. Both levels
are signed off: the tile `lsc_tile` (SIGNOFF PASS, `tile-signoff-3`) and the
block `cuphea_lsc` (SIGNOFF PASS, `top-signoff-2`), each with its figures in
`runs/signoff.csv`. The RTL is frozen at commit b14bbbb; the last change, the
tile's T1 register, came from the lane inputs' timing at the top (record
`runs/top-signoff-1.rst`).

Closed: the specification, the interface manual and the design review; the
reference model, the RTL of both levels and the block testbench (eleven runs,
mutants and coverage in CI); the constraints of every mode; both levels from
synthesis to GDS with scan (36 chains), clock trees, grids fed at the bumps,
routing and ECO repair on the routed database; the tile's views, one corner a
session; a whole sign-off of each level; flat timing across the hierarchy;
the scan shift of all 36 chains and the BIST, table and workload runs on the
final netlists; the floorplan, channel, SLVT and four-state checks, each seen
to fail on a bad input; `make signoff`, which rebuilt both levels from a
clean clone of commit 305fabe to the same layouts and passed all 17 of its
steps (run `release-1`); CI, which passes on a clean clone of commit fc4cd53
(15 steps, about 13 minutes).

Open, each with a row in `signoff/pending`: the tile's clock insertion (222 ps
at its latest flop) and the trunk (312 to 321 ps to the tile pins) exceed the
plan's shares of 210 and 300 ps, while the block's limits of 600 ps insertion
and 100 ps skew are met at flat timing.

Known weaknesses:

- The DRC deck of sign-off runs on a sample of windows (256 of the top's
  1,280, 36 of the tile's 120); the others were not checked.
- The netlist simulations have no delays. They start every flop from a random
  value, because the TAP has no reset pin and stays unknown in four-state gate
  simulation; they are run from three seeds (bench) and one (shift).
- The four-state check of the RTL is optimistic where an unknown state meets a
  `case`: a copy of the RTL whose AHB state ignores `hresetn` still passes it.
  Its bad case therefore breaks a valid bit instead.
- The flat insertion has 7.4 ps of margin at SS; the top's own registers set
  it.
- Lane inputs are no longer the tightest paths, but the block's port budgets
  count from a reference register with no common-path credit to the tile pins
  (the top's first sign-off record).
- Five mutant survivors at the top and three at the tile are not seen at the
  ports by any stimulus the bench has found (`runs/top-signoff-2.rst`,
  `runs/tile-signoff-2.rst`).
- The eight tile and table instances of the top are written out, not
  generated, which the duplicate finder reports.
- LANES stays 8 against the plan's cell count (`runs/lanes-and-first-synthesis.rst`).

## Use

| command | does |
|---|---|
| `make ci` | the checks that CI runs, listed below; this is the project's test command |
| `make signoff` | both levels from a clean checkout to GDS, each level's whole sign-off, then the project's own checks on the final netlists; about two hours at 8 cores |
| `make tile-synth`, `tile-place`, `tile-cts`, `tile-route`, `tile-final`, `tile-views`, `tile-signoff` | the tile's flow, stage by stage, and its sign-off |
| `make top-synth`, `top-place`, `top-cts`, `top-route`, `top-final`, `top-signoff` | the top's flow and its sign-off, which needs the tile's sign-off first |
| `make flat-timing`, `block-scan-shift`, `block-bist-netlist`, `tile-scan-shift` | flat timing across the hierarchy and the simulations on the final netlists |
| `make flat-timing-bad`, `block-scan-shift-bad`, `block-bist-netlist-bad`, `tile-scan-shift-bad` | each of those checks seen to fail on a bad input |
| `make tile-check-floorplan`, `top-check-floorplan`, `vt-share-final`, `fourstate` | floorplan rules, the SLVT share and the four-state check |

`make ci` runs the function checks of the top (`signoff run --only
lock,design,bench,coverage,mutants`), the tile's flow through placement with
its floorplan check, the equivalence of the placed tile with the RTL, the
SLVT share, the tile's flow to its views and the top's synthesis, the scan
shift through the routed tile's chains, `signoff run --early` on both
levels, and the four-state check; each check of the project's own runs with
its bad case. `.ci/run` calls it.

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
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface manual, design review, scan description |
| `runs/` | run table, run records, sign-off figures and pictures |
| `scripts/` | the project's own checks |
| `tests/` | cases and fault patches for the checks |
| `tools/` | everything that names the design tools |
