Clock insertion with margin
===========================

Flat timing of the signed-off layouts (run ``flat-2``) put the block's
latest register 592.6 ps after the clk pin at SS with derates, 7.4 ps inside
the limit of 600 ps. The trunk reached the tile pins at 312 to 321 ps against
the plan's 300 ps, and a tile's latest register lay 222 ps behind its pin
against the plan's 210 ps. The goal was at most 570 ps (5% margin) with the
skew still within 100 ps and no slack lost.

Where the trunk's time went
---------------------------

``flow/cuphea_lsc/report_clock_trunk.tcl`` reports each stage of the trunk
and tree on the routed top: cell delay, wire delay to its latest load, and
the routed length of its output net by layer (SS, nominal, flow extraction).
Every long net of the trunk and tree was already on M7 (M6 for the branches
to the strip), at about 0.145 fF/um.

.. list-table::
   :header-rows: 1

   * - clk pin to ``u_tile0/clk``, SS nominal
     - ``top-route-42`` (LVT)
     - ``top-route-47`` (SLVT)
   * - cell delay: three trunk repeaters, root, half node, pair node
     - 194.1 ps
     - 154.4 ps
   * - wire delay, with the root's 394 um net 37 ps of it
     - 104.7 ps
     - 105.4 ps
   * - tile pins
     - 312.3 to 321.5 ps
     - 272.8 to 282.8 ps

The wire follows the balanced tree: every tile pin lies about 750 um of wire
from the clk pin, since the tree turns at the middle of the column. Two
thirds of the delay is cell delay.

Attempts
--------

Each trial ran from the same placement to the final report, at 4 threads,
in a folder of its own; the figures are the routed tile pins and registers
at SS without derates.

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - trunk and tree nets at twice the width and spacing on M5 to M7
     - no change (tile pins 315.6 to 327.4 ps): the router kept every wire of
       the rule at the least width (DRT-9973), since the layers' width tables
       hold 0.032 and 0.16 um on M7 and nothing between
   * - twice the spacing alone
     - one half net went down to M5 (19 against 12.5 ohm/um), and the pins
       spread over 24 ps
   * - one trunk repeater in place of three, strip tap trees with buffers
       200 um apart
     - pins unchanged (310.8 to 321.5 ps); the strip's registers 16 ps
       sooner, from shallower tap trees
   * - BUFx24 on the trunk and half nodes
     - slower: 50 ps a stage against 42 ps for BUFx16f at these loads (pins
       325.9 to 335.6 ps)
   * - inverting repeaters (INVx13, INVx11), six stages to each tile pin
     - global routing overflowed in the north-west corner (GRT-0232, up to
       345% near (5.7, 790) um) at both spans tried; not carried on
   * - tile tree of BUFx16f and BUFx24 only, of BUFx24 only, with clusters
       80 um across, or with BUFx12f for BUFx12
     - latest register at the tree stage 234.8 to 242.0 ps against 239.3 ps
   * - tile tree with a root by the pin driving the 15 clock gates, the tree
       builder given the gates' outputs, and each branch padded to the
       latest
     - latest 249.1 ps: the builder gave each gate's branch three levels
   * - SLVT clock cells in the trunk, tree, strip taps, tile tree and gates
     - tile pins 272.4 to 282.3 ps; tile tree 183.0 to 203.1 ps at the tree
       stage: adopted

Cause and fix
-------------

The trunk's length is set by the corner entry and the balanced tree, and
its wire delay by M7, so only the cells could be made faster. SLVT clock
cells are about 17% faster at SS (BUFx12f at 23 fF and 20 ps input slew:
29.5 ps LVT, 24.6 ps SLVT). The specification's Clock tree section now names
SLVT clock cells and counts them in the SLVT share, and the review of that
change (row S6 of the design review) found that the top's strip balance
kept the LVT tile's 207 ps. The top now aims the strip at the SLVT tile's
mean insertion of 184 ps, and the tile pins' latencies before the tree follow
the new views. The strip's tap trees also use buffers up to 200 um apart,
which took the first tap's tree from five levels to fewer.

Two faults came up on the way and were fixed. The repair of shift hold on
the routed top left out the tiles' scan inputs (a hold exception meant for
functional tile inputs also matched them), so the final report read -4.2 ps
at FF on ``scan_in[1]`` into tile 0. Once the repair took those paths, hold
repair removed the buffers at three scan input ports, which sign-off's
electrical check failed (``top-check-46``); the buffers are now held.

Result
------

Flat timing of ``tile-signoff-4`` and ``top-signoff-3`` (run ``flat-3``,
``make flat-timing``, 5% derates and CRPR, one session a mode and corner):

.. list-table::
   :header-rows: 1

   * - figure
     - ``flat-2`` (LVT)
     - ``flat-3`` (SLVT)
   * - insertion at SS, from the clk pin
     - 592.6 ps (``pass_enable[4]``)
     - 514.0 ps (``u_tile2/u_hold.record[1465]``)
   * - insertion at FF
     - 391.0 ps
     - 367.3 ps
   * - skew across the tiles at SS, FF
     - 84.3 ps, 63.0 ps
     - 79.7 ps, 63.8 ps
   * - setup at SS, hold at FF, shift hold at FF
     - +38.6 ps, +9.6 ps, +9.6 ps
     - +38.4 ps, +9.1 ps, +9.1 ps
   * - tile pins at SS, nominal (routed top's report)
     - 312.3 to 321.5 ps
     - 272.8 to 282.8 ps
   * - tile pin to its latest register at SS, nominal (tile's report)
     - 222.0 ps
     - 191.2 ps

The insertion has 86 ps of margin, 14% of the limit, and both shares of the
plan are met, so the two pending rows are closed. Setup and hold read 0.2 ps
and 0.5 ps under ``flat-2``, which misses the goal of no loss by that much.
The worst hold is a scan link inside a tile (``u_merge.record[1314]`` to the
scan input of ``u_merge.record[1069]``), which the tile's own sign-off reads
at +8.7 ps.

A trial gave the tile's repairs 14 ps of hold in hand instead of 10
(``tile-route-4``, ``top-route-48``, both passing sign-off as
``tile-signoff-5`` and a top run stopped after its timing checks). The tile's
hold rose to +11.3 ps and flat hold to +10.2 ps, but the repair put hold
buffers on the tile's lane inputs, and flat setup fell to +16.3 ps at
``lane_size[5]`` into tile 0 (run ``flat-4``). The tile keeps 10 ps, and the
layouts of ``tile-signoff-4`` and ``top-signoff-3`` stand.
