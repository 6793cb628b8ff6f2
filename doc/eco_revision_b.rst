Revision B ECO plan
===================

Revision B adds ``STATUS`` bit 7 ``table_full`` and the revision's ``ID``
and ``IDCODE`` values (Specification, section Revision B). It is made as a
functional ECO on the routed top of release 1.0, so that the tile, the
pending-request tables, the clock trunk, the power grid and the floorplan
stay those of release 1.0. The released RTL and scripts are not changed:
``make`` still rebuilds the release 1.0 database, and revision B starts from
its routed database before fill (``5_2_route.odb`` of the top).

Sources
-------

The RTL change is ``eco/revb/rtl.patch`` and the bench change
``eco/revb/bench.patch``. ``make revb-sources`` copies ``rtl/`` and ``tb/``
into ``build/revb/src`` and applies both. ``make revb-synth`` synthesizes the
patched top with the settings of release 1.0. That netlist keeps every
register name of release 1.0 and adds nine, and it is the netlist that the
ECO's result must equal (sign-off's equivalence check) and the reference of
the four-state netlist check.

Logic
-----

The ECO script ``flow/cuphea_lsc_revb/eco.tcl`` finds every register, tile
pin and port that the change needs by name on the released database and adds
the new logic beside it. It changes the D input of five released registers
and adds nine registers and 43 gates. No released cell is removed.

Every released net that the new logic reads is tapped by a buffer placed at
its driver, so that the new pins and wires load the released paths by one
buffer input. A first trial without these buffers added the new loads to
the released nets directly and left -13.6 ps of setup at the slow corner,
on the ports' grant and idle registers and on the crossing from
``cmd_write`` into the snapshot, where the buffers give +41.2 ps (the
flow's final report, runs ``revb-eco-1`` and ``revb-eco-2``). The gate put in front of a released register's D pin is
the only new cell in series with a released path.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - place
     - change
     - inputs
   * - SM ports (beside tiles 1 and 2, and 5 and 6)
     - ``table_full`` register of each port, set when a tile's ``req_valid``
       is high and its table's ``next_valid`` is low: two AO22, two NOR2
     - the four tiles' ``req_valid`` pins, the port's ``next_valid[3:0]``
       and ``port_rst_n``
   * - strip
     - ``table_full_stage`` of each port, no reset, one inverter
     - the port register
   * - core registers (south end)
     - ``table_full_q`` of each port, reset by the core reset
     - the strip stage, ``u_reset_sync.stage2``
   * - core registers
     - ``status[7]``, kept unless cleared, set by either port's event
     - ``table_full_q``, ``status_clear[7]``, core reset
   * - core registers
     - ``status_clear[7]``, decoded from a rising ``STATUS`` write with mask
       bit 7
     - the command receiver's registers, ``cmd_reg``, ``cmd_write``,
       ``cmd_mask[7]``
   * - core registers
     - D of ``snapshot[7]`` ORed with ``status[7]`` on a rising ``STATUS``
       read
     - as above
   * - AHB-Lite side, fabric clock
     - ``cmd_mask[7]``, loaded like ``cmd_mask[6]`` from ``ahb_hwdata[7]``;
       the script takes the launch net and its inverse from the OAI22 that
       loads ``cmd_mask[6]``, and stops if that cell is not found
     - ``ahb_hwdata[7]`` after its port buffer
   * - AHB-Lite side
     - D of ``ahb_hrdata[0]`` ANDed with, and of ``ahb_hrdata[1]`` ORed
       with, the load of the ``ID`` word (address phase of a mapped read of
       offset 0 outside the WAIT state and outside the fabric reset)
     - ``ahb_haddr[11:2]``, ``ahb_hsel``, ``ahb_htrans[1]``, ``ahb_hready``,
       ``ahb_hwrite``, ``hresetn``, the bus state register
   * - TAP
     - D of ``data_shift[28]`` ANDed with, and of ``data_shift[29]`` ORed
       with, the capture of ``IDCODE`` (Capture-DR with instruction 0001)
     - the TAP's state and instruction registers

The new registers take the names that synthesis gives them in the patched
netlist, so that sign-off pairs them with the patched RTL.

Timing of the event
~~~~~~~~~~~~~~~~~~~

The condition is registered in the SM port, passes one register in the strip
and the core registers' event register, and sets the status bit on edge
``e+3`` for a cycle that ends on edge ``e``, as the port's read-error events
do (Interface, section Requests). No wire between registers runs the length
of the column. SM 1's port lies near ``y = 560 um`` and the core registers
near ``y = 20`` to ``130 um``. The strip stage of SM 1 is placed at the
middle of its connections, near ``y = 310 um``, so its hops are about 250 and
180 to 290 um of wire, which the electrical repair buffers.

The new paths between clocks are those of the command registers on the
fabric clock (``cmd_reg``, ``cmd_write`` and the new ``cmd_mask[7]``) into
``status_clear[7]`` and ``snapshot[7]`` on the core clock. All three are
held from request to acknowledge like the other command bits, are timed by
the 943 ps bound between the clocks, and are named in sign-off's crossing
entry for the command registers. The ``ID`` logic starts at the AHB-Lite
ports, and the ``IDCODE`` logic stays on TCK.

Placement
---------

Each new cell starts at the middle of the cells that it connects to and is
then legalized onto free sites while every released cell is locked. The
script compares every released cell's place before and after and stops if
one moved. The strip is about 75% full near the ports, so a few
cells land up to 25 um from their first place, some in the 6.2 um channels
between tiles, which hold cells in release 1.0 too.

Scan
----

Each new register joins a top chain right after the nearest chain register of
its own clock branch that is not a synchronizer's first stage. It takes that
register's clock leaf and scan enable, so no lockup latch is needed, and the
next element's scan input moves to the new register's output, behind the hold
buffers that the released chain had there. The TAP's registers stay out of
the chains as before. The chain file is written again with the new
positions. Positions count registers, and a lockup latch keeps the position of
the register after it, as in the released file. The top's chains then hold
792, 781, 782 and 780 registers (mean 784, all within 1.1% of it, against
the 10% limit).

Hold
----

The new scan links are short wires between neighbours on one clock leaf, the
paths at most at risk of hold at FF. The new functional paths pass one to
five gates between registers. The ECO runs the top's existing repair stage
(``flow/cuphea_lsc/route_eco.tcl``) once under the functional constraints and
once under the shift constraints, as release 1.0 does, which repairs hold at
the fast corner on extracted wires and routes the changed nets again. Sign-off
then times every mode at both corners.

Routing
-------

Before legalization the long new wires, such as SM 1's event on its way to
the strip stage, are buffered by the router's electrical repair. Global
routing is incremental, and only the nets whose pins changed are routed
again. The fill is placed again after the last round.

Expected changes
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - figure
     - bound
     - reason
   * - cells added
     - 150
     - 52 of the change, one tap buffer for each released net that it reads
       (53), buffers of the electrical repair on the long new wires, and hold
       buffers of the repair rounds
   * - cells removed
     - 10
     - none by the change; the repair may replace a few buffers
   * - cells moved
     - 0
     - released cells are locked during legalization
   * - nets routed again
     - 500
     - about 300: the change's new and tapped nets, the scan links and those
       of the repair rounds

The fill cells are placed again around the new cells, so the frozen
comparison leaves them out. The clock tree keeps its cells and places; its
sinks gain the nine new registers, which the comparison lists as the only
exception.

Views
-----

The tile's views are unchanged. The top's hand-off views of revision B are
written from the ECO's database beside those of release 1.0. The ports, pin
places, outline and macro places are those of release 1.0, so the top's LEF
is that of release 1.0. Its timing views differ only inside the block: no
new register or gate drives or loads a port directly.
