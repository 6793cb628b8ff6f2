Tile, third whole sign-off: SIGNOFF PASS
========================================

The tile's RTL changed once after its second sign-off. A lane input passed
the skid select, the size compare and a 42-bit select before the T1
register, so the tile's Liberty view asked for a lane bit 156 to 220 ps
before its clock pin (``lane_size[7]``, slow view, by input slew). At the
top, the 5% derates on the unshared clock paths of the port reference and
the tile pin then left the lanes a few picoseconds between setup and hold
(the top's first sign-off record). T1 now registers the line tag and the
inactive flag side by side, and the all-ones key of an inactive lane is
formed after the register. The registers hold the same values as before.

The tile was taken from synthesis to GDS and views again (run
``tile-route-2``, about 3 minutes at 4 threads) and signed off whole with
``--record`` (run ``tile-signoff-3``, 5 cores, about 33 minutes beside the
top's run).

.. list-table::
   :header-rows: 1

   * - figure
     - ``tile-signoff-2``
     - ``tile-signoff-3``
   * - synthesized cells
     - 30,214
     - 30,272
   * - setup at SS, hold at FF (sign-off)
     - +39.0 ps, +9.2 ps
     - +39.6 ps, +9.8 ps
   * - lane_size[7] setup arc of the slow view, fastest to slowest slew
     - 156 to 220 ps
     - 61 to 141 ps
   * - lane_size[7] hold arc of the fast view
     - 47 to 105 ps
     - 39 to 112 ps
   * - clock insertion (flow's report, SS, no derates)
     - 194 to 222 ps
     - 195 to 222 ps, skew 26.9 ps
   * - power
     - 4.36 mW
     - 4.47 mW
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants, all and control
     - 100%, 85%
     - 100%, 85%, with the same three control survivors

Verdict: SIGNOFF PASS, 26 checks passed; frozen, macros, antenna, rebuilt,
levels, goals, faults and record not applicable (record, because the run
wrote the row). A first run of the same layout without ``--record`` failed
only record: power 4.47 mW against the 4.36 mW of the previous row, 2.6%
apart.

The scan shift test on the new final netlist passed (chains of 2,734 and
2,735 flops with 8, 12, 6 and 5 lockup latches), and so did the tile's
floorplan check.

The insertion is still 12 ps over the plan's 210 ps for the tile. The
block's insertion and skew limits are judged by the flat timing of the
whole block instead (the top's second sign-off record).
