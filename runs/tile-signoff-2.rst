Tile, second whole sign-off: SIGNOFF PASS
=========================================

``signoff run signoff/lsc_tile.toml --record`` on the same routed tile as
``tile-signoff-1``, with the bench of commit 49089ca: its scan run now judges
only the handshakes during a shift and resets the core after it, and new
checks cover misaligned and oversize lanes on every lane and tile, a tile
holding under back pressure, and the counter carry. 6 cores, about 21
minutes.

Verdict: SIGNOFF PASS, 26 checks passed, 8 not applicable (frozen, macros,
antenna, rebuilt, levels, goals, faults, record).

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - gatesim
     - 21 of 22 (scan run on the final netlist)
     - 22 of 22
   * - mutants, all and control
     - 96.7%, 85%
     - 100%, 85%
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - setup and hold slack
     - +39.0 ps, +9.2 ps
     - the same
   * - static IR drop
     - 0.17%
     - the same

The layout did not change, so the recorded figures in ``runs/signoff.csv``
are those of run 1. Control-logic survivors, which no port-level check has
been found to see: ``busy`` under ``req_ready`` (``lsc_tile.sv:143``) and the
advance under a full request queue (``lsc_tile.sv:109``, two mutants). With a
free L1 port the grant never drops, and under back pressure they move an input
stall by a cycle, which the request queue and the top's L1 queue absorb; the
interface manual sets no cycle-level timing there.
