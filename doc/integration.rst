Integration
===========

The chip places 72 copies of cuphea-lsc, one for each pair of streaming
multiprocessors. Each copy is a hard block of 157.788 by 795.690 um that
contains eight copies of the tile ``lsc_tile`` in a column along its west
edge, eight pending-request tables beside them and the top level's own logic
in a strip east of the column. Its ports and registers are defined in the
interface manual (Interface), and its structure, clocks and budgets in the
specification (Specification). This manual gives what the chip needs from
them.

Revision D is the revision handed over for use (section Revision D). Its
figures come from the final layouts, the tile of run ``tile-route-3`` and the
top of run ``revd-route-1``, signed off as runs ``tile-signoff-8`` and
``revd-signoff-1``. The tile is that of release 1.0, and its final DEF is
byte for byte the one signed off in ``tile-signoff-4``, which gave the same
figures. The top is a new layout, made by the top's flow from synthesis on
with release 1.0's floorplan, pins, power grid and bumps. The clean-clone
build and sign-off of the release is run ``release-6``
(``runs/release-6.rst``), which rebuilt both layouts byte for byte; only the
results of the timed BIST-bench runs are taken from it. Every figure
names the run that made it. The runs are listed in ``runs/runs.csv``. SS is
the slow corner, TT the typical and FF the fast one (see Timing views).

Outline
-------

The block's size follows from the tile's (Top-level layout, section
Floorplan). The tile of run ``tile-route-3`` is 115.668 by 93.15 um, and the
tiles stand on a pitch of 99.36 um, the tile height and a channel of at
least 5.4 um rounded up to the macro grid of 2.16 um. The strips and channels
below are those that the top's floorplan check found in the placement of run
``revd-route-1``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - item
     - size (um)
     - holds
   * - west strip
     - 4.32
     - a buffer for every lane port, the clock trunk
   * - south strip
     - 4.32
     - the clock entry, the buffers of the south ports
   * - channel between tiles
     - 6.21
     - leaf clock buffers, reset and scan wiring
   * - east strip
     - 37.8
     - the tables, the SM ports and the control
   * - north margin
     - 2.7
     -
   * - width
     - 157.788
     - 4.32 + 115.668 + 37.8
   * - height
     - 795.690
     - 4.32 + 7 x 99.36 + 93.15 + 2.7

The outline is that of the final DEF of run ``revd-route-1``, 125,550 um2
(run ``revd-signoff-1``). The block was laid out, timed and analysed for
drop in R0 only. Signals use M2 to M7, and the block's supply mesh covers
its whole area on M8 and M9 (Top-level layout, section Power grid).

Pins
----

Every signal pin lies on the west, east or south edge, and the north edge
has none. The counts and positions below were taken from the final DEF of
run ``revd-route-1`` by the project's own script, which fails on a signal pin
that touches no edge or two:

.. code-block:: text

   python3 scripts/pin_map.py build/cuphea_lsc/final/cuphea_lsc.def \
     --split lane_=8 --split l1_=2 --split pt_=2

The counts and positions are those of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 12 10 12 66

   * - edge
     - layer
     - pins
     - ports
   * - west
     - M4
     - 3,856
     - ``lane_*``, 482 for each tile
   * - east
     - M4
     - 540
     - ``l1_*`` (193) and ``pt_*`` (77) of each SM
   * - south
     - M5
     - 168
     - clocks, resets, scan, TAP and AHB-Lite
   * - north
     -
     - 0
     -

M4 pins are 0.096 by 0.024 um and M5 pins 0.024 by 0.096 um, centred on the
0.048 um track grid. Positions run along each edge from its south or west
end, in um from the block's southwest corner.

.. list-table::
   :header-rows: 1
   :widths: 12 50 12 26

   * - edge
     - ports
     - pins
     - along the edge (um)
   * - west
     - ``lane_*`` of tile ``t``, level with the tile's own lane pins
     - 482
     - 6.4 to 95.4, plus 99.36 ``t``
   * - east
     - ``l1_*`` of SM 0
     - 193
     - 105.7 to 240.3
   * - east
     - ``pt_*`` of SM 0
     - 77
     - 240.9 to 294.2
   * - east
     - ``l1_*`` of SM 1
     - 193
     - 503.1 to 637.7
   * - east
     - ``pt_*`` of SM 1
     - 77
     - 638.4 to 691.6
   * - south
     - ``clk``
     - 1
     - 2.2
   * - south
     - ``rst_n``, ``scan_en``
     - 2
     - 6.0, 7.0
   * - south
     - ``scan_in[n]`` and ``scan_out[n]`` in pairs, chain by chain
     - 72
     - 8.0 to 80.0
   * - south
     - ``tck``, ``tap_tms``, ``tap_tdi``, ``tap_tdo``, ``tap_tdo_en``
     - 5
     - 88.0 to 104.0, 4 um apart
   * - south
     - ``hclk``, ``hresetn``
     - 2
     - 108.0, 112.0
   * - south
     - ``ahb_*``, in name order
     - 86
     - 122.0 to 155.8

The lane ports of tile ``t`` hold its bits of every ``lane_*`` vector
(Interface, section Block ports), so an SM's lanes for one tile enter within
that tile's height. The east ports of SM 0 lie beside tiles 1 and 2 and
those of SM 1 beside tiles 5 and 6, the L1 request ports first.

The supply pins of the final DEF of run ``revd-route-1`` are the M9 straps
of the mesh, 19 for VDD and 20 for VSS, 1.6 um wide and the full height of
the block, with the ends of the M1, M2, M6 and M8 supply wires at the edges.
The drop analysis feeds the block at its bumps alone (see Power).

Clocks
------

The core clock enters at ``clk``, 2.2 um from the southwest corner on M5. A
trunk runs up the west strip to the middle of the column, and a balanced
binary tree runs from there to the eight tile clock pins and the strip
(Specification, section Clock tree). Every buffer of the clock trees and
every clock gate of both levels is SLVT. The delay buffers that the flow puts
ahead of the fabric clock's tree (25) and ahead of strip taps 2 and 3 (3) to
balance the arrivals are LVT (final netlist of run ``revd-route-1``).
``tck`` and ``hclk`` enter 88 and 108 um from the same corner and have trees
of their own.

Insertion counts from the ``clk`` pin to every register of both levels, with
5% derates, and skew is taken across every register of the eight tiles after
common path pessimism removal. The figures are those of flat timing in run
``revd-flat-1``, which times the final netlists and parasitics of both levels
together. They are the same in func, bist and shift.

.. list-table:: Core clock, run ``revd-flat-1``
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - SS
     - FF
     - limit
   * - latest register
     - 508.5 ps, ``u_tile2/u_hold.record[1465]``
     - 363.4 ps, ``u_tile2/u_hold.record[1465]``
     - 600 ps
   * - earliest register
     - 408.5 ps, top's ``u_control.u_core_regs.pass_error_q[6]``
     - 285.9 ps, top's ``u_ptab7.read_entry_q[1]``
     -
   * - skew across the tiles
     - 75.5 ps
     - 60.4 ps
     - 100 ps
   * - common path credit in the skew
     - 20.5 ps
     - 13.9 ps
     -
   * - mean of the top's registers
     - 454.3 ps
     - 316.5 ps
     -
   * - reference register of the port budgets
     - 459.4 ps, in ``u_tile0``
     - 325.0 ps, in ``u_tile5``
     -

Flat timing was not run at TT.

The plan divides the insertion between the trunk, 300 ps from the ``clk``
pin to a tile clock pin, and the tile, 210 ps from its pin to its latest
register, both at SS without derates (Specification, section Clock tree).
Both shares are met. The trunk reaches the tile pins at 271.6 to 282.1 ps
(run ``revd-route-1``), and a tile's latest register lies 191 ps behind its
pin (run ``tile-route-3``). The SLVT clock cells count in the block's SLVT
share.

Balance with the SM
~~~~~~~~~~~~~~~~~~~

Every port budget counts from the mean clock arrival at the block's port
registers (Specification, section Port budgets). The chip's tree must
therefore reach the SM's registers at the other end of the lane, L1 and
pending-table paths later than the block's ``clk`` pin by exactly that
arrival, at every corner that the chip signs off. Whatever the two arrivals
differ by is taken from one side's budget. The same holds for the AHB-Lite
master against ``hclk`` and for the TAP's driver against ``tck``.

.. list-table:: Mean clock arrival at the port registers, run ``revd-signoff-1``
   :header-rows: 1
   :widths: 28 24 16 16 16

   * - clock
     - ports
     - SS
     - TT
     - FF
   * - ``clk``
     - ``lane_*``, ``l1_*``, ``pt_*``
     - 454.3 ps
     - 363.5 ps
     - 316.6 ps
   * - ``hclk``
     - ``ahb_*``
     - 515.2 ps
     - 372.5 ps
     - 289.1 ps
   * - ``tck``
     - ``tap_*``
     - 67.2 ps
     - 50.1 ps
     - 41.6 ps

Inside the block, the 932 port registers of the core clock lie within
15.3 ps of their mean at SS, the 63 of the fabric clock within 1.7 ps and the
13 of TCK within 5.4 ps (run ``revd-signoff-1``). The block is timed
with every input, clocks included, driven by ``BUFx4_ASAP7_75t_R`` and every
output driving 4 fF.

Clock relations
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - clocks
     - modes
     - relation
   * - ``clk``, ``hclk``, ``tck``
     - func, bist
     - asynchronous. Every crossing ends in a two-flop synchronizer or is
       held data qualified by one.
   * - ``clk`` and ``hclk`` as the scan clocks
     - shift
     - one source, in phase, at 5 ns. They are timed together.
   * - ``tck`` and the scan clocks
     - shift
     - asynchronous

In func and bist the chip can drive ``clk`` and ``hclk`` from unrelated
sources. In shift one source must drive both pins in phase, because the scan
clocks are timed with no offset between the pins (Top-level constraints).
The offset that the chip can put between them in shift was not analysed.

Resets
------

All resets act synchronously, so each needs its clock running while it is
asserted. The minimum lengths are the specification's (Specification, section
Resets), and what each reset clears is in the interface manual (Interface,
section Resets).

.. list-table::
   :header-rows: 1
   :widths: 14 12 34 40

   * - reset
     - clock
     - minimum length
     - at the pin
   * - ``rst_n``
     - ``clk``
     - 16 core cycles
     - asynchronous, synchronized by two flops
   * - ``hresetn``
     - ``hclk``
     - 8 fabric cycles
     - synchronous to ``hclk``, as AHB-Lite defines it
   * - TAP
     - ``tck``
     - 5 rising edges with ``tap_tms`` high and the falling edge after them
     - no reset pin

The resets need no order, and each domain can be reset alone. At power-up
``rst_n`` and ``hresetn`` are applied with their clocks running, and TCK may
stay idle, because functional operation never depends on the TAP. A TAP
reset before or after the core reset starts no BIST run, whatever state the
TAP powered up in (Interface, section Resets). The four-state check of the
synthesized netlists (run ``fourstate-2``) loads each of the TAP
controller's 16 states and resets the TAP either while ``rst_n`` is low or
100 core cycles after it rises, the latter under ``BIST``, and no control
output is unknown in any of its 32 runs. The tiles take no pass until
software writes ``CTRL.tile_enable`` (Interface, section Configuration).

After a scan shift both ``rst_n`` and ``hresetn`` must be applied before
functional use. Chain 32 holds the fabric domain's flops (Scan, section Top
chains), 77 in the chain file of run ``revd-route-1`` with the AHB-Lite
slave's state and ``CTRL`` among them, so a shift leaves them with shifted
data just as it does the core's.

Power
-----

Bumps stand on a 50 um grid over the whole block, VDD and VSS alternating in
both directions (Specification, section Power grid). Each bump has a 16 um
pad over the M9 straps of its net, which feed the mesh down to the tiles'
M6 supply pins and the tables.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - first bump
     - VDD, at (25, 25) um from the block's southwest corner
   * - columns
     - x = 25, 75 and 125 um
   * - rows
     - y = 25 to 775 um, 16 rows
   * - bumps
     - 48, of which 24 VDD and 24 VSS
   * - feed points in the drop analysis
     - 144 for each net, three on each of the two M9 straps under a pad

The drop figures hold for bumps at exactly these points. A copy placed so
that the chip's bumps fall elsewhere on it, or with VSS at (25, 25) um, needs
the drop analysis again.

Static drop is linear in current, so the block's budget of 3% at 1.25 times
the workload power is 2.4% at that power, shared as 0.6% inside a tile and
1.8% at the top. The analysis runs at the workload power, at TT (0.7 V),
from ideal supplies at the feed points. The package, the bumps and the chip's
distribution above them are outside these figures.

.. list-table::
   :header-rows: 1
   :widths: 12 10 38 14 26

   * - level
     - net
     - static drop, worst point
     - limit
     - run
   * - tile
     - VDD
     - 0.22%, 1.54 mV
     - 0.6%
     - ``tile-signoff-8``
   * - tile
     - VSS
     - 0.19%, 1.32 mV
     - 0.6%
     - ``tile-signoff-8``
   * - top
     - VDD
     - 1.50%, 10.5 mV at a clock buffer beside table 2
     - 1.8%
     - ``revd-signoff-1``
   * - top
     - VSS
     - 1.56%, 10.9 mV at table 6
     - 1.8%
     - ``revd-signoff-1``

The worst drops of the two levels add up to 1.78% of the 2.4%.

Workload power
~~~~~~~~~~~~~~

The block draws 108.2 mW on the workload (run ``revd-signoff-1``). Sign-off
simulates the testbench's ``workload`` run on the final netlist and takes the
activity of every pin from it. In that run all eight tiles are offered passes
continuously, and both L1 ports carry a request in every cycle of the
3,000-cycle measurement window. Power is computed in func at TT with the
extracted parasitics, ``clk`` at 943 ps, ``hclk`` at 2 ns and ``tck`` at
20 ns, and is averaged over the whole run of 3,612 ns, reset and drain
included. The simulation has no cell delays, so glitch power is left out.

.. list-table:: Workload power, run ``revd-signoff-1``
   :header-rows: 1
   :widths: 40 15 45

   * - part
     - power
     - source
   * - top's own cells and clock tree
     - 11.8 mW
     - final netlist and parasitics
   * - eight tiles
     - 37.6 mW
     - 4.70 mW each, the tile's own run (``tile-signoff-8``)
   * - eight tables, Liberty
     - 46.8 mW
     - 5.85 mW each, from the kit's typical view
   * - eight tables, added
     - 12.0 mW
     - 1.5 mW each, which the sign-off configuration adds to every table
   * - total
     - 108.2 mW
     -

Timing views
------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - corner
     - supply, temperature
     - used for
   * - SS
     - 0.63 V, 100 C
     - setup, insertion and skew, the port budgets
   * - TT
     - 0.70 V, 25 C
     - power, drop and clock slew, and slack in sign-off
   * - FF
     - 0.77 V, 0 C
     - hold, insertion and skew

Sign-off timed every mode at all three corners (run ``revd-signoff-1``). The
worst setup slack is +58.4 ps at SS, in func and bist, and the worst hold
slack +9.4 ps at FF, in every mode. Flat timing finds +41.6 ps and +9.1 ps,
both on paths inside the tiles (run ``revd-flat-1``). One set of extraction
rules serves every corner, so the parasitics of the three corners are one and
the same extraction.

``make handoff`` writes the views of each level into ``build/handoff/``,
``cuphea_lsc/`` for the block and ``lsc_tile/`` for the tile, from the final
databases, and reads each one back with the tool that uses it. Run
``revd-handoff-1`` wrote them from the final layouts of ``tile-route-3`` and
``revd-route-1``, and every view of both levels read back clean. The block's
views are listed below. The tile's have the same forms, with its supply pins
on M6, obstructions on M1 to M6 and the func and shift modes only.

.. list-table::
   :header-rows: 1
   :widths: 20 36 44

   * - view
     - files
     - contents
   * - layout
     - ``cuphea_lsc.gds``
     - the final GDS, which reaches 23 nm past the outline at the south and
       north. The tables are empty cells, see below.
   * - abstract
     - ``cuphea_lsc.lef``
     - outline, signal pins on their edges, obstructions on M1 to M9 cut to
       the outline, and one supply port at each of the 48 bump sites, made of
       the M9 and M8 straps of the site's net under its 16 um pad
   * - netlist
     - ``cuphea_lsc.v``, ``cuphea_lsc_pg.v``
     - the final netlist, without and with supply pins
   * - timing model
     - ``cuphea_lsc_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - extracted from the routed block and its parasitics under the func
       constraints, one corner a session
   * - parasitics
     - ``cuphea_lsc_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - the final layout's extraction
   * - constraints
     - ``cuphea_lsc_func.sdc``, ``_shift.sdc``, ``_bist.sdc``
     - each mode's clocks, case analysis, budgets and exceptions, written
       out so that they need no project script. The driving cell is named
       without its library, so the files read at any corner.
   * - test
     - ``cuphea_lsc_scan.csv``, ``cuphea_lsc_scan_order.csv``,
       ``cuphea_lsc_bist.txt``
     - the chains with their ports, lengths, clocks, clock branches and
       lockup latches, their order flop by flop with each row's clock branch,
       and the BIST access through AHB-Lite and the TAP

The timing model holds the func mode only. For shift and bist the chip
times the block from its netlist, parasitics and constraints, as flat timing
does. The model has no arc on 105 signal pins: the scan ports and
``scan_en``, which the func constraints hold constant, the AHB-Lite inputs
that the slave ignores, and ``l1_req_id[9]`` and ``l1_req_id[19]``, the
constant high bit of each SM's tile number.

The models' delay arcs are written at nominal delay, while their setup, hold
and pulse-width checks carry the constraints' derates. An integrator must
therefore apply the design-wide 5% derate to the models' delays in the
chip's own session, as the block's flow does with the tile's model. With it,
every port group's input requirements and output delays, latest at SS and
earliest at FF, lie within 2.9 ps of the routed block's (run
``revd-handoff-1``). The model's output slacks are up to 68.1 ps lower than
the routed block's, because the routed block credits the clock path that a
launching register shares with the budgets' reference register, and the
model has no such register.

Estimates
~~~~~~~~~

The kit ships only a typical Liberty view and no layout of the table
(``fakeregfile_128x64``). These figures therefore rest on it and are
estimates:

- The timing of every path into or out of a table, at every corner, in
  sign-off, in flat timing and in the timing model. The table takes a 10%
  derate instead of 5%. No port path passes through a table, because the
  pending-table reads are registered on entry and their data leaves from a
  register near the east edge.
- The workload power, of which the tables are 58.8 mW.
- The static drop at the top, whose worst points lie at table 6 and beside
  table 2.
- The layout of the tables. The GDS holds them as empty cells, so DRC and
  LVS saw nothing inside them. The chip must take the memory's own layout
  and views in their place.

Test
----

The block is tested by full scan through 36 chains and by a march test of
its eight tables. The tester reaches both through the TAP and the scan
ports, and software starts the march test through AHB-Lite.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - use
     - entry
     - defined in
   * - scan shift, from the tester
     - ``SCAN_CFG`` (0011) set through the TAP, ``scan_en`` high, ``clk``
       and ``hclk`` in phase at up to 200 MHz
     - Interface, section Modes. Scan, sections Shift protocol and Top
       chains.
   * - BIST, from software
     - ``BIST_CTRL`` bit 0 written as 1 while the block is idle, result in
       ``BIST_STATUS``
     - Interface, sections BIST and AHB-Lite registers
   * - BIST, from the tester
     - TAP instruction ``BIST`` (0010), 12-bit data register, a start
       request that rises
     - Interface, sections BIST and Test access port

.. list-table:: Chains of the final layouts, runs ``tile-route-3`` and ``revd-route-1``
   :header-rows: 1
   :widths: 24 36 20 20

   * - chains
     - place
     - flops
     - scan ports
   * - ``4t`` to ``4t+3``
     - tile ``t``
     - 2,734, 2,735, 2,734, 2,735
     - 8.0 to 71.9 um, south
   * - 32 to 35
     - top
     - 789, 782, 782, 782
     - 72.9 to 80.0 um, south

The longest chain sets a load at 2,735 shift cycles, 13.7 us at 5 ns. Each
top chain has two lockup latches, one where it changes clock branch and one at
its end. The chain files for pattern generation are kept in ``runs/scan/``,
and the hand-off writes them out for each level. The scan ports are timed at
1 ns each way in shift, a budget of the project's own (Top-level constraints,
section Port budgets). A BIST run takes 1,310 core cycles. It starts only
while the block is idle (Interface, section BIST), which needs every
``CTRL.tile_enable`` bit at 0 for eight cycles and every request ID read back.

Revision D
----------

Revision D replaces release 1.0 and revisions B and C, which are no longer
handed over for use. A chip that took one of them finds the outline, the
pins, the supply pins and the bump sites unchanged, but the following
differ:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - item
     - revision D
   * - ``ID``, ``IDCODE``
     - ``0x4C534304`` and ``0x4C5A0001`` (Interface, sections AHB-Lite
       registers and Test access port). Software that reads either tells
       the revisions apart.
   * - SM arbiter
     - the tiles of an SM that hold a request are granted in turn whatever
       the pattern of ``l1_req_ready``, so a tile waits for at most three
       requests of the others (Interface, section Passes)
   * - TAP updates
     - an update of ``BIST`` or ``SCAN_CFG`` takes effect on the next rising
       edge of TCK with ``tap_tms`` low after Update-DR, and a TAP reset from
       any state sets neither (Interface, sections Test access port and
       Resets). A tester sequence must therefore pass such an edge after each
       update, for example by going on to Run-Test/Idle.
   * - TAP input timing
     - ``tap_tms`` and ``tap_tdi`` are timed from the falling edge of TCK
       with the 8 ns budget, so the driving device must change them on the
       falling edge, as IEEE 1149.1 prescribes (Specification, section Port
       budgets). The hand-off constraints carry the falling edge in every
       mode.
   * - scan chains
     - the top's chains 32 to 35 have new lengths, order and lockup latches,
       and the chain files and the hand-off's scan description have a clock
       branch column (section Test)
   * - ``STATUS`` and BIST
     - ``STATUS`` bit 7 of revision B and the BIST start rules of revision C
       hold (Interface, sections Requests and BIST)

The top is a new layout, so every view of the block must be taken again from
revision D's hand-off (``make handoff`` into ``build/handoff/``): the GDS,
the abstract, both netlists, the timing models, the parasitics, the
constraints and the test descriptions. The clock arrivals, the budgets'
reference registers and the drop figures of this manual are revision D's and
replace those given for the earlier revisions. The tile's views are written from the same tile database
as before. Scan patterns generated for an earlier revision do not apply to
revision D and must be generated again from its own chain files.

Not run and open
----------------

- Flat timing ran at SS and FF only (run ``revd-flat-1``). At TT the block
  was timed by sign-off alone, with the tiles as their Liberty views.
- The port budgets count from one reference register, which lies inside a
  tile (``u_tile0`` at SS, ``u_tile5`` at FF, run ``revd-flat-1``). A port
  path gets common path credit only for the clock path that its register
  shares with that one, so the derates take part of the lane inputs' setup
  and hold (Top-level constraints, section Tile clock pins before the tree).
- Sign-off's DRC ran the flow's deck on the windows of 10 um that it
  chooses, 36 of the tile's 120 (run ``tile-signoff-8``) and 256 of the top's
  1,280 (run ``revd-signoff-1``). The other windows were not checked. LVS
  covered the whole GDS of both levels.
- The drop analysis is static, from ideal supplies at the bumps. Dynamic drop
  and current density were not analysed.
- Power was computed at TT only, without glitch power, and averaged over a
  run that includes reset and drain. Leakage at SS and 100 C was not
  computed.
- The block's 36-chain shift at 5 ns passes on the final netlists with the
  routed delays at SS and at FF, with no failed timing check, when the tester
  drives ``scan_in`` 1 ns after the rising edge's arrival at the registers
  and samples ``scan_out`` 1 ns before it (run ``revd-timed-1``). The bench's
  BIST, table and ``bist_ctrl`` runs with routed delays pass at SS and at FF
  with no failed timing check, at seed 1 (run ``release-6``). Capture
  cycles and test patterns were not simulated (Scan, section Limits).
- The offset between ``clk`` and ``hclk`` that the chip may add in shift was
  not analysed.
- The TAP has no reset pin, and in four-state gate simulation its state stays
  unknown however long ``tap_tms`` is held high. The project's netlist
  simulations therefore start every flop from a random value, and the
  four-state netlist check loads the TAP's state flops (run ``fourstate-2``).
  A chip simulation of the block's netlist needs the same, or a known state
  loaded into the TAP's flops. It must also hold ``clk`` and ``hclk`` at a
  known level from time 0: while a flop's clock is unknown, the kit's flop
  model turns the flop unknown whenever its data changes, and with a random
  start the data change as the logic settles (``runs/timed-mend-1.rst``).
- No chip-level session read the views together. They were read back by the
  router and KLayout only, the netlist with supplies was linked but not
  compared by LVS, the block has no shift-mode timing model, and the TT
  models were not compared with the routed block.
- The tables' timing, power and drop are estimates (see Estimates).
