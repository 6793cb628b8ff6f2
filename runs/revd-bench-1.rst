Revision D: bench runs for the arbiter and the TAP reset
=======================================================

Two defects were found at the ports of revision C. The SM arbiter's pointer
moved on one tile a cycle while the L1 output queue was full, so with
``l1_req_ready`` high in one cycle of every P the tile granted when room
returned was fixed by P modulo four, and tiles starved. A TAP reset after the
core reset, from a data-register state that an idle TCK can leave at
power-up, passed Update-DR and raised the BIST request, which the core took as
a start. Revision D mends both in ``eco/revd/rtl.patch``: the pointer moves
only on edges that can grant, and the TAP applies a ``BIST`` or ``SCAN_CFG``
update only on the next rising TCK edge with ``tap_tms`` low, which a reset
with ``tap_tms`` high never has.

``eco/revd/bench.patch`` adds two tests to the block bench, joined to
existing runs so the bench keeps twelve. ``fairness`` (in
``backpressure+fairness``) offers every tile of both SMs a pass of one or two
lines every cycle, reads every ID back the cycle after its transfer, and takes
``l1_req_ready`` in one cycle of every P for P from 2 to 8 and at random at
50%, 800 cycles each. It fails when a tile that holds a request sees a fourth
request of its SM's other tiles taken before its own, or when a tile's share
is more than two off a quarter. ``tap_power_up`` (in
``table+bist_fault+tap_power_up``) brings the TAP through its ports into
Pause-DR, Exit1-DR, Exit2-DR, Shift-DR and Capture-DR under ``BIST`` with bit
0 of the shift register at 1, stops TCK, resets the core and the fabric in
either order and resets the TAP 100 core cycles later, with ``CTRL`` 0 and
with tiles enabled. No run, no ``BIST_STATUS`` bit and no refusal or ignored
bit may follow. Two more trials cover ``SCAN_CFG`` in Pause-DR with
``scan_en`` high and a TAP reset while ``rst_n`` is low, and the test ends
with a TAP start that must run.

The bench was run through sign-off on revision C's RTL (a scratch
configuration with the patched bench) and on revision D's.

.. code-block:: text

   revision C, revc-bench-h2
   run/test=backpressure+fairness FAIL | BENCH FAIL at 6618.700 ns, core edge 7019: SM 0: tile 3 has held a
     request since core edge 7014, and 4 requests of its SM's other tiles have been taken on L1 since
   run/test=table+bist_fault+tap_power_up FAIL | BENCH FAIL at 9046.572 ns, core edge 9594: TAP reset from
     Pause-DR with BIST, rst_n released first, CTRL 00: pt_rd_ready low in 1310 cycles from core edge 8108

   revision D, revd-bench-h1
   note: SM 0, l1_req_ready in one cycle of 4: tiles 0 to 3 took 50, 50, 50 and 50 of 200 requests in 800 cycles
   note: round robin: at most 3 and 3 requests of the other tiles taken while a tile held one
   BENCH PASS

The same revision C binary, run again with failures not stopping it, gave
these shares:

.. list-table::
   :header-rows: 1

   * - ``l1_req_ready`` on SM 0
     - revision C, tiles 0 to 3
     - revision D, tiles 0 to 3
   * - one cycle in 2
     - 0, 200, 0, 200
     - 100, 100, 100, 100
   * - one cycle in 4
     - 0, 200, 0, 0
     - 50, 50, 50, 50
   * - one cycle in 6
     - 0, 67, 0, 66
     - 34, 34, 33, 33
   * - one cycle in 8
     - 0, 100, 0, 0
     - 25, 25, 25, 25
   * - random at 50%
     - 105, 93, 113, 99
     - 98, 97, 97, 98
   * - longest wait, requests of the other tiles
     - 447
     - 3

In ``tap_power_up`` revision C ran BIST after the TAP reset from Pause-DR,
Exit1-DR, Exit2-DR and Shift-DR with ``CTRL`` 0 (``BIST_STATUS.done`` set
afterwards) and set ``bist_refused`` with tiles enabled. From Capture-DR it
did not: the edge that leaves Capture-DR loads bit 0 from ``request``, which
is 0, so the issue's statement that Capture-DR does the same does not hold,
and those two trials are regression cover only. Revision D passed every trial,
and both tests passed at seeds 2 to 7 as well.

With the bench patch, the function checks of revision D pass
(``revd-function-h2``): 12 of 12 runs, coverage 100% of lines and branches,
mutants 29 of 30 and 17 of 20. Survivor 102 inverts the reset value of the
arbiter's pointer, which changes only which tile is granted first after a
reset; the interface manual leaves that order free, so no check was written.
Survivors 28, 104 and 105 lie in port and table logic that revision D does not
change. The top's sign-off, ``revd-signoff-1``, drew the same four kinds and
numbered them 103, 28, 105 and 106, again 29 of 30 and 17 of 20.

Not covered: the bench decides from the ports when a tile holds a request
(13 edges after its pass, or after its own last transfer), and the share
tolerance of two is its own. The new tests run on the RTL and, through
sign-off's netlist simulation, on the final netlist without delays; they are
not among the timed runs.
