Hand-off views of both levels
=============================

``make handoff`` (run ``handoff-3``, 2 threads) wrote the integration views
of ``lsc_tile`` and ``cuphea_lsc`` from the final databases in ``build/`` of
``tile-route-3`` and ``top-route-49``, the layouts that ``tile-signoff-4``
and ``top-signoff-3`` signed off, and read each one back. Every view read
clean. A run on the layouts of a trial with more hold in the tile
(``handoff-2``) read clean as well. A first run (``handoff-1``) on the layouts of
``tile-signoff-3`` and ``top-signoff-2`` found the plain netlists equal to
those runs' ``final.v`` line for line, sorted, except where the top breaks
the tables' port lists, and the broken copies of ``make handoff-bad`` failed
where they must.

.. code-block:: text

   handoff abstract of cuphea_lsc: 48 bump sites, 288 feed points on their pins
   handoff scan, cuphea_lsc: 36 chains, 780 to 2735 flops, 253 lockup latches, every instance found in build/handoff/cuphea_lsc/cuphea_lsc.v
   handoff bist: 4 TAP instructions, 7 registers and 8 fail bits, as the RTL gives them and the interface manual lists them
   handoff read-back, lsc_tile: PASS (12 views)
   handoff read-back, cuphea_lsc: PASS (15 views)
   handoff read-back, cuphea_lsc, timing_func_SS: pass (... setup 50.1 ps, hold 27.0 ps)
   handoff read-back, cuphea_lsc, timing_func_FF: pass (... setup 228.4 ps, hold 10.1 ps)
   handoff read-back, cuphea_lsc, gds: pass (... 157.788 by 795.736 um, 23 nm past the outline at most)

Supply pins of the top
----------------------

``write_abstract_lef`` gives the top's VDD and VSS as whole M9 straps, from
the south edge to the north, and as stubs 18 to 40 nm deep on M1, M2, M6 and
M8 along the east and west edges, which are the grid's pins in the database.
It also draws its obstructions 23 nm past the outline at the south and north.
The abstract therefore takes the writer's signal pins and obstructions and
replaces the supply pins. At each of the 48 bump sites of the 50 um
checkerboard, the M9 and M8 straps of the site's net under the 16 um pad form
one port. The obstructions are cut to the outline. The GDS itself still
reaches 23 nm past the outline at the south and north.

Timing model
------------

The port figures of ``cuphea_lsc_SS.lib`` and ``cuphea_lsc_FF.lib`` were first
compared with a model session that had no derates, taking each group's worst
output by slack (the routed top's worst pending-table output was then another
port than the model's). The outputs then came out
37 to 41 ps early at SS and 20 to 24 ps late at FF. The router writes a
model's setup, hold and pulse-width checks with the constraints' derates but
its clock-to-output arcs at nominal delay (a tile model written with and
without the derates has the same output tables). With the design-wide 5%
applied in the model's session, as the routed top applies it, every figure
lies within 3.5 ps of the routed top's. The top's flow reads the tile's model
in the same way.

.. list-table::
   :header-rows: 1

   * - output delay, model less routed
     - lanes
     - L1 request
     - pending-table read
     - AHB-Lite
     - TAP
   * - latest at SS, model without derates
     - -36.9 ps
     - -40.6 ps
     - -39.5 ps
     - -38.8 ps
     - -13.0 ps
   * - latest at SS, design-wide derates
     - +2.8 ps
     - +2.6 ps
     - +2.6 ps
     - +0.8 ps
     - +2.6 ps
   * - earliest at FF, model without derates
     - +24.2 ps
     - +22.5 ps
     - not compared
     - +19.6 ps
     - +10.3 ps
   * - earliest at FF, design-wide derates
     - +2.0 ps
     - +2.2 ps
     - +1.9 ps
     - -0.2 ps
     - +2.2 ps

Both sides are timed with the hand-off's func constraints, setup at SS and
hold at FF. Requirements count from the clock edge at the clock port, and
each figure is the worst of its port group. The figures of run ``handoff-3``
(``build/handoff/cuphea_lsc_ports.txt``, times in ps):

.. code-block:: text

   group                figure                    corner     model    routed    diff  slack model  slack routed  worst port (routed)
   lanes                input setup requirement   SS          31.5     33.1     -1.6         58.8          57.2  lane_size[97]
   lanes                output delay, latest      SS         774.8    772.0      2.8        172.0         207.8  lane_ready[0]
   L1 request           input setup requirement   SS         -16.6    -14.9     -1.7         53.6          52.4  l1_req_ready[0]
   L1 request           output delay, latest      SS         829.2    826.6      2.6         72.6          95.3  l1_req_valid[1]
   pending-table read   input setup requirement   SS        -111.8   -110.2     -1.6        111.8         110.2  pt_rd_valid[0]
   pending-table read   output delay, latest      SS         787.2    784.5      2.7         69.7          92.3  pt_rd_data_valid[1]
   AHB-Lite             input setup requirement   SS         269.2    269.4     -0.2        175.4         175.2  ahb_haddr[2]
   AHB-Lite             output delay, latest      SS         764.8    764.2      0.6        689.3         757.4  ahb_hrdata[6]
   TAP                  input setup requirement   SS         196.8    198.1     -1.3      11677.4       11676.1  tap_tms
   TAP                  output delay, latest      SS       10303.3  10300.6      2.7       1776.4        1784.4  tap_tdo_en
   lanes                input hold requirement    FF         274.8    272.2      2.6         12.6          15.2  lane_addr[1227]
   lanes                output delay, earliest    FF         402.4    400.6      1.8         66.9          78.5  lane_ready[5]
   L1 request           input hold requirement    FF         267.6    265.0      2.6         23.2          25.4  l1_req_ready[0]
   L1 request           output delay, earliest    FF         353.0    351.2      1.8         17.5          52.4  l1_req_bytes[64]
   pending-table read   input hold requirement    FF         249.3    246.8      2.5         38.1          40.7  pt_rd_id[4]
   pending-table read   output delay, earliest    FF         354.3    352.4      1.9         18.7          36.6  pt_rd_data[0]
   AHB-Lite             input hold requirement    FF         260.1    259.9      0.2         11.9          12.0  ahb_hwdata[3]
   AHB-Lite             output delay, earliest    FF         331.6    331.8     -0.2         15.0          52.3  ahb_hreadyout
   TAP                  input hold requirement    FF          46.7     44.6      2.1         21.7          23.8  tap_tdi
   TAP                  output delay, earliest    FF       10141.5  10139.1      2.4      10055.9       10056.4  tap_tdo

No worst path of the table passes a pending-request table, so none of these
figures rests on the tables' typical view. Every delay of the model lies
within 2.8 ps of the routed top's. The output slacks differ by up to 68 ps,
because the routed top credits the clock path that a launching register
shares with the budgets' reference register, and the model session has no
such register.

Other findings
--------------

- The written constraints name the slow library in every
  ``set_driving_cell``, which a session at FF lacks. The library name is taken
  out, so the cell resolves at any corner.
- The top's models leave 105 signal pins without an arc: the scan ports and
  ``scan_en``, held constant by the func constraints, the AHB-Lite inputs that
  the slave ignores, and ``l1_req_id[9]`` and ``[19]``, the constant high bit
  of each SM's tile number.
- The read-back slacks use the flow's extraction rules and the stock
  libraries. The tile's func setup at SS reads +35.7 ps there, the flow's
  own figure, against +42.9 ps in sign-off's reading of the same layout
  (``tile-signoff-4``); the difference between the two extractions was not
  traced.

Not run
-------

No chip-level session read the views together. The views were read back by
the router and KLayout only, not by a second timer. The netlist with
supplies was linked, not compared by LVS. The top has no shift-mode timing
model. The TT figures were not compared with the routed top. The SS, FF and
TT parasitics are one extraction, because the kit's rules hold one model.
