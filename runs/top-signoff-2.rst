Top, second whole sign-off: SIGNOFF PASS
========================================

``signoff run signoff/cuphea_lsc.toml --record`` (run ``top-signoff-2``, 10
cores, 2,400 s, most of it in DRC) judged the top of run ``top-route-42``:
commit 1661429, with the tile of ``tile-signoff-3``, the top's scan chains 32
to 35, the table grid, the shift repair that keeps functional periods and the
pair nodes driving the tile pins. The tile's own run had passed before this
one started; a top run started beside it (``top-signoff-1b``) failed only the
levels check, which read the tile's folder while the tile's run had emptied
it.

Verdict: SIGNOFF PASS, 30 checks passed; frozen, antenna, rebuilt and record
not applicable (record, because the run wrote the rows).

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  crossings    12 of 12 items passed
   PASS  coverage     4 of 4 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  clocks       33 of 33 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 256 of the die's 1280 windows; --seed draws others
   PASS  levels       1 of 1 items passed
   PASS  faults       1 of 1 items passed
   SIGNOFF PASS cuphea_lsc: 30 passed; not applicable: frozen, antenna, rebuilt, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-whole-1``
     - ``top-signoff-2``
   * - setup at SS (func, bist), hold at FF
     - +6.9 ps, +0.04 ps
     - +31.4 ps, +9.8 ps
   * - shift setup at SS, shift hold at FF
     - +133.8 ps, +0.04 ps
     - +181.9 ps, +9.8 ps
   * - clock skew (the top's registers), port skew, clock slew
     - 48.9 ps, 11.7 ps, 24.0 ps
     - 60.1 ps, 27.6 ps, 26.1 ps
   * - static drop, VDD and VSS
     - 1.84%, 1.82%
     - 1.47%, 1.55%
   * - synthesized cells, registers
     - 17,711, 3,196
     - 17,443, 3,196
   * - cells in all levels
     - 259,384
     - 259,580
   * - coverage, lines and branches
     - 99.1%, 99.0%
     - 100%, 100% (2 of 411 points excluded with their reason)
   * - mutants, all and control
     - 93%, 85%
     - 93% (28 of 30), 85% (17 of 20)
   * - power (workload run)
     - 105.0 mW
     - 105.9 mW

The DRC deck runs on a sample of windows, as sign-off draws them: 256 of the
top's 1,280 and 36 of the tile's 120. Windows outside the draw were not
checked. The tables have only a typical Liberty view, so every path that
touches them is an estimate.

Mutant survivors: ``owner_d`` of SM 1's arbiter (arbitration order is free
by the interface manual), the reset of SM 1's ``pt_free_read`` under port
0's reset (both ports reset from the same pipeline), the reset value of SM
0's ``owner`` (any value is a legal first grant), a table read-valid stuck
at 1 and ``rd1_valid & rd1_own`` stuck at 1 (reads of the idle table output
that no port shows). None is seen at the ports by a legal stimulus that the
bench has found.

Flat timing (run ``flat-2``)
----------------------------

``make flat-timing`` on the final netlists and parasitics of
``tile-signoff-3`` and ``top-signoff-2``, 5% derates and CRPR, one session a
mode and corner (about 40 s and 1.7 GB each):

.. code-block:: text

   mode   corner  setup  hold  insertion  skew  scan hold  verdict
   func   SS      38.6   26.0  592.6      84.3  -          pass
   func   FF      229.9  9.8   391.0      63.0  -          pass
   shift  SS      126.8  26.0  592.6      84.3  26.0       pass
   shift  FF      735.3  9.6   391.0      63.0  9.6        pass
   bist   SS      38.6   26.0  592.6      84.3  -          pass
   bist   FF      229.9  9.8   391.0      63.0  -          pass

Insertion counts from the ``clk`` pin: its latest flop is the top's
``pass_enable[4]`` at 592.6 ps. Skew is taken over every flop of the eight
tiles: 84.3 ps between ``u_tile2`` and ``u_tile7``, after 23.6 ps of
common-path credit from ``clock_root``. The run before the pair nodes drove
the tile pins (``flat-1``, on ``top-signoff-1b``) failed insertion with the
latest tile flop at 606.9 ps. ``make flat-timing-bad`` failed, as it must, on
a tile clock behind four delay cells, on missing and cut-short tile
parasitics and on a tile netlist that does not link.

Simulations on the final netlists
---------------------------------

``make block-scan-shift`` (run ``scan-2``) shifted all 36 chains through the
top's and the tiles' final netlists after loading ``SCAN_CFG`` through the
TAP: every chain returned its pattern with its file's length and polarity.
``make block-bist-netlist`` (run ``netsim-2``) passed the bench's bist, table
and workload runs on the same netlists from three random starts. The bad
cases failed as they must: chains 8, 9, 23, 32, 33 and 34 of a broken copy,
and BIST reporting table 3 alone for a stuck read bit.

Neither simulation has delays. The tile's own shift test has a timed form
(``tile-scan-shift-timed``), the block's has none, and the shift paths at the
top are judged by sign-off's shift mode and flat timing alone.

Rebuild from a clean checkout (run ``release-1``)
-------------------------------------------------

``make signoff SIGNOFF_JOBS=10`` on a fresh clone of commit 305fabe, with an
empty home folder, rebuilt both levels from the RTL and ran every step in
4,152 s: 17 steps, none failed. The tile's DEF and the top's synthesized
netlist and DEF came out byte for byte equal to those signed off above (the
GDS differ only in their time stamps). Both whole runs ended in SIGNOFF PASS
with their record checks passing against ``runs/signoff.csv`` (tile 27
checks, top 31), and flat timing gave the table above to the tenth of a
picosecond.

.. code-block:: text

   signoff: tile-signoff pass in 1180 s
   signoff: top-signoff pass in 2404 s
   signoff: flat-timing pass in 70 s
   signoff: block-scan-shift pass in 10 s
   signoff: block-bist-netlist pass in 37 s
   signoff: 17 steps, 0 failed, logs in build/signoff-logs
