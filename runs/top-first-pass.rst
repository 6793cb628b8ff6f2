Top, first pass from synthesis to routing
=========================================

The top ``cuphea_lsc`` of commit af2a819 and later (scan ports gated by the
qualified scan enable, ``hresetn`` an ordinary fabric input, strip stages on
the control wires) was synthesized with the tiles as macros of their routed
views and taken through placement, the project's clock trunk and tree,
routing and a repair round on the extracted wires. Figures are the flow's own
reports at the slow corner with 5% derates; the tables have only a typical
view, so every figure is an estimate. A whole sign-off of the top has not been
run.

Placement
---------

Early placements on a throw-away tile abstract settled the floorplan: the
platform's 10 um soft halo round every macro covered the west strip and the
tables' pins (WNS -121 ps), placement regions split the SM ports from their
logic and overflowed the strip (-405 ps), and the lane cells had to be held
on legal sites of the west strip, or lanes crossed a tile on M7. With a halo
of 0.54 um, no regions and the lane cells held firm, global routing was clean.

The routed tile's slow view carries its 635 ps of clock tree in its arcs.
With an ideal clock at the tile pin, a plain timer read that table far beyond
its range and showed -321 ps at ``u_tileN/lane_size[7]``.
``tile_clock.sdc`` now sets the tile pins 207 ps (the tile's mean insertion)
ahead of the top's registers before the tree.

A later synthesis (run 8) found ``scan_mode`` merged into the handshake logic
on a gate that ``scan_en`` does not reach, with a 1,462 ps slew, because the
flow's SDC held ``scan_mode`` and repair never buffered the net. The flow's SDC
now holds ``scan_en`` at 0, as func and bist do, and leaves ``scan_mode``
free.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - func setup (ps)
     - shift setup (ps)
     - hold, slow (ps)
   * - 5 (older RTL)
     - placement and repair
     - -250.1 (scan_out ports), +48.4 otherwise
     - +778
     - +14.4
   * - 9
     - placement and repair
     - +87.5
     - +304.2
     - +22.8
   * - 22
     - placement and repair, table abstract copy
     - +78.2
     - +303.4
     - +23.8

Run 9 synthesized to 17,727 cells and 3,196 registers in a 157.8 by
795.7 um die. The early sign-off on its placed DEF ended SIGNOFF PARTIAL
(lock, placement, exceptions, constrained and sdc, 31 of 31).

Clock tree and routing
----------------------

The committed trunk reached the tile pins at 378 to 392 ps, against the plan's
300 ps: about 0.44 ps/um over 700 um of M5 sets the insertion, and stronger or
weaker buffers moved it by -8 to +45 ps. Tap trees were padded to the latest
tap and a branch buffer beside each pair node brought the pins within 0.4 ps
of each other at the tree.

Detailed routing first left 2,681 faults within 0.1 um of the tables' pin
edges: the kit's abstract puts its M4 supply stripes 24 nm from the pin edge.
The flow reads a copy with the stripes and the M4 obstruction set back 0.3 um,
and sign-off names it.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - func setup (ps)
     - hold, FF (ps)
     - shift setup (ps)
   * - 23
     - global route
     - -9.3
     - -3.1
     - +105.8
   * - 24
     - final, extracted
     - +11.5
     - -12.0
     - +74.4
   * - 25
     - ECO repair on the routed database
     - +1.2
     - +3.6
     - +74.4

In run 24 the tile pins stood at 332 to 353 ps (20.5 ps apart) and the top's
registers at 519 to 566 ps, 199 ps after the mean pin. With the tile's 194 to
222 ps, the latest tile flop is about 575 ps from the entry, inside the
600 ps limit, but the spread between tiles is not yet measured flat. The
flow's static drop with the bump feed points was 1.1% on each rail, against
the top's 1.8%. A sign-off run of slack and electrical on run 24 failed hold
at FF by 15.6 ps on ``lane_size[55] -> u_tile2/lane_size[7]`` (29 endpoints)
and the port buffers of 8 ``scan_out`` ports; run 25's ECO stage buffered 14
output ports, added 677 hold buffers and routed 1,567 nets again with no
fault.

Not run yet: a whole sign-off of the top, flat timing across the hierarchy,
the top's scan chains 32 to 35.

Sign-off's slack, electrical and clocks checks on run 25's final layout
passed: setup +6.9 ps (the fabric-to-core crossing into
``u_core_regs.snapshot[30]`` under its 943 ps bound), hold +0.04 ps at FF
(``lane_size[65] -> u_tile2/lane_size[7]``), shift setup +134 ps, clock skew
48.9 ps, port skew 11.7 ps, clock slew 24.0 ps.

The lane inputs' hold has no margin. Port delays count from a strip
reference register, and the timer gives no common-path credit between that
register's clock path and the tile pin's, so the 5% derates cost the lanes
about 45 ps of setup at SS and 30 ps of hold at FF out of the 60 ps that the
block's 380 ps and the tile's 440 ps leave the top. A smaller tile lane
budget, a lane register at the top (one more cycle of latency, inside the
three spare) or a faster trunk on M7 are the choices for the next pass.
