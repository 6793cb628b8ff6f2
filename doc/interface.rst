Interface
=========

This manual defines what cuphea-lsc shows at its ports and registers. It is
complete enough to verify the block from, and it is the reference that the
model in ``model/`` follows. It describes revision D, the revision handed over
for use. Release 1.0 (revision A) and revisions B and C are named only where a
reader may meet them: their ``ID`` and ``IDCODE`` values, ``STATUS`` bit 7 and
the BIST start race of release 1.0 and revision B (section BIST). Times are in
core clock cycles unless a unit is given. A transfer on a valid/ready
interface happens on a rising edge of the interface's clock at which valid and
ready are both high. The cycle that ends with that edge is the transfer's
cycle.

Block ports
-----------

The block serves two streaming multiprocessors, SM 0 and SM 1. Tile ``t``
serves SM ``t/4``. Vectors that repeat per tile or per SM are packed with
tile 0 or SM 0 in the lowest bits. ``LANES`` is 8.

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 10 52

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - core
     - core reset, active low, asynchronous at the port; synchronized by two
       flops and then used as a synchronous reset
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 2.0 ns
   * - ``hresetn``
     - in
     - 1
     - fabric
     - AHB reset, active low, synchronous to ``hclk`` as AHB-Lite defines it
   * - ``tck``
     - in
     - 1
     -
     - test clock, 20 ns
   * - ``lane_valid``
     - in
     - 8
     - core
     - one pass offered to tile ``t`` (bit ``t``)
   * - ``lane_ready``
     - out
     - 8
     - core
     - tile ``t`` takes the pass
   * - ``lane_active``
     - in
     - 8 x LANES
     - core
     - lane ``i`` of tile ``t`` at bit ``LANES*t + i``
   * - ``lane_addr``
     - in
     - 8 x LANES x 48
     - core
     - 48-bit virtual byte address, lane ``i`` of tile ``t`` at bits
       ``48*(LANES*t + i)`` upward
   * - ``lane_size``
     - in
     - 8 x LANES x 3
     - core
     - access size code, 0 to 4 for 1, 2, 4, 8 or 16 bytes, lane ``i`` of
       tile ``t`` at bits ``3*(LANES*t + i)`` upward
   * - ``lane_wtag``
     - in
     - 8 x LANES x 8
     - core
     - warp tag, lane ``i`` of tile ``t`` at bits ``8*(LANES*t + i)``
       upward
   * - ``l1_req_valid``
     - out
     - 2
     - core
     - request to SM ``s``'s L1 (bit ``s``)
   * - ``l1_req_ready``
     - in
     - 2
     - core
     - the L1 takes the request
   * - ``l1_req_tag``
     - out
     - 2 x 41
     - core
     - line tag, address bits 47 to 7
   * - ``l1_req_sector``
     - out
     - 2 x 4
     - core
     - 32-byte sectors touched
   * - ``l1_req_bytes``
     - out
     - 2 x 128
     - core
     - bytes touched, bit ``b`` for line offset ``b``
   * - ``l1_req_id``
     - out
     - 2 x 10
     - core
     - request ID ``{tile[2:0], entry[6:0]}``
   * - ``l1_req_wtag``
     - out
     - 2 x 8
     - core
     - warp tag of the request
   * - ``pt_rd_valid``
     - in
     - 2
     - core
     - pending-table read by SM ``s``
   * - ``pt_rd_ready``
     - out
     - 2
     - core
     - the block takes the read
   * - ``pt_rd_id``
     - in
     - 2 x 10
     - core
     - request ID to read and free
   * - ``pt_rd_data_valid``
     - out
     - 2
     - core
     - read data present, one cycle per read
   * - ``pt_rd_data``
     - out
     - 2 x 64
     - core
     - lane map of the request
   * - ``ahb_*``
     - 
     - 
     - fabric
     - AHB-Lite slave (section AHB-Lite registers)
   * - ``tap_tms``, ``tap_tdi``
     - in
     - 1
     - TCK
     - test mode select and test data in, changed by the driving device on
       the falling edge of TCK and sampled on the rising edge, as IEEE 1149.1
       prescribes
   * - ``tap_tdo``, ``tap_tdo_en``
     - out
     - 1
     - TCK
     - test data out and its enable, changing on the falling edge of TCK
   * - ``scan_en``
     - in
     - 1
     - shift clocks
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36
     - shift clocks
     - scan chains, chain ``4t`` to ``4t+3`` in tile ``t`` and 32 to 35 in
       the top

The AHB-Lite ports are ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``,
``ahb_hreadyout``, ``ahb_hrdata[31:0]`` and ``ahb_hresp``.

Handshake rules
---------------

Every ready output of the block (``lane_ready``, ``pt_rd_ready``) and every
valid output (``l1_req_valid``, ``pt_rd_data_valid``) comes from a register,
gated only by the qualified scan enable (section Modes).
A ready output may fall at any time and carries no promise about the next
cycle. Once ``l1_req_valid`` is high it stays high, with the request's fields
unchanged, until the request is taken. The block never takes a pass or a read
while the logic behind the port is in reset, and never shows a valid output
during its own reset. An SM may raise and drop ``lane_valid`` and
``pt_rd_valid`` freely. The block ignores the other inputs of an interface in
cycles without a transfer.

Passes
------

A pass is a group of up to ``LANES`` lane accesses offered to one tile in one
transfer. Lane ``i`` takes part when its ``lane_active`` bit is 1 and its size
code is 4 or less. Such a lane is called active below.

For an active lane with size code ``s`` (``2**s`` bytes) and address ``a``:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - field
     - value
   * - line tag
     - ``a[47:7]``
   * - line offset
     - ``a[6:0]`` with its ``s`` lowest bits taken as zero
   * - bytes
     - ``2**s`` consecutive bits from the line offset
   * - sector
     - bit ``offset[6:5]``
   * - lane code
     - eight bits: ``offset[6:s]``, then a one, then ``s`` zeros

The lanes of a pass fall into segments, one for each distinct line tag among
the active lanes. Each segment gives one request:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - request field
     - value
   * - ``tag``
     - the segment's line tag
   * - ``sector``
     - OR of its lanes' sectors
   * - ``bytes``
     - OR of its lanes' bytes
   * - ``wtag``
     - the warp tag of the lowest-numbered lane in the segment
   * - lane map
     - 64 bits, lane ``i``'s code at bits ``8i+7`` to ``8i`` for each lane
       ``i`` of the segment, zero elsewhere

A tile sends the requests of a pass in increasing order of line tag, and the
requests of its passes in the order of the passes. A pass with no active lane
gives no request. A pass that gives ``k`` requests occupies its tile's drain
for ``k`` cycles, and a pass with no active lane occupies it for one cycle.
The requests of different tiles of one SM share the SM's L1 port. The tiles
of one SM that hold a request and have a free entry in their table are
granted in turn, so each waits for at most three requests of the other
tiles, whatever the pattern of ``l1_req_ready``.

The lane map is not sent on the L1 port. It is written into the tile's
pending-request table under the request's ID and is read back on the
pending-table port.

Error cases
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - case
     - outcome
     - status bit
   * - misaligned address (``a[s-1:0]`` not zero)
     - the lane is taken with its offset rounded down to the size
     - ``misaligned``
   * - size code 5 to 7 on a lane whose ``lane_active`` is 1
     - the lane is taken as inactive
     - ``size_error``
   * - active lanes of one pass with different warp tags
     - requests are formed as usual, each with the warp tag of its
       lowest-numbered lane
     - ``mixed_wtag``
   * - no active lane
     - the pass is taken and gives no request
     - none

The status bits are sticky and are described under AHB-Lite registers. Lanes
whose ``lane_active`` bit is 0 are never checked.

Pass acceptance
~~~~~~~~~~~~~~~

``lane_ready[t]`` is high when tile ``t`` can take a pass. It is low while the
core is in reset and for a few cycles after, while tile ``t`` is disabled by
``CTRL.tile_enable[t]``, during a BIST run and until edge ``r + t/2`` after it
(section BIST), while the qualified scan enable is high, and while the tile's
input skid register is full. The skid fills when the tile's pipeline holds in
the cycle of a transfer, so ``lane_ready`` can fall for a cycle or more under
back pressure. Disabling a tile stops new passes only. Passes already taken
drain normally.

Requests
--------

A request leaves on SM ``s``'s L1 port with ``l1_req_valid[s]`` and is taken
when ``l1_req_ready[s]`` is high. Its ID is ``{t[2:0], entry[6:0]}``, where
``t`` is the tile and ``entry`` a free entry of tile ``t``'s pending-request
table, chosen by the block. Which free entry is chosen is not specified. An ID
is outstanding from its request's L1 transfer until the read that frees it.
A tile whose table has no free entry sends no request until a read frees one,
and then holds its passes, so its ``lane_ready`` falls.

An entry is taken on the edge that grants its tile's request to the SM's port,
which comes before the request's L1 transfer. It is free again from the second
edge after the edge that takes the read that frees it, so after a read taken
on edge ``n`` the tile has a free entry in the cycle that follows edge ``n+2``.
A table can therefore be full while up to two of its tile's granted requests
still wait in the SM's L1 queue, with 126 of its IDs seen on the L1 port.
``STATUS.table_full`` is set by every core cycle in which a tile holds a
request while its table has no free entry. A cycle with this
condition that ends on edge ``e`` sets the bit on edge ``e+3``. A read of a
free entry taken on edge ``n`` is checked in the cycle that ends on edge
``n+1`` and sets ``pt_free_read`` on edge ``n+4``, with the same delay, so a
``STATUS`` read sees ``table_full`` on the same terms as the other bits. A
tile that waits only for room in the SM's L1 queue or for the SM's grant, with
a free entry in its table, does not set the bit. A BIST run never sets it,
because a run starts with every entry free and no grant or read changes the
free lists while it runs.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

Without contention the first request of a pass is valid on the L1 port 13
cycles after the pass's transfer: a pass taken on edge ``n`` shows
``l1_req_valid`` in the cycle after edge ``n+12``. Without contention means
that no other tile of the SM has a request waiting and that the SM's grant
has rested for at least two cycles. A grant that still rests on another tile,
whose last request left in the cycle before, costs one cycle more (14
cycles). The bound is 16 cycles. A
tile takes one pass every cycle while its passes each touch one line, its
SM's port is free and its table has free entries. Each SM's L1 port carries one
request a cycle.

Pending-table reads
-------------------

A read on SM ``s``'s port is taken when ``pt_rd_valid[s]`` and
``pt_rd_ready[s]`` are both high. A read taken on edge ``n`` returns
``pt_rd_data_valid[s]`` high, with ``pt_rd_data``, in the cycle after edge
``n+3``, so the SM samples it on edge ``n+4``. Every taken read returns
exactly one data cycle, in the order of the reads, unless a core reset comes
first. A read of an outstanding ID returns its lane map and frees the entry.

``pt_rd_ready[s]`` is low while the core is in reset and until edge ``R + 3``
(section BIST), from three edges after BIST ``running`` rises to three edges
after it falls (edges ``f`` and ``r`` of section BIST), and while the
qualified scan enable is high. Otherwise it is high, so each SM can read once
a cycle. A read taken in the first edges of a run, before ``pt_rd_ready``
falls, returns all zeros like the reads of free entries and of other SMs' IDs
below, because every entry is free when a run starts.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - case
     - outcome
     - status bit
   * - read of an outstanding ID of one of the SM's own tiles
     - its lane map; the entry is freed
     - none
   * - read of a free entry, including a second read of one ID
     - all zeros; nothing is freed
     - ``pt_free_read``
   * - read of an ID of the other SM's tiles (SM 0 reading tile 4 to 7, or
       SM 1 reading tile 0 to 3)
     - all zeros; nothing is freed
     - ``pt_foreign_read``
   * - read of an ID whose request is allocated but not yet taken on L1
     - not allowed: the data is undefined and the entry may be freed; other
       IDs are unaffected
     - none

A new ID may be read from the cycle after its request's L1 transfer. Two reads
of one ID in consecutive cycles return the lane map and then zeros. Reads on
the two ports never meet, because each SM reads only its own tables.

AHB-Lite registers
------------------

The AHB-Lite slave runs on ``hclk`` and decodes ``ahb_haddr[11:0]``.
``ahb_haddr[1:0]`` and ``ahb_hsize`` are ignored, so every access reads or
writes the whole word at ``ahb_haddr[11:2]``. Reads of unmapped addresses
return zero and writes to them are ignored, with an OKAY response. Writes to
``ID`` and ``BIST_STATUS`` are ignored, with an OKAY response.

Registers kept in the core domain are read through a snapshot. The slave
holds ``ahb_hreadyout`` low while it asks the core for a copy and waits for
the acknowledge, which takes 4 to 15 fabric cycles at the rated clocks. An
access alone waits 4 or 5 cycles, for its request and its acknowledge to
pass their synchronizers. It waits longest when ``CTRL`` writes just before
it are still being copied into the core (subsection Configuration), because
it is launched only once the core holds the newest ``CTRL``: it then waits
for a copy still in its handshake to finish, for the next copy's
acknowledge and for its own. Writes that act in the core (clears and BIST
starts) wait for the core's acknowledge in the same way.

The accesses that need the core are the reads of ``STATUS``,
``BIST_STATUS`` and the two counters, the writes to ``STATUS`` and the
counters, and the writes to ``BIST_CTRL`` with bit 0 set. A write to
``BIST_CTRL`` with bit 0 clear starts nothing and ends with OKAY after one
wait state. Accesses to the other registers complete without wait states.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 14 52

   * - offset
     - register
     - access
     - domain
     - contents
   * - 0x000
     - ``ID``
     - RO
     - fabric
     - ``0x4C534304`` in revision D (``0x4C534301`` in revision A,
       ``0x4C534302`` in revision B and ``0x4C534303`` in revision C)
   * - 0x004
     - ``CTRL``
     - RW
     - fabric
     - bits 7 to 0 ``tile_enable``; reset 0. Bits 31 to 8 read 0, and writes
       to them are ignored
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - core
     - sticky status bits, listed below; reset 0
   * - 0x00C
     - ``BIST_CTRL``
     - WO
     - fabric
     - writing bit 0 as 1 starts BIST; reads return 0
   * - 0x010
     - ``BIST_STATUS``
     - RO
     - core
     - bit 0 ``running``, bit 1 ``done``, bit 2 ``fail``, bits 15 to 8
       ``table_fail``
   * - 0x014
     - ``REQ_COUNT0``
     - RO, write clears
     - core
     - requests taken on SM 0's L1 port, 32 bits, wrapping
   * - 0x018
     - ``REQ_COUNT1``
     - RO, write clears
     - core
     - requests taken on SM 1's L1 port, 32 bits, wrapping

.. list-table:: ``STATUS`` bits
   :header-rows: 1
   :widths: 10 25 65

   * - bit
     - name
     - set by
   * - 0
     - ``misaligned``
     - an active lane with a misaligned address in a taken pass
   * - 1
     - ``size_error``
     - a lane with ``lane_active`` 1 and a size code above 4 in a taken pass
   * - 2
     - ``mixed_wtag``
     - a taken pass whose active lanes carry different warp tags
   * - 3
     - ``pt_free_read``
     - a taken read of a free entry
   * - 4
     - ``pt_foreign_read``
     - a taken read of another SM's ID
   * - 5
     - ``bist_refused``
     - a BIST start while the block is not idle
   * - 6
     - ``bist_ignored``
     - a BIST start while BIST runs
   * - 7
     - ``table_full``
     - a core cycle in which a tile holds a request while its table has no
       free entry (section Requests)

Bit 7 exists from revision B on. In revision A it reads 0 and writes to it
are ignored.

A pass sets bits 0 to 2 on edge ``n + 4``, where ``n`` is the edge on which
it enters its tile's input register. That is the pass's transfer edge unless
the tile holds in the cycle of the transfer. The pass then waits in the skid
register and enters on the next edge on which the tile advances. Either way
the bits are set eight or more edges before the pass's first request is
valid on the L1 port (subsection Latency and throughput).

Writing 1 to a ``STATUS`` bit clears it. A bit set in the same core cycle as
its clear stays set. A counter write clears the counter. A request taken in
the cycle of the clear is not counted.

Configuration
~~~~~~~~~~~~~

``CTRL`` lives in the fabric domain. Its value is copied into the core by a
level request with acknowledge after every write, after the fabric reset ends
and after the core reset ends. The core's copy is 0 from its reset until the
first copy arrives, so every tile refuses passes until then. A write of
``CTRL`` completes at once. The core then takes the newest value within about
12 fabric cycles.

BIST
----

BIST runs a march test over all eight pending-request tables together at the
core clock, with the elements up (write 0), up (read 0, write 1), up (read 1,
write 0), down (read 0, write 1), down (read 1, write 0), up (read 0), where 0
and 1 are all-zero and all-one words. A table fails when any read differs from
the expected word. A run takes 1,310 core cycles, from the edge on which
``running`` rises to the edge on which it falls.

A start comes from AHB (``BIST_CTRL`` bit 0) or from the TAP (instruction
``BIST``). The AHB-Lite start crosses into the core as a level request with
acknowledge, and the TAP start as a rise of the TAP's ``request`` level.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - start while the block is idle
     - BIST runs; ``running`` is 1 until it ends, then ``done`` is 1 and
       ``fail`` and ``table_fail`` give the result
   * - start while the block is not idle
     - no run; ``bist_refused`` is set
   * - start while BIST runs
     - no effect on the run; ``bist_ignored`` is set
   * - TAP start request already high when the core reset ends
     - acknowledged without a run; a start needs a request that rises after
       the core has seen it low

The block is idle when every ``CTRL.tile_enable`` bit in the core has been 0
for at least eight cycles, no tile holds a pass or a request, both L1 ports
are empty, every table's entries are free and no pending-table read is in
flight. The ports follow a run a few edges late. ``lane_ready`` is already
low when a run starts, because every tile has been disabled for eight cycles,
and rises only after the run. ``pt_rd_ready`` and the grants to the tiles
fall three edges after ``running`` rises and rise three edges after it falls,
so reads can still be taken in the run's first cycles. Subsection Start timing
gives the exact windows. A copy of ``CTRL`` that reaches the core during a
run is kept, and the tiles that it enables take passes only after the run.
A new run clears ``done``, ``fail`` and ``table_fail`` on edge ``a``
(subsection Start timing). ``fail`` and ``table_fail`` read 0 in
``BIST_STATUS`` while ``running`` is 1, except in the run's last core cycle,
in which they take the run's result. One cycle later ``running`` falls and
``done`` rises. They keep the result until the next run starts or the core
reset. The table contents after a run are unspecified, which no read can see,
because every entry is free.

Start timing
~~~~~~~~~~~~

The cycles below are counted in core clock edges. Edge ``s`` is the edge on
which a start, after its synchronizer, reaches the BIST controller, and edge
``c`` is the edge on which the core's copy of ``CTRL`` changes. An AHB-Lite
start reaches the controller 6 to 8 core edges before the rising edge of
``hclk`` on which its ``BIST_CTRL`` write completes. A TAP start reaches it on
the third rising edge of ``clk`` after the rising edge of TCK on which
``request`` rises (section Test access port), or on the fourth when the two
edges nearly coincide. A run begins on edge ``a``, on which ``running``
rises, and ends on edge ``e``, on which ``running`` falls and ``done`` rises.
The ports show the run between edges ``f = a + 3`` and ``r = e + 3``.

.. list-table:: Outputs during a run
   :header-rows: 1
   :widths: 30 35 35

   * - output
     - falls on
     - rises on
   * - ``pt_rd_ready``, both ports
     - ``f``
     - ``r``
   * - grants to the tiles
     - ``f``
     - ``r``
   * - ``lane_ready`` of tiles ``2k`` and ``2k + 1``
     - before ``a``, because every tile is disabled when a start is accepted
     - ``r + k`` at the earliest (subsection End of a run)

The controller decides a start in the cycle after edge ``s``, from the core's
copy of ``CTRL`` in that cycle and from the idle state of the block in the
cycle after edge ``s - 3``. Acceptance and refusal are judged from this one
state, so a start is never both accepted and refused. An accepted start runs
from ``a = s + 1``, and a refused start sets ``bist_refused`` on edge
``s + 2``. A start that finds every tile disabled, but for fewer than eight
cycles since the copy that disabled the last tile on edge ``c``, waits. It is
decided in the cycle after edge ``c + 8`` and then runs from ``c + 9`` or sets
``bist_refused`` on ``c + 10``.

A pending-table read taken on edge ``n`` is in flight until its data cycle
after edge ``n + 3``. A read taken on an edge from ``s - 6`` to ``s - 3``
therefore makes the block not idle for a start on ``s``, and one taken on
``s - 2`` or later does not affect the decision. When the start is accepted,
every entry is free, so a read taken on an edge from ``s - 2`` to ``f`` is a
read of a free entry or of another SM's ID. It returns ``pt_rd_data_valid``
in the cycle after edge ``n + 3`` with all-zero data, sets ``pt_free_read``
or ``pt_foreign_read`` on edge ``n + 4``, frees nothing and does not change
the run or its result.

The first table covers a copy that enables a tile after every tile has been
disabled for at least eight cycles, with the block idle. The second covers a
copy that disables the last enabled tile, with the block idle, and a copy
that enables a tile again while the start waits.

.. list-table:: Start against a copy that enables a tile
   :header-rows: 1
   :widths: 24 22 24 30

   * - copy on edge ``c``
     - outcome
     - status bit
     - ``lane_ready`` of the enabled tiles
   * - ``s - 2``, ``s - 1`` or earlier
     - no run
     - ``bist_refused`` on ``s + 2``
     - rises on ``c + 3``
   * - ``s``, the edge of the start
     - no run
     - ``bist_refused`` on ``s + 2``
     - rises on ``c + 3``
   * - ``s + 1`` or ``s + 2``
     - run from ``s + 1``
     - none
     - low until after the run (subsection End of a run)
   * - from ``s + 3`` to ``e``
     - no effect on the run
     - none
     - low until after the run

.. list-table:: Start against a copy that disables the last tile
   :header-rows: 1
   :widths: 30 24 22 24

   * - copies
     - outcome
     - status bit
     - ``lane_ready``
   * - disabling copy on ``s - 8`` or earlier
     - run from ``s + 1``
     - none
     - low from ``c + 3``
   * - disabling copy on ``c`` from ``s - 7`` to ``s``
     - the start waits, run from ``c + 9``
     - none
     - low from ``c + 3``
   * - as above, then an enabling copy on ``c2`` up to ``s``
     - no run
     - ``bist_refused`` on ``s + 2``
     - rises on ``c2 + 3``
   * - as above, then an enabling copy on ``c2`` from ``s + 1`` to ``c + 8``
     - no run
     - ``bist_refused`` on ``c2 + 2``
     - rises on ``c2 + 3``
   * - as above, then an enabling copy on ``c2 = c + 9`` or later
     - run from ``c + 9``
     - none
     - low until after the run
   * - disabling copy on ``s + 1`` or later
     - no run
     - ``bist_refused`` on ``s + 2``
     - falls on ``c + 3``

With the block not idle, the rows of this table that give a run give no run
instead, and ``bist_refused`` is set on ``s + 2``, or on ``c + 10`` for a
start that waited.

The end of a core reset restarts the count of disabled cycles in the same way
as a copy that disables the last tile on edge ``R``, the edge on which the
core leaves reset. ``R`` is the second rising edge of ``clk`` after ``rst_n``
rises. The core's copy of ``CTRL`` is 0 from the reset, so a start waits
until ``R + 8`` and runs from ``R + 9`` at the earliest. A TAP start reaches
the controller on ``R + 2`` at the earliest, and a TAP request that the core
already sees high on edge ``R`` is acknowledged without a run. The fabric
then sends ``CTRL`` again (section Configuration). A non-zero ``CTRL`` lands
as an enabling copy on ``R + 7``, ``R + 8`` or ``R + 9``, depending on the
phase of ``hclk``, so a TAP start on an edge from ``R + 2`` to ``R + 8`` has
one of two outcomes.

.. list-table:: TAP start after a core reset with a non-zero ``CTRL``
   :header-rows: 1
   :widths: 26 24 26 24

   * - copy after the reset
     - outcome
     - status bit
     - ``lane_ready`` of the enabled tiles
   * - on ``c2 = R + 7`` or ``R + 8``
     - no run
     - ``bist_refused`` on ``c2 + 2``, or on ``s + 2`` for a start after
       ``c2``
     - rises on ``c2 + 3``
   * - on ``c2 = R + 9``
     - run from ``R + 9``
     - none
     - low until after the run

With ``CTRL`` 0 the copy changes nothing, and a TAP start from ``R + 2`` to
``R + 8`` runs from ``R + 9``. With a non-zero ``CTRL``, a start on ``R + 9``
or later meets the copy as in the first table. An AHB-Lite access to a core
register while the fabric sees the core in reset ends with an ERROR response
(section Resets), and a later AHB-Lite start waits for the copy, so it is
decided on the ``CTRL`` sent after the reset.

When a start from each source reaches the controller, the first on edge
``s1`` and the second on edge ``s2``, the second start has the outcome below.

.. list-table:: Starts from AHB-Lite and the TAP
   :header-rows: 1
   :widths: 35 40 25

   * - second start
     - outcome
     - status bit
   * - ``s2 = s1``
     - decided as one start
     - none, or ``bist_refused``
   * - while the first start waits, up to edge ``c + 8``
     - decided with the first start
     - none, or ``bist_refused``
   * - from ``a`` to ``e - 1``, in a cycle with ``running`` high
     - no effect on the run
     - ``bist_ignored`` on ``s2 + 2``

A start that follows a refused start is decided on its own.

A start and a copy of ``CTRL`` pass synchronizers of their own, so when they
reach the core within a core cycle or two of each other, which of them comes
first is free and the block may give the outcome of either order. The same
holds for a start from each source. Software that needs a given outcome must
not issue a TAP start together with a ``CTRL`` write or an AHB-Lite start,
nor in the first 12 core cycles after ``rst_n`` rises while ``CTRL`` enables
a tile. The AHB-Lite slave keeps the order of its own accesses. It launches
a start only once the core holds the newest ``CTRL``, so an AHB-Lite start is
decided on every ``CTRL`` write before it, and a ``CTRL`` write after it
reaches the core after edge ``s``.

End of a run
~~~~~~~~~~~~

``pt_rd_ready`` and the grants rise on edge ``r``. Tables ``2k`` and
``2k + 1`` leave BIST on edge ``e + 1 + k`` and take lane-map writes from
edge ``e + 2 + k``, so tables 6 and 7 take them from ``r + 2``. A new run
that starts from ``a' = s + 1`` lowers them again on ``f' = a' + 3``.

.. list-table::
   :header-rows: 1
   :widths: 35 45 20

   * - event
     - outcome
     - status bit
   * - start on edge ``e - 1`` or earlier
     - no effect on the run
     - ``bist_ignored`` on ``s + 2``
   * - start on edge ``e`` or later, with no enabling copy up to edge ``s``
       and the block idle
     - a new run from ``s + 1``, so ``pt_rd_ready`` and the grants are high
       only from ``r`` to ``f' = s + 4``, one cycle for a start on ``e``
     - none
   * - start on edge ``e`` or later, after an enabling copy on ``c`` up to
       ``s``
     - no run, and ``lane_ready`` as in the next two rows
     - ``bist_refused`` on ``s + 2``
   * - copy that enables a tile on edge ``c``, up to ``e``
     - ``lane_ready`` of tiles ``2k`` and ``2k + 1`` rises on ``r + k``
     - none
   * - such a copy on edge ``c`` after ``e``, when no start from ``e`` to
       ``c - 1`` began a new run
     - ``lane_ready`` of tiles ``2k`` and ``2k + 1`` rises on the later of
       ``c + 3`` and ``r + k``
     - none
   * - such a copy on edge ``c`` after a start on ``s``, from ``e`` to
       ``c - 1``, that began a new run
     - the copy is held through the new run, which ends on ``e'``, and
       ``lane_ready`` of tiles ``2k`` and ``2k + 1`` rises on
       ``r' + k = e' + 3 + k``
     - none

For a start on ``e``, ``e + 1`` or ``e + 2``, ``pt_rd_ready`` and the grants
rise on ``r`` while ``running`` is already high again. A read taken on an
edge from ``r + 1`` to ``f'`` is then a read of a free entry or of another
SM's ID, as in the first edges of any run (subsection Start timing).

No request waits through a run. A start is accepted only with every tile
disabled for eight cycles and the block idle, and the enables are held at
the control block while the controller runs, so no tile holds a pass or a
request while ``running`` is 1, and no tile request is valid while any table
is in BIST, from edge ``a + 1`` to edge ``e + 4``. The first request granted
after a run is granted on edge ``r + 1`` at the earliest and writes its lane
map on ``r + 2``, when every table has left BIST. The grants that reopen
while tables 4 to 7 are still in BIST therefore cannot meet a lane-map
write.

Release 1.0 and revision B do not meet these rules in the race window. A TAP
start on the edge of a copy that enables the tiles gives a run with
``bist_refused`` set, and a copy one to three edges after the start lets
tiles 2 to 7 take passes in the run's first cycles (run ``bist-race-1``,
40 of 801 trials). Revision D keeps the fix of revision C, whose BIST
controller and strip stages it shares. Release 1.0 and revisions B and C are
no longer handed over for use.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Its updates of
``BIST`` and ``SCAN_CFG`` take effect after Update-DR, on the edge given
below. It has no reset pin and is reset by five rising edges of TCK with
``tap_tms`` high. Test-Logic-Reset selects ``IDCODE``. The instruction
register captures ``0101``.

.. list-table::
   :header-rows: 1
   :widths: 15 12 12 61

   * - instruction
     - code
     - length
     - data register
   * - ``IDCODE``
     - 0001
     - 32
     - ``0x4C5A0001`` in revision D (``0x1C5A0001`` in revision A,
       ``0x2C5A0001`` in revision B and ``0x3C5A0001`` in revision C). The
       version field (bits 31 to 28) is the revision's number, 4 in
       revision D
   * - ``BIST``
     - 0010
     - 12
     - captures ``{table_fail[7:0], fail, done, running, request}``; an
       update sets ``request`` from bit 0
   * - ``SCAN_CFG``
     - 0011
     - 1
     - ``scan_mode``; captured and updated
   * - ``BYPASS``
     - 1111 and every other code
     - 1
     - captures 0

Bits 11 to 1 of ``IDCODE`` are 0, because no manufacturer code is assigned,
so the value is not a registered IEEE 1149.1 identity.

The instruction register takes its new value on the falling edge of TCK in
Update-IR. An update of ``BIST`` or ``SCAN_CFG`` in Update-DR takes effect
on the next rising edge of TCK with ``tap_tms`` low. That is the edge from
Update-DR to Run-Test/Idle or, when the controller goes on from Update-DR to
Select-DR-Scan, the later edge into Capture-DR or Capture-IR. A rising edge
with ``tap_tms`` high never sets ``request`` or ``scan_mode``, and the rising
edge that enters Test-Logic-Reset clears both. Five rising edges with
``tap_tms`` high therefore reset the TAP from any state without setting
either. The controller is in Test-Logic-Reset after the fifth of them at the
latest, and the falling edge that follows selects ``IDCODE``.

``request`` is the TAP's BIST start level. A start needs it to rise, so
software writes 1 to start and 0 before the next start. The BIST result bits
are synchronized into the TCK domain and are valid once ``done`` reads 1.
``scan_mode`` and ``request`` are cleared by Test-Logic-Reset only.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - mode
     - how it is entered
     - behaviour
   * - func
     - ``scan_en`` low
     - normal traffic
   * - shift
     - ``scan_mode`` 1 and ``scan_en`` high
     - every scanned flop shifts at up to 200 MHz on ``clk`` and ``hclk``
   * - bist
     - a BIST start while idle
     - march test at the core clock

The qualified scan enable is ``scan_en`` AND ``scan_mode``. While it is high,
``lane_ready``, ``l1_req_valid``, ``pt_rd_ready`` and ``pt_rd_data_valid``
are held low and no table is written, so a shift shows no transfer at a port
and changes no memory. A shift leaves every scanned flop with shifted data,
the AHB-Lite slave's registers on ``hclk`` among them, so both ``rst_n`` and
``hresetn`` must be applied after a shift before functional use. The tables
are not scanned and keep their contents.

While the qualified scan enable is low, ``scan_out`` is 0 and
``scan_in`` reaches no chain. ``scan_en`` alone, with ``scan_mode`` 0, changes
nothing in functional operation, because the tiles' clock gates and every
scan flop take the qualified scan enable, not the pin.

Resets
------

Every reset is active low and acts synchronously. ``rst_n`` first passes a
two-flop synchronizer, and ``hresetn`` is synchronous to ``hclk``. The
minimum lengths below cover the synchronizers, the reset pipeline to the
tiles and every handshake that a reset must clear. They hold at the rated
clocks (core 943 ps, fabric 2.0 ns).

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - reset
     - minimum length
     - clears
   * - ``rst_n``
     - 16 core cycles
     - tiles, arbiters, L1 queues, free lists (every entry free), reads in
       flight, counters, ``STATUS``, BIST state and results, the core's copy
       of ``CTRL``
   * - ``hresetn``
     - 8 fabric cycles
     - the AHB slave, ``CTRL`` and the fabric side of every crossing; an
       access may start in the first cycle after it, and ``ahb_hreadyout``
       is high from the first rising edge of ``hclk`` in reset
   * - TAP
     - 5 rising TCK edges with ``tap_tms`` high and the falling edge after
       them
     - the TAP controller, instruction, ``request`` and ``scan_mode``

A reset of one domain alone does the following.

- ``rst_n`` alone discards passes in flight, requests not yet taken and reads
  not yet answered. No valid output rises until a new pass or read is taken.
  All IDs become free. ``CTRL`` is copied in again once the reset ends, so
  tiles accept passes again a few cycles later without software. While the
  fabric sees the core in reset, every AHB access that needs the core
  (section AHB-Lite registers), including one already waiting, ends with an
  ERROR response. The other accesses end with OKAY. No access is held for
  longer than 15 fabric cycles before its response, OKAY or ERROR, begins.
- ``hresetn`` alone clears ``CTRL``, whose new value 0 is then copied into the
  core, so every tile stops taking passes. Core state, counters and traffic in
  flight are kept.
- A TAP reset alone clears ``scan_mode`` and the TAP's BIST ``request`` and
  starts nothing, whatever state the TAP is in, because no rising edge with
  ``tap_tms`` high sets ``request`` (section Test access port). A BIST run
  already started continues.

At power-up TCK may be idle, so the TAP's registers hold unknown values until
the TAP is reset. A ``request`` that is high when the core reset ends is
acknowledged without a run (section BIST), and a TAP reset before or after
the core reset starts no run, whatever state the TAP powered up in. Because
of this and of the qualified scan enable, functional operation never depends
on the TAP's power-up state.
