Tile, first clock tree, route and sign-off groups
=================================================

The placed tile of ``tile-first-placement`` was taken through the clock tree,
repair, global and detailed routing to the final DEF, GDS and netlist, and
its timing views were written one corner a session. The sign-off groups were
then run one at a time, because the block testbench did not build yet.

Clock tree
----------

The first tree (BUFx12 LVT throughout, the RTL's ICGx1) reached 231 to
262 ps, 52 ps over the tile's budget of 210 ps. The clock pin is at the
southwest corner, the fifteen clock gates sit at the north edge beside their
enable logic, and the latest branch is seven stages deep. Tree settings were
compared on the placement (estimated wires, slow corner, no derates):

.. list-table::
   :header-rows: 1

   * - buffers
     - gates
     - insertion (ps)
     - skew (ps)
   * - BUFx12
     - ICGx1
     - 230.8 to 262.4
     - 31.6
   * - BUFx12, 16f, 24, root BUFx24
     - ICGx1
     - 218.7 to 248.1
     - 29.4
   * - same
     - ICGx4
     - 208.2 to 243.3
     - 35.1
   * - same, 150 um between buffers (kept)
     - ICGx4
     - 214.9 to 237.3
     - 22.5
   * - INVx8, 11, 13 alone
     - ICGx1
     - 285.7 to 313.5
     - 27.8

Moving the gates to their registers or relaxing the slew aim gained 5 ps or
less. The tree stays six stages deep from a corner pin.

Scan outputs
------------

Global routing reported the four ``scan_out`` ports without a buffer. The
stitch rewired them to the last lockup latch after the port buffers were
placed and pruned the old buffer. The stitch now puts a BUFx2 at the foot of
each pin. A later sign-off run also showed that each lockup latch's output
net had the latch's own name, which a flat netlist cannot hold; the nets are
now named ``scan_lockup_C_N_output``.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - insertion, slow, nominal (ps)
     - notes
   * - clock tree
     - +12.4
     - +10.0
     - 206.0 to 237.3
     - 1,550 hold buffers
   * - global route
     - +28.8
     - +10.0
     - 206.2 to 239.9
     - 0 overflow after two extra rounds, tightest area 84%
   * - detailed route, extracted
     - +33.3
     - +9.5
     - 194.2 to 221.6
     - 0 violations, M1 to M6
   * - sign-off timing group
     - +39.0
     - +9.2
     - mean 206.7
     - skew 20.4 ps, clock slew 36.2 ps at typical

Sign-off groups on the final files, each alone with 8 cores::

   timing   PASS  parasitics, electrical, slack, corners, exceptions,
                  constrained, clocks, sdc
   logic    PASS  size, structure (31 listed lockup latches), crossings,
                  equiv, rtl
   decks    PASS  drc (0 violations; 15,911 stock markers in 10 rules),
                  lvs
   layout   FAIL  placement, grid, routing PASS; power, ir ERROR
                  (the bench did not build)

Cell area is 6,006 um2 at 58.5% utilization, with 168,716 um of signal wire
and no router violation. The tile's insertion is 221.6 ps at its latest
register against the plan's 210 ps. With the top's 300 ps trunk that is
522 ps nominal and about 548 ps derated, inside the 600 ps limit, but it
takes most of the skew margin across tiles, which only the flat timing of the
whole block can tell. Not run: the function group, power and drop, and the
project group.
