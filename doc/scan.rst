Scan
====

cuphea-lsc is tested by full scan through 36 chains. Chains ``4t`` to
``4t+3`` lie in tile ``t`` and chains 32 to 35 in the top (the specification,
section Test). Every functional flop of the tile is a scan flop. The TAP's own
flops stay outside the chains, because they hold the test setup during a
shift. Every other flop of the top is a scan flop as well.

Scan cells
----------

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - cell
     - role
     - behaviour in shift
   * - ``SDFHx1`` to ``SDFHx4``
     - scan flop
     - takes ``SI`` on the rising edge while ``SE`` is high. It has only the
       output ``QN``, so every flop inverts the bit that it passes on.
   * - ``DLLx1`` (``DLLx2``, ``DLLx3`` after repair)
     - lockup latch
     - transparent while its clock is low. It is clocked by the flop before
       it and adds no shift cycle.
   * - ``ICGx4``
     - clock gate
     - its test enable ``SE`` is ``scan_en``, which opens the gate for the
       whole shift.

Every register is synthesized as a ``DFFHQN``. After the floorplan, each one
is replaced by the ``SDFH`` of the same drive and threshold under the same
name, with ``SE`` on ``scan_en`` (``flow/common/scan_swap.tcl``). The chains
are stitched after the first global placement (``flow/common/scan_stitch.tcl``).

Chain order
-----------

The tile's four chains take equal slabs of the scan flops from west to east.
Inside its slab, a chain visits each clock branch (the ungated clock and the
branch of each clock gate) once, in west-to-east order, and runs through the
branch in bands of eight rows, turning at each end of a band. The last branch
runs southward, so the chain ends near its scan output on the south edge. A
lockup latch is placed at each change of branch and at the end of each chain.
``scan_out`` is driven through a buffer placed at the foot of its pin.

Later stages add hold buffers into some links (25 scan inputs are driven
through a buffer and 3 through a pair of inverters in the final netlist).
These change neither the order nor the polarity.

The stitch writes the order into ``scan_chains.tsv`` in the tile's flow
results folder (``build/lsc_tile/flow/results/asap7/lsc_tile/base``). This
file is the order source for pattern generation.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - column
     - content
   * - ``chain``
     - chain number in the tile, 0 to 3
   * - ``position``
     - flop position, 0 next to ``scan_in``. A lockup row carries the
       position of the flop that follows it, or the chain's flop count for
       the latch at the end.
   * - ``instance``
     - instance name as the layout database writes it, with ``[`` and ``]``
       escaped by a backslash
   * - ``clock``
     - clock net of the flop. A lockup row names the clock of the flop
       before it.
   * - ``kind``
     - ``cell`` or ``lockup``

Tile ports
----------

.. list-table::
   :header-rows: 1
   :widths: 15 8 8 69

   * - port
     - dir
     - width
     - function in shift
   * - ``clk``
     - in
     - 1
     - shift clock (``scan_clk``, 5 ns)
   * - ``scan_en``
     - in
     - 1
     - the block's qualified scan enable, high for the whole shift
   * - ``scan_in``
     - in
     - 4
     - bit ``n`` into tile chain ``n``
   * - ``scan_out``
     - out
     - 4
     - bit ``n`` from tile chain ``n``

Tile chains
-----------

Tile chain ``n`` of tile ``t`` is block chain ``4t+n``. The table is written by
the shift test from the chain file (``chains.rst`` in its build folder) and
copied here. The spread of the lengths is 0.02% of their mean of 2,734.5,
against the specification's 10%.

.. list-table::
   :header-rows: 1

   * - chain
     - input
     - output
     - flops
     - lockup latches
     - clock branches
     - output polarity
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 2,734
     - 8
     - 8
     - true
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 2,735
     - 12
     - 12
     - inverted
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 2,734
     - 6
     - 6
     - true
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 2,735
     - 5
     - 5
     - inverted

Top chains
----------

The top's 3,135 scan flops form chains 32 to 35. The same swap after the
floorplan makes them ``SDFH`` cells, with ``SE`` on the qualified scan enable
that the tiles' ``scan_en`` pins take, and the flops of the TAP are left as
they are. The chains are stitched after the first global placement by
``flow/cuphea_lsc/scan_stitch.tcl``.

The top has no clock gate. Its flops hang on the fabric clock ``hclk`` and on
four branches of the core clock: the strip taps ``clock_strip0`` to
``clock_strip3`` of the trunk, each beside one pair of tiles, which share
only the trunk up to ``clock_root``. The stitch gives every sink of the core
clock in the strip its tap by height, writes the choice into
``clock_taps.tsv`` in the flow results folder, and the trunk script
(``flow/cuphea_lsc/clock_trunk.tcl``) connects each sink to the tap that the
file names. A chain so knows every change of branch before the tree exists,
and a cell that a later stage moves across a tap's edge keeps its branch.

The column is 796 um tall and 158 um wide, so the chains take equal slabs of
the flops from south to north. Inside its slab a chain visits each branch in
turn, by the branch's mean height, and runs north through the western half
of each and back south through the eastern half, in bands of eight rows. The
chain so ends near the height at which it began. A lockup latch is placed at
each change of branch and at the end of each chain, clocked by the flop before
it and on that flop's branch. Only chain 32 holds fabric flops.

The first stage of every synchronizer is linked straight ahead of its second
stage, on that stage's branch, so that it feeds nothing but that stage in
shift too, and no chain ends on it.

Each chain's ``scan_in`` port passes a buffer at its pin and an AND gate
with the qualified scan enable, and its last lockup latch reaches
``scan_out`` through an AND gate and a buffer at the pin. In func and bist
the chains' ends are therefore constant.

The order is written to ``scan_chains.tsv`` in the top's flow results folder
(``build/cuphea_lsc/results/asap7/cuphea_lsc/base``), with the columns of the
tile's file and a sixth, ``branch``: the strip tap for a flop of the core
clock, else its clock net. A lockup row names the branch of the flop before
it. Its chain numbers 0 to 3 are block chains 32 to 35.

The chain files of the signed-off layouts are kept for hand-off in
``runs/scan/``: ``lsc_tile_scan_chains.tsv``, written by the tile's stitch in
run ``tile-route-2``, and ``cuphea_lsc_scan_chains.tsv``, written by the top's
stitch in the placement of run ``revd-route-1``. They are generated files; the
stitch scripts named above are their generators. The chain files of the
earlier revisions stay there as records.

The table is the block shift test's (``chains.rst`` in ``build/netsim-scan``),
for the top's final netlist of run ``revd-route-1``. The longest chain lies
0.67% from the chains' mean of 783.8, against the specification's 10%.

.. list-table::
   :header-rows: 1

   * - chain
     - input
     - output
     - flops
     - lockup latches
     - clock branches
     - output polarity
   * - 32
     - ``scan_in[32]``
     - ``scan_out[32]``
     - 789
     - 2
     - 2
     - inverted
   * - 33
     - ``scan_in[33]``
     - ``scan_out[33]``
     - 782
     - 2
     - 2
     - true
   * - 34
     - ``scan_in[34]``
     - ``scan_out[34]``
     - 782
     - 2
     - 2
     - true
   * - 35
     - ``scan_in[35]``
     - ``scan_out[35]``
     - 782
     - 2
     - 2
     - true

Shift protocol
--------------

At the block, shift mode needs ``scan_mode`` set through the TAP's
``SCAN_CFG`` instruction and ``scan_en`` high (Interface, section Modes). The
tile sees only the qualified enable on its ``scan_en`` port.

While ``scan_en`` is high, each rising edge of ``clk`` moves every chain by
one flop. A bit set up at ``scan_in[n]`` before a rising edge reaches
``scan_out[n]`` after L rising edges, where L is the chain's flop count. It
appears after the falling edge that follows the L-th rising edge, when the
last lockup latch opens, and stays until the next falling edge. The shift
test samples it just before the next rising edge. The bit at ``scan_out`` is the
complement of the bit shifted in when L is odd. The flop at position ``i``
holds the bit shifted in inverted ``i+1`` times at its ``QN``.

The shift paths are timed by sign-off in the mode ``shift``
(``constraints/lsc_tile/shift.sdc``) at every corner.

Shift test
----------

``make tile-scan-shift`` simulates the tile's final netlist
(``build/lsc_tile/final/lsc_tile.v``) with the kit's cell models, from an
unknown state in four-state logic. It does not start the flow, so the netlist
must be made first (``make tile-final``). The test is
``scripts/scan_shift.py``, which writes the testbench from
``tb/scan/scan_shift_tb.sv.in`` into ``build/scan-tile`` and runs the
simulator command of ``tools/``. It holds ``scan_en`` and ``rst_n`` high and
every other input low, and clocks ``clk`` at 5 ns.

The stimulus has three sections, each long enough to pass through the longest
chain:

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - section
     - cycles
     - tile
   * - pseudo-random bits
     - longest chain + most lockups + 64
     - 2,810
   * - all zeros
     - longest chain + 64
     - 2,799
   * - all ones
     - longest chain + 64
     - 2,799

The test fails when any of these is seen:

- An instance of the chain file that is missing from the netlist, or that is
  not an ``SDFH`` (flops) or ``DLL`` (lockup latches).
- A chain length more than 10% from the mean.
- A sample at a ``scan_out`` that differs from the bit shifted in L cycles
  earlier with the polarity of L, or an unknown sample from cycle L on.
- A shift length and polarity, measured as the only ones that fit the whole
  stream, that differ from the chain file's.
- A flop whose ``QN`` does not hold the bit that its position predicts, in
  any of 16 snapshots at the end of the random section (this finds two flops
  in the wrong order, which a shift alone cannot see).
- A missing netlist, chain file, template or cell model, a simulator error or
  time-out, or a short response, which end the test as
  ``FAIL (could not run: ...)``.

Each chain gets a line with its flops, lockup latches, expected polarity,
measured length and polarity, the errors in each section, the unknown samples,
the flops out of order, and its result. The last line is
``scan shift: PASS`` or ``scan shift: FAIL``. Flops outside the chains are
counted but do not fail the test, because the top keeps the TAP's flops out.

``make tile-scan-shift-timed`` runs the same shift with the routed tile's
cell and wire delays. The router writes a delay file from the final netlist
and its extracted parasitics at one corner (``SCAN_CORNER``, FF by default, or
SS), and the simulation keeps the cell models' timing checks. A hold miss
then loses a bit. A failed timing check is written to the run's report and
fails the test, but leaves its flop's value alone.

``make block-scan-shift-timed`` shifts all 36 chains of the block with a delay
file of the whole block at SS and at FF (``make block-delays``). The tester
samples ``scan_out`` 1 ns ahead of the next rising edge's mean arrival at the
registers and drives ``scan_in`` 1 ns after it, the scan ports' budgets. On
revision D's final netlists both corners pass with no failed timing check
(run ``revd-timed-1``).

``make tile-scan-shift-bad`` proves that the test fails. ``scripts/scan_fault.py``
writes a copy of the netlist into ``build/scan-tile-bad`` in which two flops of
chain 0 exchange their scan inputs, the scan input of a flop in chain 1 is
left open, and two flops of chain 2 exchange their names. The target passes
only if exactly chains 0, 1 and 2 fail, if a chain file whose chain 0 ends
after 2,000 flops fails the balance, and if a missing chain file ends the
test as ``could not run``.

Results
-------

On the final netlist of the routed tile (4 threads):

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - run
     - time
     - result
   * - ``tile-scan-shift``
     - 4 s
     - PASS, all four chains with their file lengths and polarities, no
       unknown sample, every flop in order
   * - ``tile-scan-shift-timed``, FF
     - 59 s
     - PASS, no timing check failed
   * - ``tile-scan-shift-timed``, SS
     - 58 s
     - PASS, no timing check failed
   * - ``tile-scan-shift-bad``
     - 5 s
     - chain 0 measured 1,823 flops, chain 1 gave 5,673 unknown samples,
       chain 2 had 2 flops out of order, chain 3 passed

Limits
------

The test without delays checks connection, order, length and polarity. It
does not exercise the lockup latches. A copy of the netlist with every lockup
latch replaced by a buffer, or by a latch that is transparent while the clock
is high, still passes it, because every flop takes its input before any flop
output changes. The lockup latches are checked there only as cells of the
right type at the places that the chain file names. A latch that the stitch
never placed is not seen.

The timed runs apply one corner's delays to every cell, without derates or
clock uncertainty, so they do not replace sign-off's shift mode. At FF the
tile also shifts correctly with its lockup latches replaced by buffers,
because the skew between its clock branches is smaller than a flop's clock to
output delay and its link. A leaf buffer of chain 0's first branch made
100 ps late in the delay file lost 4 bits of that chain.

The kit's flop models are user-defined primitives. Verilator evaluates them so
that a flop can take its neighbour's new value on the same edge, and a shift
there returns about half of each chain. The test therefore needs a four-state
event simulator.

Capture cycles (``scan_en`` low between shifts) and test patterns are not
simulated.

Block shift test
----------------

``make block-scan-shift`` shifts all 36 chains of the block at once. It
simulates the top's final netlist with the tile's final netlist as the module
``lsc_tile`` of all eight tiles, the kit's cell models and the project's table
model, without delays. The test is ``scripts/scan_shift.py`` with its tile
options, and it writes into ``build/netsim-scan``.

Block chain ``4t+n`` is chain ``n`` of the tile's chain file inside
``u_tile<t>``. Chains 32 to 35 are chains 0 to 3 of the top's chain file,
whose instance names are those of the top. A tile chain passes an AND gate
with the qualified scan enable at the top's ``scan_in`` and ``scan_out``,
which adds no shift cycle.

The inputs are make variables:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - variable
     - default
   * - ``BLOCK_TOP_NETLIST``
     - ``build/extract/cuphea_lsc/layout/final.v``, written by sign-off's
       parasitics check run alone (``make top-extract``), the same netlist as
       the whole run's
   * - ``BLOCK_TILE_NETLIST``
     - ``build/extract/lsc_tile/layout/final.v`` (``make tile-extract``)
   * - ``BLOCK_TILE_CHAINS``
     - ``scan_chains.tsv`` in the tile's flow results folder
   * - ``BLOCK_TOP_CHAINS``
     - ``scan_chains.tsv`` in the results folder of the revision's top

The top's chain file is read only if it exists. Without it, scan ports 32 to
35 have no chain, are reported as missing and fail the test. The netlist and
the chain file must come from the same top, because a chained name that the
netlist lacks, or that is not a scan flop there, ends the test as
``could not run``.

Before the shift, the testbench sets ``scan_mode`` through the TAP. It holds
``tap_tms`` high for five TCK cycles, enters Run-Test/Idle, loads the
instruction ``SCAN_CFG`` (0011) and loads the data register with 1 twice, at
20 ns a TCK cycle. The second scan captures ``scan_mode``, which must read 1.
TCK then stops, ``scan_en`` rises, and ``clk`` and ``hclk`` are clocked in
phase at 5 ns. ``rst_n`` and ``hresetn`` are held high and every other input
low.

Every flop and latch of the kit starts from a random value of the seed (1 by
default), not from an unknown one as in the tile's test. The TAP controller has no reset
pin, and in four-state logic its state stays unknown however long ``tap_tms``
is held high, so ``scan_mode`` could not be set from an unknown start.

The chains are checked as in the tile's test. In addition:

- Balance is judged by level. Each tile chain must lie within 10% of the mean
  of the tile chains, and each top chain within 10% of the mean of the top
  chains.
- A scan port without a chain is listed as ``missing`` and fails the test.
- Flops outside the chains are counted by level. At the top these are the
  TAP's flops.

The test writes a table of the block's chains into
``build/netsim-scan/chains.rst``, in the form of the tile chains table above,
with a row for each of the 36 scan ports. A port without a chain has
``none`` in its flop column.

``make block-scan-shift-bad`` runs the test on a copy of the top netlist that
``scripts/scan_fault.py`` writes. In it, tile 2's scan inputs 0 and 1 exchange
their nets (chains 8 and 9) and tile 5's scan output 3 drives an open net
(chain 23). When the top's chain file exists, the copy also has the tile
test's three faults in chains 32, 33 and 34. The target passes only if exactly
these chains fail and, while the top has no chain file, 32 to 35 are missing.

Results of the block test, 4 threads. The runs on ``build/signoff/top-route``
and both runs of ``block-scan-shift-bad`` were made on release 1.0's top
before its sign-off. ``block-scan-shift-bad`` was not run on revision D.

.. list-table::
   :header-rows: 1
   :widths: 26 30 8 36

   * - run
     - top netlist
     - time
     - result
   * - ``block-scan-shift``
     - ``build/signoff/top-route``, no top chain file
     - 18 s
     - FAIL: the 32 tile chains pass with their file lengths and polarities,
       chains 32 to 35 are missing
   * - ``block-scan-shift``
     - revision D's final netlist (run ``revd-route-1``) with its own chains
     - 13 s
     - PASS, 36 chains (run ``revd-timed-1``). The top chains have 789, 782,
       782 and 782 flops, 0.67% from their mean at most, and 76 flops stay
       outside.
   * - ``block-scan-shift-bad``
     - ``build/signoff/top-route``
     - 16 s
     - chains 8, 9 and 23 fail, 32 to 35 are missing
   * - ``block-scan-shift-bad``
     - release 1.0's flow netlist with its own chains
     - 14 s
     - chains 8, 9, 23, 32, 33 and 34 fail, chain 35 passes

The block test has the limits of the tile's test without delays. The scan
paths across the tile boundary and through the top's clock tree are timed by
sign-off's shift mode and simulated with one corner's delays by
``make block-scan-shift-timed`` (section Shift test). From a random start, a flop that the shift never reaches shows a constant instead of
an unknown value. Such a flop still fails the random section and the
snapshots.
