Revision C ECO plan
===================

Revision C closes the BIST start race of both released revisions (Interface,
section BIST, and run ``bist-race-1``) and gives the revision's ``ID`` and
``IDCODE`` values (Specification, section Revision C). It is made as a
functional ECO on the routed top of revision B, so that the tile, the tables,
the clock tree, the power grid, the scan chains and the floorplan stay those
of revision B. The released RTL, revision B's patches and the scripts of both
released layouts are not changed, and ``make`` still rebuilds both. Revision C
starts from revision B's routed database before fill (``5_2_route.odb`` of
``build/cuphea_lsc_revb``).

RTL change
----------

``eco/revc/rtl.patch`` applies to revision B's patched sources. Besides the
two identification values it changes two lines.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - module
     - revision B
     - revision C
   * - ``lsc_bist_ctrl``
     - ``disabled`` is the count of cycles with every tile disabled reaching
       eight
     - ``disabled`` also needs every tile enable low in the same cycle
   * - ``cuphea_lsc``
     - ``enable_stage <= tile_enable``
     - ``enable_stage <= tile_enable & ~{8{bist_active}}``
   * - ``lsc_ahb_regs``
     - ``ID`` 0x4C534302
     - ``ID`` 0x4C534303
   * - ``lsc_tap``
     - ``IDCODE`` 0x2C5A0001
     - ``IDCODE`` 0x3C5A0001

The first line makes acceptance and refusal come from the same state in the
same cycle. In revision B the count still stood at eight in the cycle in
which the core's copy of ``CTRL`` enabled a tile, so a start in that cycle was
accepted and refused together. The second line holds the strip's copy of the
enables low while the controller runs. The BIST hold reaches tile pair ``k``
through ``k + 1`` strip registers but the enable through one, so an enable
that arrived just after a start opened the lanes of tiles 2 to 7 for one to
three cycles of the run. Together they make a run start only with every tile
disabled and keep every tile disabled until the run ends, so no pass is taken
and no request is made during a run.

The resynthesized netlist (``make revc-synth``) has exactly the registers of
revision B's, by name. It is the netlist that the ECO's result must equal
(sign-off's equivalence check) and the reference of the four-state netlist
check.

Logic on the routed database
----------------------------

The ECO script ``flow/cuphea_lsc_revc/eco.tcl`` finds every register and
gate that it needs by name on revision B's database. It shares with revision
B's script the procedures that tap a released net at its driver, add a gate,
and put a gate in front of a register's D pin (``flow/cuphea_lsc/eco_start.tcl``),
and the placement and routing that follow (``eco_place.tcl``,
``eco_finish.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - place
     - change
     - released objects touched
   * - BIST controller (south end)
     - The functional loads of ``block_idle_q``'s output take ``idle AND no
       tile enabled`` in its place: two AND4 of the eight enables' inverted
       outputs, an inverter and a NAND3. The register's scan link keeps its
       own output.
     - ``block_idle_q`` (its output net loses two loads, an inverter and a
       buffer, to the NAND3), ``tile_enable[0]`` to ``[7]`` (one tap buffer
       each)
   * - strip, beside each ``enable_stage[t]``
     - An AND2 in front of the register's D pin, placed at the register, with
       the old D net and ``bist_active`` low
     - ``enable_stage[0]`` to ``[7]`` (D pin moved to the AND2), the nets
       that drove them
   * - strip, south to north
     - ``bist_active``'s inverted output on a trunk of BUFx8 buffers 100 um
       apart, from one beside the register at ``y = 134 um`` to
       ``y = 534 um``; each AND2 takes the last trunk buffer south of its
       register
     - ``bist_active`` (one load added at its output)
   * - AHB-Lite side and TAP
     - Revision B's AND2 in front of ``ahb_hrdata[0]`` and of
       ``data_shift[28]``, and the inverters that fed only them, are removed;
       the registers take their first inputs again
     - ``ahb_hrdata[0]``, ``data_shift[28]`` (D pins), revision B's
       ``eco_id_load`` and ``eco_idcode_capture`` (one load less each)

No register is added, so the clock tree keeps revision B's sinks and the
scan chains keep their order and lengths (792, 781, 782 and 780 registers in
chains 32 to 35, within 1.1% of their mean). The chain file of revision C is
revision B's.

The enable gates must sit at their registers. The nets that drive
``enable_stage`` are the ends of buffered wires that run up to 570 um from
the core registers, and a first trial that placed each gate between its
inputs put those wires behind a single inverter and missed setup by 632 ps.
The enable itself changes only by a write of ``CTRL``, but the path is timed
as any other.

``bist_active`` must reach the far registers within one cycle, because an
enable that arrives in the cycle after a start must already meet the hold.
The trunk keeps every new wire to about 100 um. At the slow corner the path
from ``bist_active`` to ``enable_stage[6]``, the farthest, arrives 659 ps
after the clock reaches ``bist_active`` and has +170.9 ps of setup slack,
and the nearest, ``enable_stage[0]`` and ``[1]``, have +72.7 ps of hold at
the fast corner (final database of run ``revc-eco-1``).

Tests
-----

``eco/revc/bench.patch`` applies to revision B's patched block bench. It
checks the revision's ``ID`` and ``IDCODE``, and in every run it checks that
``lane_ready``, the grants to the tiles and ``pt_rd_ready`` stay low in the
windows of a run that the interface manual gives (section BIST), with no
tolerance. The bench may not reach inside the block, because sign-off runs
it on the netlists too, so the RTL patch carries two assertions that fire in
every bench run on the RTL: no tile holds a valid request while any table's
BIST select is high, which is the bench's form of the argument that no
request can wait through a run, and no port grants a tile or takes a read in
the cycle after its BIST select rises. New runs place a TAP or AHB-Lite
start against a ``CTRL`` copy from three cycles before to three after
(``bist_ctrl_start``), write ``CTRL`` while a run goes on and in its last
cycles, and read the lane maps of the passes taken after the run back
through the pending-table port (``bist_ctrl_end``).

The race bench (``make bist-race REVISION=revc``) sweeps a ``CTRL`` write
against a TAP start in steps of 0.1 ns, reads every lane map written after
each run back, and must pass on revision C with seeds 1, 2 and 3. It still
fails on release 1.0 and revision B.

Metal-only change
-----------------

The change cannot be made in metal alone. It needs 17 new gates, eight tap
buffers and the buffers of the electrical repair, and the released layouts
hold no spare cells to wire up instead. Revision C therefore needs new masks
for the base layers as well as for the metal and via layers, and the fill
around the new cells is placed again. A metal-only revision would have needed
17 spare gates placed in release 1.0 (eight AND2 beside the strip's enable
registers, two AND4, a NAND3 and an inverter beside the BIST controller, and
five strong buffers along the strip).

Hold and repair
---------------

The new paths are short at their ends: ``bist_active`` into
``enable_stage[0]`` and ``[1]`` passes the first trunk buffer and an AND2,
and the tile enables reach the AND4s through tap buffers. The top's repair
stage runs once under the functional constraints and once under the shift
constraints, as for revision B, but with a hold margin just under zero. With
the top's margin of 5 ps the stage also padded 151 lane inputs of the tiles
that met hold in revision B's sign-off, far from this change, and added
their wires to the change. Sign-off times every mode at both corners.

Expected changes
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - figure
     - bound
     - reason
   * - cells added
     - 40
     - 26 expected: 17 gates, eight tap buffers and one buffer of the
       electrical repair; the bound leaves room for repair buffers on a
       rebuild
   * - cells removed
     - 4
     - revision B's two gates and two inverters above
   * - cells moved
     - 0
     - released cells are locked during legalization
   * - nets routed again
     - 100
     - about 50: the change's new and tapped nets, the trunk and the D nets
       of the patched registers

The fill cells are placed again around the new cells, so the frozen
comparison leaves them out. The four removed cells are excepted by name in
the sign-off configuration, with the reason above.

Views
-----

The tile's views are unchanged. The top's hand-off views of revision C are
written from the ECO's database. The ports, pin places, outline and macro
places are those of revision B, so the top's LEF is that of release 1.0. No
new gate drives or loads a port directly.
