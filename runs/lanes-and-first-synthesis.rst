First synthesis and the lane count
==================================

The tile was synthesized at the slow corner with the RVT, LVT and SLVT
libraries and every register kept under its RTL name (``make tile-synth``, RTL
of commit 21ca6bb). The lane count was then synthesized at every allowed
value with the same script and constraints, the parameter given at the read.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells
     - registers
     - area (um2)
     - estimated slack (ps)
   * - 8
     - 30,214
     - 10,938
     - 4,766
     - +15.7
   * - 7
     - 29,417
     - 10,709
     - 4,641
     - +0.5
   * - 6
     - 28,658
     - 10,480
     - 4,538
     - -8.8
   * - 5
     - 27,924
     - 10,251
     - 4,422
     - not read
   * - 4
     - 13,118
     - 4,956
     - 2,084
     - not read

At 8 lanes the tile has 10,938 flops, 15 clock gates, 10,501 logic cells,
8,756 inverters and 4 ties. Most inverters sit behind flops, because the
flop that has a scan twin (DFFHQN, SDFH) gives only an inverted output.

Choice
------

``LANES`` stays at 8. From 5 to 7 lanes the sort network is still built for
eight inputs, with the absent lanes as constant inactive keys, so each lane
removed saves only about 2.5% of the cells and 2.7% of the area while a
32-lane warp takes five to seven passes instead of four. Four lanes halve the
tile but also its throughput. The raw count nearest the statement of work's
27,000 cells is that of 5 lanes (27,924), but the plan's revised estimate
after its review is 29,200 cells (9,700 flops and 19,500 others) in
5,300 um2, and 8 lanes come to 30,214 cells (+3.5%) in 4,766 um2 (10% under
the planned area). The tile therefore fits its planned area at full width,
which is the condition under which the plan accepts a lane count.

The equivalence checker proved the 8-lane netlist equal to the RTL
(``make tile-equivalence``, exit 0).
