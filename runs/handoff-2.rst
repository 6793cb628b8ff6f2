Hand-off views of both levels
=============================

``make handoff`` (run ``handoff-2``, 2 threads, 114 s) wrote the integration
views of ``lsc_tile`` and ``cuphea_lsc`` from the final databases in
``build/`` of ``tile-route-4`` and ``top-route-48``, the layouts that
``tile-signoff-5`` and ``top-signoff-4`` signed off, and read each one back.
Every view read clean. A first run (``handoff-1``) on the layouts of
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
   handoff read-back, cuphea_lsc, timing_func_SS: pass (... setup 31.4 ps, hold 28.4 ps)
   handoff read-back, cuphea_lsc, timing_func_FF: pass (... setup 234.0 ps, hold 10.2 ps)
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
each figure is the worst of its port group. The figures of run ``handoff-2``
(``build/handoff/cuphea_lsc_ports.txt``, times in ps):

.. code-block:: text

   group                figure                    corner     model    routed    diff  slack model  slack routed  worst port (routed)
   lanes                input setup requirement   SS          58.3     60.0     -1.7         33.1          31.4  lane_size[5]
   lanes                output delay, latest      SS         799.8    796.9      2.9        146.0         181.9  lane_ready[4]
   L1 request           input setup requirement   SS           3.8      5.6     -1.8         34.3          33.0  l1_req_ready[0]
   L1 request           output delay, latest      SS         830.9    828.2      2.7         70.0         125.3  l1_req_valid[1]
   pending-table read   input setup requirement   SS         -83.2    -81.5     -1.7         83.8          82.2  pt_rd_id[3]
   pending-table read   output delay, latest      SS         773.8    771.1      2.7         82.1         132.8  pt_rd_data_valid[1]
   AHB-Lite             input setup requirement   SS         294.4    294.7     -0.3        166.8         166.6  ahb_haddr[4]
   AHB-Lite             output delay, latest      SS         716.5    715.8      0.7        723.4         789.5  ahb_hrdata[17]
   TAP                  input setup requirement   SS         221.0    222.5     -1.5      11683.6       11682.2  tap_tms
   TAP                  output delay, latest      SS       10276.8  10273.8      3.0       1775.4        1783.9  tap_tdo
   lanes                input hold requirement    FF         269.4    266.8      2.6         17.6          20.2  lane_addr[2115]
   lanes                output delay, earliest    FF         404.3    402.4      1.9         69.2          87.0  lane_ready[7]
   L1 request           input hold requirement    FF         266.2    263.2      3.0         27.0          28.6  l1_req_ready[1]
   L1 request           output delay, earliest    FF         352.8    350.8      2.0         17.7          35.5  l1_req_bytes[248]
   pending-table read   input hold requirement    FF         269.9    267.5      2.4         21.8          23.5  pt_rd_id[19]
   pending-table read   output delay, earliest    FF         369.4    367.6      1.8         34.3          52.2  pt_rd_data[115]
   AHB-Lite             input hold requirement    FF         253.6    253.5      0.1         10.8          10.8  ahb_hwdata[7]
   AHB-Lite             output delay, earliest    FF         323.1    323.3     -0.2         16.0          49.9  ahb_hresp
   TAP                  input hold requirement    FF          26.4     24.1      2.3         22.8          25.1  tap_tdi
   TAP                  output delay, earliest    FF       10127.1  10124.5      2.6      10062.7       10063.1  tap_tdo_en

No worst path of the table passes a pending-request table, so none of these
figures rests on the tables' typical view. Every delay of the model lies
within 3.0 ps of the routed top's. The output slacks differ by up to 55 ps,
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
  libraries. The tile's func setup at SS reads +35.3 ps there, the flow's
  own figure, against +39.6 ps in sign-off's reading of the earlier layout
  (``tile-signoff-3``); the difference between the two extractions was not
  traced.

Not run
-------

No chip-level session read the views together. The views were read back by
the router and KLayout only, not by a second timer. The netlist with
supplies was linked, not compared by LVS. The top has no shift-mode timing
model. The TT figures were not compared with the routed top. The SS, FF and
TT parasitics are one extraction, because the kit's rules hold one model.
