Tile, first placement
=====================

The 8-lane tile of commit 21ca6bb was floorplanned and placed with the
project's hooks (``make tile-place``, 4 threads, about 3 minutes): outline at
54% with every flop counted at its scan size, aspect 1.25, scan swap after the
floorplan and four chains stitched after the first global placement. Timing
is read at the slow corner with ideal clocks, 5% derates, 28 ps setup
uncertainty and the tile's port budgets.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core
     - 113.508 x 90.990 um (337 rows); die 115.668 x 93.150 um
   * - utilization at floorplan
     - 53.9% (cells over core, taps aside)
   * - placed cells
     - 33,464 (1,352 taps, 1,226 buffers from design-rule repair)
   * - scan
     - 4 chains of 2,734 or 2,735 flops, 31 lockup latches
   * - setup WNS, slow
     - +50.4 ps, TNS 0
   * - hold, fast
     - -10.0 ps, ``scan_in[0]`` to the first flop (repaired after the tree)
   * - global route trial
     - 21.7% of tracks used; 3 gcell edges over by 3 tracks, all with free
       tracks on other layers
   * - SLVT share
     - 2.1% of placed cells
   * - floorplan check
     - PASS, 14 items

The worst paths at placement::

   +50.4  scan_lockup_0_7 (falling edge) -> scan_out[0]
   +57.3  g_block[2].g_span[2].u_layer.element_out[49] ->
          g_block[2].g_span[1].u_layer.element_out[51]   24 cells
   +57 to +69  the same sort layer, other bits

The sort layer's 45-bit compare was built as a chain of OA222 and OA332
cells followed by the 42 swap multiplexers, because synthesis met its
estimate with that slower form. No path pointed at the RTL.

The chain-end lockup latch passes data after the falling edge, so with a
400 ps output budget the path to ``scan_out[2]`` missed by 124 ps in an
earlier try. The scan outputs' budget is the project's own and was set to
250 ps, since a scan pipeline flop stands in the channel beside the tile, and
the stitch now ends each chain near its pin.

Not run here: clock tree, hold repair, routing, extraction and sign-off.
