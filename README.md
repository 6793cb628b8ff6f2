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

![Routed lsc_tile](runs/images/lsc_tile_routed.png)

The routed tile, 115.7 x 93.2 um (run `tile-route-1`).

## Targets and results

Figures come from the commit named in the State section. Each row names the
run that made it; `runs/runs.csv` lists the runs and each has a record in
`runs/`. SS is the slow corner (0.63 V, 100 C), FF the fast one. Figures of
the top rest on the tables' typical-only view and the tile's abstract, so
they are estimates.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 943 ps | tile +39.0 ps (sign-off); top +78.2 ps at placement, +6.9 ps routed (sign-off's slack check alone) | `tile-signoff-2`, `top-place-22`, `top-route-25` |
| hold at FF | 0 ps | tile +9.2 ps (sign-off); top +0.04 ps routed (sign-off's slack check alone) | `tile-signoff-2`, `top-route-25` |
| latency, pass to first request | at most 16 cycles | 13 cycles | `tile-signoff-2` (bench `latency`) |
| single-line stream, 1,024 passes | at most 1,024 cycles | 1,024 cycles | `tile-signoff-2` (bench `stream`) |
| L1 port use, workload | at least 99% | 100% | `tile-signoff-2` (bench `workload`) |
| tile size | plan 27,000 cells | 30,214 cells, 4,766 um2 synthesized | `tile-synth-1` |
| top size | plan 16,000 cells | 17,727 cells synthesized | `top-place-9` |
| tile utilization and aspect | 54%, 1 to 1.3 | 53.9% at floorplan, 1.25 | `tile-place-1` |
| SLVT share | at most 28% of cells | 2.1% (placed tile) | `tile-place-1` |
| clock insertion to any flop | at most 600 ps | top registers 519 to 566 ps; tile pins 332 to 353 ps plus the tile's 194 to 222 ps (flow's report, not flat) | `top-route-24`, `tile-route-1` |
| skew across all tiles | at most 100 ps | not measured flat; top registers 48.9 ps, tile pins 20.5 ps apart | `top-route-25` |
| static IR drop | 0.6% tile, 1.8% top | tile 0.17% (sign-off); top 1.1% (flow's estimate) | `tile-signoff-2`, `top-route-24` |
| scan chains | 36, each within 10% of its level's mean | tile chains 2,734 or 2,735 flops; shift test passes; top chains not stitched | `tile-place-1` |
| coverage | 90% of lines and branches | 100% and 100% of the tile's RTL | `tile-signoff-2` |
| mutants | 85% of 30, 70% of 20 in control | tile 100% and 85%; top passes both bars | `tile-signoff-2`, CI |
| DRC and LVS | clean | tile clean; top not run | `tile-signoff-2` |

## State

The figures are those of commit 507947c. The tile `lsc_tile` is signed off; the block is not, since the top has not passed a whole sign-off run.

Closed: the specification, the interface manual and the design review; the
reference model, the RTL of both levels and the block testbench (eleven runs,
all passing, with mutants in CI); the constraints of every mode; the tile
taken to GDS and signed off (SIGNOFF PASS, `tile-signoff-2`); the top taken through placement, its clock trunk and
routing to a final DEF and GDS, with sign-off's slack, electrical and clocks
checks passing on it; the scan shift test through the tile's four chains;
CI, which passes on this commit.

Open, each with a row in `signoff/pending`: a whole sign-off run of the top;
the flat timing script that measures insertion and skew across the hierarchy;
the top's scan chains 32 to 35; BIST on the top's final netlist; the tile's
clock insertion against its plan budget. The lane inputs' hold at the top has
no margin (`runs/top-first-pass.rst`). RTL freeze has not been declared.

## Use

| command | does |
|---|---|
| `make ci` | the checks that CI runs, listed below; this is the project's test command |
| `make tile-synth`, `tile-place`, `tile-cts`, `tile-route`, `tile-final`, `tile-views` | the tile's flow, stage by stage |
| `make top-synth`, `top-place` | the top's flow |
| `signoff run signoff/lsc_tile.toml` | sign-off of the tile, then of `signoff/cuphea_lsc.toml` |

`make ci` runs the function checks of the top (`signoff run --only
lock,design,bench` and mutants), the tile's flow through placement with its
floorplan check, the equivalence of the placed tile with the RTL, the SLVT
share, and `signoff run --early` on both levels. `.ci/run` calls it.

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
| `tb/` | the block testbench and the four-state bench |
| `sim/` | the project's model of the table macro |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, scan, clock and routing scripts by level |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface manual, design review, scan description |
| `runs/` | run table, run records and pictures |
| `scripts/` | the project's own checks |
| `tests/` | cases and fault patches for the checks |
| `tools/` | everything that names the design tools |
