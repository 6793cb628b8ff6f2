BIST start against a copy of CTRL
=================================

A BIST start from the TAP and a copy of ``CTRL`` that enables the tiles can
reach the core within a cycle of each other, because the TAP and AHB-Lite are
on clocks of their own. The interface manual (section BIST) refuses a start
while a tile is enabled, and keeps ``lane_ready`` low while BIST runs
(section Pass acceptance). Reading the BIST controller suggested that both
rules break when the two arrive together. Run ``bist-race-1`` shows it at
the ports of the RTL.

The bench ``tb/lsc_bist_race_tb.sv`` (``make bist-race``) resets both domains
and the TAP in each trial, disables every tile, loads the TAP instruction
``BIST`` and raises the BIST request at the falling edge of TCK in
Update-DR. An AHB-Lite write of ``CTRL = 0xff`` starts at that time plus an
offset, swept from -60 to +20 ns in steps of 0.1 ns, one trial per offset.
Every tile offers a legal pass throughout. A run is a stretch of
``pt_rd_ready`` low on both ports, and its cycles count from the first. A
trial breaks the manual when a run comes with ``bist_refused`` set, or when
any ``lane_ready`` is high during the run.

.. code-block:: text

   offset -5.90 ns; run with bist_refused set; lane_ready in the run of 1310 cycles: tile 2 cycle 0 (1 pass), tile 3 cycle 0 (1 pass), tile 4 cycles 0-1 (2 passes), tile 5 cycles 0-1 (2 passes), tile 6 cycles 0-2 (3 passes), tile 7 cycles 0-2 (3 passes)
   offset -3.90 ns; lane_ready in the run of 1310 cycles: tile 4 cycle 1 (1 pass), tile 5 cycle 1 (1 pass), tile 6 cycles 1-2 (2 passes), tile 7 cycles 1-2 (2 passes)
   bist race: 801 trials, 260 runs, 560 refused, 220 clean runs; run and refused 19, lane_ready in run 40, neither 0, other 0
   bist race: FAIL (40 of 801 trials break the interface manual)

Results, release 1.0 (commit bbfe122, seed 1, 2 min 4 s at one thread).
Revision B gives the same 40 lines, trial for trial (2 min 8 s).

.. list-table::
   :header-rows: 1

   * - offsets
     - trials
     - outcome
     - passes taken during the run
   * - below -5.90 ns
     - 541
     - refused, no run
     - none
   * - -5.90 to -4.00 ns, but -4.90
     - 19
     - run with ``bist_refused`` set
     - tiles 2 and 3 in cycle 0, 4 and 5 in cycles 0 and 1, 6 and 7 in
       cycles 0 to 2 (12)
   * - -4.90 ns
     - 1
     - run
     - the same 12
   * - -3.90 to -2.00 ns
     - 20
     - run
     - tiles 4 to 7 in cycles 1 and 2 (6), or tiles 6 and 7 in cycle 2 (2)
   * - from -1.90 ns
     - 220
     - run, no pass taken
     - none

Cause
-----

Two paths in the RTL meet here.

- The controller judges a start by ``disabled``, a count that reaches its end
  once the tiles have been off for eight cycles, and sets ``bist_refused``
  from ``enabled``, the core's copy of ``CTRL`` itself. In the cycle in which
  the copy enables a tile, ``disabled`` still holds, so a start in that
  cycle is accepted and refused at once.
- The BIST hold reaches tile pair ``k`` through ``k + 1`` stage registers
  along the strip, the enable through one. When the copy arrives within about
  two cycles of the run's start, tiles 2 to 7 see the enable before the hold
  and raise ``lane_ready`` for one to three cycles. Their passes then wait in
  the tiles until the run ends. Tiles 0 and 1 take a pass only in the cycle
  before ``pt_rd_ready`` falls, which the bench does not count.

Starts through AHB-Lite do not meet it, because the fabric side launches a
start only once the core holds the newest ``CTRL``. The window is one to two
core cycles wide on each edge, so it is hit only by a TAP start and a
``CTRL`` write that software issues within a few nanoseconds of each other.

The released RTL is locked, so the miss stays open for a later revision. The
target fails, and it is run outside ``make ci`` and ``make signoff``, which
must pass.

Not checked
-----------

- Seeds 2 and 3 (other clock phases) were run once over -10 to +2 ns in steps
  of 0.05 ns and gave the same four outcomes over bands of -5.50 to -1.55 ns
  and -6.35 to -0.50 ns. Their logs were not kept.
- The block bench allows up to four cycles of ``lane_ready`` in a BIST run,
  and every trial here has at most three, so it would not have caught the
  second path.
- From the RTL alone: the passes taken in the race leave requests that wait
  through the run, and the grants of the ports reopen one to two cycles
  before tables 4 to 7 leave BIST, so their lane-map writes may be lost. The
  bench holds ``pt_rd_valid`` low and reads no table back.
