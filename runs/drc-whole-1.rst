DRC of the whole die
====================

Sign-off's DRC judges a sample of windows: 36 of the tile's 120 and 256 of
the top's 1,280. ``make tile-drc`` and ``make top-drc`` (``drc.mk``) run the
flow's own KLayout deck for the platform on the whole final GDS of a level,
at ``DRC_THREADS`` (4) threads, within two hours and 20 GB. The run's copy of
the deck takes that thread count in place of its own eight, and the run's
copy of the GDS adds the pin shapes, which the layer map keeps on another
datatype, to the drawn metal. ``scripts/drc_summary.py`` counts the markers
by rule and fails on any marker of a rule outside those that the flow's stock
design breaks, on a report that is missing, cut short or of another top cell,
and names the rules that did not run.

Stock rules
-----------

The stock design of the platform, built by the stock flow with the router
(``make drc-gcd``), breaks seven rules: GATE.S.1 (11 markers), M4.S.5 (8),
V1.S.4 (5), LIG.S.4-5 (3), V5.M6.AUX.2 (3), V4.M5.AUX.2 (2) and V2.M3.AUX.2
(1), in 28 to 33 s. The deck's grid section is switched off in the deck
itself, so five rules never run.

The tile
--------

No run of the tile finished. Each was stopped by hand or by its time limit,
beside other runs: four in run ``drc-whole-1`` at 4 threads, and runs
``drc-2`` and ``drc-3``.

.. list-table::
   :header-rows: 1

   * - run
     - stopped after
     - peak memory
     - where it stood
   * - whole deck, deep mode
     - 39 min 51 s
     - 13.1 GB, growing 0.3 GB a minute
     - ACTIVE.LUP.1, 31 min on that one step
   * - whole deck, tiles of 100 um
     - 12 min
     - 7.5 GB
     - GATE.AUX.2
   * - deep, ACTIVE.LUP.1 left out
     - 64 min
     - 4.0 GB
     - the V0 rules, about half the deck
   * - deep, from M2.W.1 on
     - 23 min
     - 4.0 GB
     - V2.M2.EN.1
   * - tiles of 20 um with 2 um borders, 5 threads, ACTIVE.LUP.1 left out (``drc-2``)
     - 52 min
     - 2.6 GB
     - WELL.GATE.EX.2, 37 min on that one step
   * - deep, from M2.W.1 on, 5 threads (``drc-3``)
     - 2 h (the run's time limit)
     - 4.9 GB
     - V1.AUX.1, 24 of the 151 rules from M2.W.1 on

The fifth run (``drc-2``, ``make tile-drc DRC_TILES="20 2" DRC_THREADS=5``)
tried small tiles, so that five threads share the work. Its memory stayed
low, but the well and gate steps were no faster than in deep mode, and it
was stopped by hand before the first third of the deck. The sixth
(``drc-3``) left out every rule ahead of the metal, as the fourth had, and
ran at 5 threads into the two-hour limit. The deck's deep mode kept one
thread busy on most steps, and it was still in the M3 and V1 rules.

Every step that touches the cells' own layers (well, active, gate, V0, M1
and V1) takes 11 minutes or more on the tile in deep mode. The top holds
eight tiles and its own logic, so it was not started. The whole-die DRC of
both levels therefore stays open, with sign-off's sampled windows as the only
DRC that passed on the final layouts.

Bad case
--------

``make drc-bad`` draws a small layout with an M2 wire under the least width
and two M3 wires too close; the summary fails on exactly M2.W.1 and M3.S.1.
A missing report, a report cut short and a report of another top cell each
fail too. The first form of the bad layout, two 18 nm M3 wires of equal
length 10 nm apart, raised no M3 marker: M3.S.1 passes a gap whose ends touch
an edge under 36 nm, and the M1 and M2 rules are written alike. The tables
have no layout in the GDS, so no deck sees their metal.

Withdrawn
---------

The stage was withdrawn in release 1.0.1, because it repeated sign-off's DRC
check, with the same deck judged against the rules that a stock block
breaks. Its runs decided nothing about the layouts. ``drc.mk``, its
scripts, the bad case and the row in the pending list were removed, and
this record is kept as the account of what was run.
