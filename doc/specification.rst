Specification
=============

cuphea-lsc coalesces the lane addresses of two streaming multiprocessors into
cache-line requests. Each SM pair of the GPU shares one instance, so the chip
carries 72. The block contains eight tiles, one for each scheduler quadrant,
and a top level that arbitrates the four tiles of each SM into that SM's L1
request port, allocates request IDs and keeps the lane map of every
outstanding request in a pending-request table. Tile ``t`` serves SM ``t/4``,
quadrant ``t mod 4``.

The block is built in ASAP7 for a core clock of 1.06 GHz (943 ps) at the slow
corner (SS, 0.63 V, 100 C) with 5% on-chip variation, and hold is closed at
the fast corner too. It is about 232,000 placed cells plus eight SRAM macros
and is signed off hierarchically: the tile ``lsc_tile`` is hardened once and
placed eight times, and the top ``cuphea_lsc`` is signed off with the tiles
as macros. Behaviour at the ports and registers is defined in the interface
manual (Interface). This document gives the structure, the clocking, the
floorplan and the budgets.

Levels
------

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - level
     - module
     - instances
     - planned cells
   * - top
     - ``cuphea_lsc``
     - one
     - 16,000 of its own
   * - tile, hardened
     - ``lsc_tile``
     - ``u_tile0`` to ``u_tile7``
     - 27,000 each
   * - pending-request table
     - ``lsc_ptab`` around ``fakeregfile_128x64``
     - ``u_ptab0`` to ``u_ptab7``
     - macro and about 400 cells

``LANES`` sets the lanes per pass. It is 8, the planned value. The range 4 to
8 is allowed and the value is confirmed against the first synthesis count in
the run records.

Tile pipeline
-------------

A pass is taken on a rising edge where ``lane_valid`` and ``lane_ready`` are
both high. Every stage carries a valid bit. The data registers have no
enables. Each stage is clocked through its own clock gate (``lsc_clock_gate``
around ``ICGx1_ASAP7_75t_R``, test enable from ``scan_en``), and the whole
pipeline advances or holds together. Each gate's enable is the advance OR the
tile's reset, and the valid bits, the holding register's occupancy and the
request queue's control are on the ungated clock, so a reset clears the tile
even while it holds.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - stage
     - work
   * - skid
     - input skid register, bypassed when empty; takes the pass offered in the
       cycle a hold begins
   * - T1
     - input register; line tag from address bits 47 to 7; inactive and absent
       lanes get an all-ones key and sort last
   * - T2 to T7
     - six compare-exchange layers of an 8-input bitonic network, one layer a
       cycle; each element carries the key and the 3-bit lane number only
   * - T8
     - head marking, and gather of each sorted lane's offset, size and warp
       tag by lane number from a payload delay line
   * - T9
     - per-position 128-bit byte mask, 4-bit sector mask and 8-bit lane code
       at its lane's slot of the 64-bit lane map
   * - T10
     - segmented OR of byte masks, sector masks and lane maps, as a ripple
       from each segment's last position to its head
   * - T11
     - holding register: segment results in their sorted positions, head
       flags and a compacted list of head positions
   * - T12
     - two-entry request queue at the tile's east edge
   * - T13
     - top: arbitration, ID allocation, lane-map write request and the L1
       output register

The sort compares the key together with the lane number, so the head of a
segment is its lowest-numbered lane and a request's warp tag is fixed. The
holding register drains one request a cycle through a tree multiplexer over
the compacted head list. The ripple OR and the tree multiplexer each cross
between the lower and upper four positions once per bit, because the tile is
wire-bound across that line.

``lane_ready`` is a register. It is low during reset, while the top's
``pass_enable`` is low (tile disabled, BIST running or scan shifting) and while
the skid is full. The hold is decided at the end of each cycle from the
holding register's state and the request queue, whose ``req_ready`` comes from
a top register, so no block input reaches a clock gate in the same cycle.

The request queue has two entries so that a cycle without a grant does not
hold the pipeline. The top's grant is registered and can rest on another tile
when a stream starts, and a one-entry register would then cost one input
cycle.

Besides the plan's ports, the tile has ``pass_enable`` (input, from a top
register), ``busy`` (output, any pass or request held) and ``pass_error``
(three output pulses for the error cases of the interface manual).

Latency
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - path
     - cycles
   * - acceptance to T1 (skid bypassed)
     - 1
   * - sort, T2 to T7
     - 6
   * - head marking, masks, segmented OR, holding (T8 to T11)
     - 4
   * - tile request queue (T12)
     - 1
   * - top L1 output register (T13)
     - 1
   * - total, first request of an uncontended pass
     - 13
   * - bound
     - 16

Three cycles are spare for timing.

Top
---

Each SM has a round-robin arbiter over its four tiles, placed beside the
middle of those tiles. Grants are registers, and the arbiter's pointer moves
only on edges on which a grant can be given. A tile is granted only when its
table has a free entry and the SM's two-entry L1 output queue will have room.
The request ID is ``{tile[2:0], entry[6:0]}``. Each table has a 128-entry free
list, kept as a bitmap with a registered next free entry. The lane map is
written into the tile's table when the request is granted. Reads on the
pending-table port check the bitmap, read the table and free the entry, with
a fixed latency of four cycles.

The AHB-Lite slave and its registers run on the fabric clock. Counters and
sticky status bits are kept on the core clock, where their events happen, and
are read through a snapshot with a synchronized request and acknowledge.
Configuration crosses into the core the same way and is sent again when the
core reset ends. The fabric side synchronizes the core's reset state and ends
every access that needs the core with an ERROR response while the core is in
reset.

The tile enables leave the control block, and the tiles' error pulses, the
tables' BIST fail bits and the ports' transfer and read-error pulses reach it,
through one register stage in the strip, so no wire between registers runs
the length of the column. Status bits, counters and the BIST result take
their events one cycle later.

The BIST controller runs on the core clock. Its commands are pipelined along
the strip to a comparator beside each table. A start is accepted only while
the block is idle, and a start from the TAP needs a request that rises after
the core has seen it low since its reset, so a request level left high by an
idle TCK at power-up never starts a run. The TAP keeps an update of ``BIST``
or ``SCAN_CFG`` from Update-DR, with its instruction and bit, until the next
rising edge of TCK with ``tap_tms`` low and applies it there, and the rising
edge that enters Test-Logic-Reset clears ``request`` and ``scan_mode``. A TAP
reset therefore never raises the request. The TAP instructions are
``BYPASS``, ``IDCODE``, ``BIST`` and ``SCAN_CFG``.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 20 42

   * - SDC clock
     - port
     - period
     - modes
     - contents
   * - ``core_clk``
     - ``clk``
     - 0.943 ns
     - func, bist
     - tiles, arbiters, ID allocation, tables, BIST
   * - ``fabric_clk``
     - ``hclk``
     - 2.0 ns
     - func, bist
     - AHB-Lite slave and registers
   * - ``tck``
     - ``tck``
     - 20 ns
     - func, bist, shift
     - TAP controller and its registers
   * - ``scan_clk``
     - ``clk``
     - 5.0 ns
     - shift
     - core-domain flops
   * - ``scan_hclk``
     - ``hclk``
     - 5.0 ns
     - shift
     - fabric-domain flops

Every clock has 28 ps of setup and 8 ps of hold uncertainty. The core, fabric
and TCK clocks are asynchronous. In shift mode the tester drives ``clk`` and
``hclk`` in phase, so ``scan_clk`` and ``scan_hclk`` are timed together.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - mode
     - case analysis
     - purpose
   * - func
     - ``scan_en`` 0, BIST select 0
     - normal traffic
   * - shift
     - ``scan_en`` 1, ``scan_mode`` 1
     - scan shift at 200 MHz on every scanned flop
   * - bist
     - ``scan_en`` 0
     - march test at the core clock

The BIST select has no case value in bist mode, so the paths from its
register to the table multiplexers of all eight tables are timed at the core
clock. A select that arrived late would lose the first march write of a far
table. The tile has the modes func and shift.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 18 38

   * - interface
     - prefix
     - side
     - clock
     - budget each way
   * - lanes
     - ``lane_``
     - west
     - core
     - 380 ps
   * - L1 request
     - ``l1_``
     - east
     - core
     - 425 ps
   * - pending-table read
     - ``pt_``
     - east
     - core
     - 470 ps
   * - AHB-Lite
     - ``ahb_``
     - south
     - fabric
     - 1.0 ns
   * - TAP
     - ``tap_``
     - south
     - TCK, falling edge
     - 8 ns
   * - scan
     - ``scan_``
     - south
     - shift clocks
     - see the constraints' notes

A budget applies to inputs and outputs alike and counts from the mean clock
arrival at the port registers. The TAP's budget counts from the falling edge
of TCK, on which the block launches ``tap_tdo`` and the driving device changes
``tap_tms`` and ``tap_tdi``, as IEEE 1149.1 prescribes. At the core clock, a
lane input leaves 943 - 380 - 28 = 535 ps for the west strip's buffer, the
tile's input wire and the setup of the T1 or skid register.

Floorplan
---------

The tiles form one column along the block's west edge, tile 0 in the
southwest corner and tile 7 at the north, all in R0. Every tile's lanes enter
from the block's west pins, and no lane crosses another tile. A strip east of
the column holds the top logic. Each table sits beside its tile with its pins
facing the tile. SM 0's arbiter and ports sit beside tiles 1 and 2, SM 1's
beside tiles 5 and 6. AHB, TAP, BIST controller and scan ports sit at the
south end.

The column is set in from the die edge by a west strip of about 4 um, which
holds a buffer for every lane port, and a south strip of about 5 um, which
holds the clock root and the south ports' buffers. Plain channels between
tiles are at most 12 um wide and hold the clock tree's buffers and the reset
and scan pipeline. Over a tile only M7 is free for the top's signals.

Tile outline
~~~~~~~~~~~~

The first estimate is 9,700 flops and 19,500 other cells, about 5,300 um2 of
cells. At 54% utilization that is 9,800 um2 of core, about 113 by 87 um,
wider than tall within 1.3 to 1. The block is then about 155 by 750 um. The
tile's lanes enter on its west edge, requests and lane maps leave on its east
edge, and its clock pin sits at its southwest corner. The datapath is placed
from west to east in pipeline order. Tile signals route on M1 to M6. These
figures are replaced by those of the first synthesis in the run records.

Clock tree
----------

The core clock enters at the block's southwest corner. A trunk placed by the
project's own script runs from the entry to the middle of the column, and a
balanced binary tree with equal branch lengths runs from there to the eight
tile clock pins and to the strip's flops and tables. Most of every tile's
clock path is then shared, so common path pessimism removal takes the derate
off it. Clock buffers and clock gates are SLVT and count toward the SLVT
share. With LVT clock cells the routed layouts reached the tile pins at 312
to 321 ps and a tile's latest register 222 ps after its pin, over the budgets
below, and left the block's insertion 7.4 ps inside its limit with derates.
About two thirds of the trunk's delay is cell delay, and SLVT cells are about
17% faster at the slow corner. The tree holds about 3,600 cells, under 1.5%
of the block's.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - budget, slow corner, nominal
     - value
   * - entry to a tile clock pin
     - 300 ps
   * - tile clock pin to a flop
     - 210 ps
   * - spread between tile clock pins
     - 20 ps
   * - skew inside a tile
     - 40 ps

The insertion is 510 ps nominal. With 5% late derate it is at most 535 ps,
against the limit of 600 ps. The nominal skew across all tiles is 20 + 40 =
60 ps. The derate acts on the unshared part of the paths, about 340 ps (the
tile's 210 ps and the last 130 ps of the binary tree), and 5% early and late
on both sides adds about 34 ps, so the skew is about 94 ps against the limit
of 100 ps. The project's flat timing script measures both with derates and
path pessimism removal at every corner.

Power grid
----------

The tile has M1 and M2 rails and M5 and M6 straps, with its supply pins on M6.
The top adds M7 straps over the whole block, joined to the tiles' M6 pins, and
an M8 and M9 mesh. Bumps sit on a 50 um pitch over the whole block, VDD and
VSS alternating in a checkerboard, and are the feed points of the drop
analysis.

Static drop is linear in current, so 3% at 1.25 times the workload's power is
3 / 1.25 = 2.4% at the workload's power, which is what the analysis runs. The
drops of the levels add, so the limit is shared as 0.6% inside a tile and 1.8%
at the top. Each table is taken at 1.5 mW.

Test
----

There are 36 scan chains: chains ``4t`` to ``4t+3`` in tile ``t`` and chains
32 to 35 in the top. Chains are ordered by placement and each is within 10% of
its level's mean length. A lockup latch (``DLLx1``) is placed wherever a chain
passes between clock domains or between branches of the core clock tree. In a
tile the branches are the ungated clock and the output of each clock gate.
The top has no
clock gate, and its branches are the four strip taps of the core clock trunk,
each of which drives the strip's flops beside one pair of tiles. The tiles'
chains stay inside the tiles. The TAP's own flops stay out of the chains,
because they hold the test setup during shift. Scan mode is the ``SCAN_CFG``
bit of the TAP, and only the qualified scan enable (``scan_en`` AND
``scan_mode``) holds the block's output handshakes low and blocks table
writes. The tiles' clock gates and every scan flop take the qualified scan
enable. The scan ports reach the chains through AND gates with it, so in func
and bist the scan wires are constant and carry no timing path.

BIST runs a march test over all eight tables in parallel at the core clock,
started and read back through AHB and through the TAP.

Memories
--------

Each table is one ``fakeregfile_128x64`` (8.36 by 33.6 um, one read and one
write port, both on the core clock, pins on the west edge on M4). The kit
ships only a typical Liberty view, so the tables take a 10% derate and every
figure that rests on them is an estimate. The kit's simulation model has the
wrong ports and ORs its writes, so the project uses its own model. Power
analysis takes each table at 1.5 mW.

Resets
------

All resets are synchronous. ``rst_n`` passes a two-flop synchronizer and a
register pipeline to each tile. ``hresetn`` is synchronous to ``hclk``, as
AHB-Lite defines it, and resets the fabric domain directly, so the slave
answers an access in the first cycle after the reset. The minimum
lengths are 16 core cycles for ``rst_n``, 8 fabric cycles for ``hresetn`` and
five TCK edges with ``tap_tms`` high for the TAP. The ``rst_n`` length covers
the synchronizer (2 cycles plus one of uncertainty), the pipeline to the tiles
(3 cycles) and one cycle of reset at every register, with margin for the
fabric side to see the core's reset through its own synchronizer (2 fabric
cycles, 4.3 core cycles). The ``hresetn`` length covers the two-flop
synchronizers of every acknowledge that the fabric side waits for. What a reset of one domain alone does is defined in the interface manual
(Interface, section Resets).

Revision B
----------

Revision B adds the sticky ``STATUS`` bit 7 ``table_full``, which is set
while a tile holds a request and its table has no free entry, and changes
``ID`` to ``0x4C534302`` and ``IDCODE`` to ``0x2C5A0001`` (Interface, sections
Requests, AHB-Lite registers and Test access port). The ports, the other
registers, the latency, the throughput, the modes and the tile are those of
release 1.0.

Each SM port registers in every cycle whether one of its four tiles holds a
request while that tile's free list has no registered next entry. The event passes the strip stage and
the core registers' event register like the ports' read-error events, and the
two SMs are ORed into the status bit. The fabric side's clear mask grows to
bits 7 to 0. The revision adds nine registers, all in the top, and none for
the new ``ID`` and ``IDCODE`` values.

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - place
     - registers
     - count
   * - SM ports
     - the table-full event, one per SM
     - 2
   * - strip
     - the event's stage, one per SM
     - 2
   * - core registers
     - the event register, one per SM
     - 2
   * - core registers
     - ``STATUS`` bit 7 and its clear
     - 2
   * - AHB-Lite side, fabric clock
     - bit 7 of the clear mask
     - 1

Revision B is built as an ECO on the routed top of release 1.0, so the tile,
the pending-request tables, the clock trunk and the floorplan stay those of
release 1.0. The change is planned in the Revision B ECO plan.

Revision C
----------

Revision C changes the outcome of a BIST start that reaches the controller
on the edge on which a copy of ``CTRL`` enables tiles in the core, or one to
three edges before it, and changes ``ID`` to ``0x4C534303`` and ``IDCODE`` to
``0x3C5A0001`` (Interface, sections BIST, AHB-Lite registers and Test access
port). A start on the edge of such a copy or after it is refused without a
run, and a copy on the edges after an accepted start leaves every
``lane_ready`` low until the run ends. Release
1.0 and revision B do not meet these rules in that window (run
``bist-race-1``). The ports, the other registers, ``STATUS`` bit 7, the
latency, the throughput, the modes and the tile are those of revision B, and
so is every other case of BIST, including the length of a run and the edges
on which ``pt_rd_ready`` and the grants fall and rise.

Two changes in the top give this behaviour.

- The BIST controller decides a start once the tiles have been disabled for
  eight cycles, and its count of those cycles clears only in the cycle after
  a tile is enabled. Revision B therefore accepted a start in the cycle of
  the enable and refused it at the same time. Revision C also requires every
  enable in the core's copy of ``CTRL`` to be low in the cycle of the
  decision, so acceptance and refusal are judged from the same state.
- The strip registers that carry the tile enables from the control block
  load them only while the controller's ``bist_active`` is low. The BIST
  hold reaches tile pair ``k`` through ``k + 1`` strip stages and the enable
  through one, so in revision B an enable copied just after a start reached
  tiles 2 to 7 before their hold did.

The change adds gates only. No register is added, and the new ``ID`` and
``IDCODE`` values need none. Revision C is built as an ECO on the routed top
of revision B, so the tile, the pending-request tables, the clock trunk and
the floorplan stay those of release 1.0.

Revision D
----------

Revision D is the revision handed over for use. It changes ``ID`` to
``0x4C534304`` and ``IDCODE`` to ``0x4C5A0001`` (Interface, sections AHB-Lite
registers and Test access port), and it changes the top in four places:

- The SM arbiter's pointer holds on edges on which the L1 output queue has
  no room for a grant, so the tiles that hold a request are granted in turn
  whatever the pattern of ``l1_req_ready`` (section Top and Interface,
  section Passes).
- The TAP applies an update of ``BIST`` or ``SCAN_CFG`` on the next rising
  edge of TCK with ``tap_tms`` low and clears both settings on the rising
  edge into Test-Logic-Reset (section Top). This adds six registers on TCK.
- The TAP inputs are timed from the falling edge of TCK (section Port
  budgets).
- The top's chains take a lockup latch at every change of strip tap
  (section Test).

The ports, the other registers, ``STATUS``, the latency, the throughput, the
modes, the tile and every case of BIST, including revision C's rules for a
start that meets a copy of ``CTRL``, are those of revision C.
