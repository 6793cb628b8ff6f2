Revision D: the top laid out again, and its sign-off
====================================================

Revision D answers a change request with two defects at the ports, the BIST
start race of the earlier revisions, and three places where the block was
weaker than the statement of work: the top's chains crossed between strip
taps of the core clock tree without a lockup latch, the TAP inputs were timed
from the rising edge of TCK, and the four-state netlist check reset the TAP
only while ``rst_n`` was low. The RTL and bench changes are in
``runs/revd-bench-1.rst``. Rechaining the top changes the scan net of most
of its 3,135 flops, so revision D is a new run of the top's flow, not an ECO,
and release 1.0, revisions B and C are no longer handed over. The tile is
release 1.0's: its final DEF rebuilt byte for byte (``8ce71979``) and its
sign-off, ``tile-signoff-8``, gave the figures of ``tile-signoff-4``.

Cause and fix of the lockup latches
-----------------------------------

The stitch ran at global placement, before the tree, and added a latch only
where a flop's clock net changed (``clk`` or ``hclk``). The trunk script
then split the strip's flops over the four taps ``clock_strip0`` to
``clock_strip3`` by height, so chains 33 to 35 each crossed a tap with a plain
flop-to-flop shift path across the longest uncommon clock path of the top.
The stitch now gives every sink of the core clock its tap by height, treats
each tap as a branch of its own, places a latch at every change of branch,
and writes the taps into ``clock_taps.tsv``, which the trunk script follows
instead of computing heights again. A later move of a cell across a tap's
edge so changes its clock wire, never its branch.

.. code-block:: text

   scan stitch: 3135 cells in 4 chains, 8 lockup latches
   scan stitch: core clock sinks on strip taps 0 to 3: 930 735 1059 349
   clock trunk: 18 buffers, 3081 strip sinks on 4 taps

.. list-table:: Lockup latches of the top's chains
   :header-rows: 1

   * - chain
     - release 1.0 to revision C
     - revision D
   * - 32
     - ``hclk`` to core, end
     - ``hclk`` to tap 0, end
   * - 33
     - end
     - tap 0 to tap 1, end
   * - 34
     - end
     - tap 1 to tap 2, end
   * - 35
     - end
     - tap 2 to tap 3, end

The flops stay in equal slabs by height, so the chains hold 789, 782, 782
and 782 flops, the longest 0.67% from their mean of 783.8. The chain file
keeps its five columns and adds ``branch``, which the shift test, the timed
runs' list of watched flops and the hand-off read.

Flow
----

Run ``revd-route-1`` is ``make top-final`` on the committed scripts at eight
threads, from revision D's synthesis (17,188 cells). Its final DEF
(``57d3598a``) was built twice in the session, the second time after the
bench patch had renewed the sources' folder, byte for byte the same.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at FF
     - other
   * - global placement and repair
     - no failing endpoint (TNS 0)
     -
     - final placement overflow 0.098
   * - clock tree, func
     - +15.7 ps
     - +6.5 ps
     - shift repaired from -64.2 to +8.2 ps hold
   * - global route, func
     - +44.5 ps
     - +6.7 ps
     - overflow 2 (M3), 0 antenna violations
   * - detailed route and the repair rounds
     - +60.1 ps
     - +9.6 ps, shift +13.3 ps
     - 0 DRC, 8,370 nets routed again in the first round
   * - final, on extracted wires
     - +60.0 ps
     - +9.7 ps
     - tile clock pins 271.6 to 282.1 ps (SS, nominal)

Sign-off and checks
-------------------

``revd-signoff-1`` ran the top's whole sign-off with ``--record``:

.. code-block:: text

   SIGNOFF PASS cuphea_lsc: 30 passed; not applicable: frozen, antenna, rebuilt, record
   slack setup/func/SS 0.058353 ns (at least 0), lane_size[6] to u_tile0/lane_size[6]
   drop/VDD 1.4991 % (at most 1.8), drop/VSS 1.562 % (at most 1.8)
   mutants 29 of 30 caught, control 17 of 20 caught; lines 697 of 697, branches 305 of 305
   figures: synth_cells=17188 die_area_um2=1.2555e+05 power_mw=108.17 setup_slack_ns=0.058353 hold_slack_ns=0.009377

The first full attempt's timing subset (``top-partial-1``) failed one item:
the crossing entry for ``u_control.u_tap.scan_mode`` matched nothing,
because in revision D's netlist the mode bit reaches the core only through
the qualified scan enable, which case analysis holds at 0. The entry was
removed from the shared sign-off settings.

The project's own checks on the final layout, each run in the working tree
on this layout:

.. list-table::
   :header-rows: 1

   * - run
     - check
     - result
   * - ``revd-flat-1``
     - flat timing, every mode at SS and FF
     - setup +41.6 ps, hold +9.1 ps, insertion 508.5 and 363.4 ps, skew
       75.5 and 60.4 ps; pass
   * - ``revd-timed-1``
     - the 36-chain shift with routed delays at SS and FF
     - pass at both corners, 0 failed timing checks
   * -
     - the 36-chain shift without delays
     - pass, chains 32 to 35 with 2 lockup latches each
   * - ``fourstate-2``
     - four-state netlist check, TAP reset before and after ``rst_n``
     - 32 of 32 runs pass; on revision C's netlist 4 of 32 fail
       (Shift-DR, Exit1-DR, Pause-DR and Exit2-DR after ``rst_n``, with
       ``pt_rd_ready`` unknown)
   * - ``revd-handoff-1``
     - hand-off views, read back
     - pass; the TAP inputs carry ``-clock_fall`` in the hand-off
       constraints, with 1,456.8 ps of setup slack at SS against the 2 ns
       left inside the block
   * -
     - floorplan, SLVT share, BIST start race
     - pass; SLVT 5.2% of 45,168 cells; 801 race trials clean

The four-state check's second order loads the TAP's state flops, its
instruction (``BIST``), ``request`` and ``scan_mode`` on one TCK pulse and
leaves the shift register unknown, so that an Update-DR on the way to
Test-Logic-Reset shows as an unknown request. On revision C that makes
``pt_rd_ready`` unknown in the four states named above. From Capture-DR it
does not, because the edge that leaves Capture-DR loads bit 0 from
``request``.

Not run here: the BIST, table and ``bist_ctrl`` runs with routed delays,
which the release run makes (``runs/release-5.rst``). The bench's new tests
are not among the timed runs.
