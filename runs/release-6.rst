Release 1.3.1: revision D from a clean clone
============================================

Run ``release-6`` cloned commit 022a9b6 into an empty folder, beside a copy
of the locked limits, and ran ``make signoff SIGNOFF_OPTIONS=--release``
with an empty build folder, an empty home folder and only PATH, HOME,
FLOW_HOME, PYTHON_EXE and TMPDIR set. It builds the tile and revision D's top
from the RTL to GDS, signs off both levels, and runs the project's checks
after sign-off. 022a9b6 holds the mends of ``runs/timed-mend-1.rst``: the
timed shell's delayed clocks start low, and the block bench stretches the
fabric clock, never shortens it, and checks every clock cycle against its
rated period.

.. code-block:: text

   SIGNOFF PASS lsc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cuphea_lsc: 31 passed; not applicable: frozen, antenna, rebuilt
   signoff: 47 steps, 0 failed, wall time 1 h 32 min

The final DEF files are those built before: the tile ``8ce71979`` as in
``tile-route-3`` and every release since, and revision D's top ``57d3598a``
as in ``revd-route-1``. Every figure of the top's sign-off report equals
``revd-signoff-1``'s (setup +58.4 ps, hold +9.4 ps, 17,188 cells
synthesized, 108.2 mW), and the record check passed at both levels.

Checks after sign-off
---------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - check
     - result
   * - flat timing, every mode at SS and FF
     - pass; setup +41.6 ps, hold +9.1 ps, insertion 508.5 and 363.4 ps,
       skew 75.5 and 60.4 ps, as in ``revd-flat-1``
   * - scan shift of the 36 chains
     - passes without delays and with the routed delays at SS (828 s) and
       FF (779 s), with no failed timing check
   * - block bench on the final netlists without delays
     - BIST, ``bist_fault``, ``table``, ``table_full``, ``bist_ctrl_start``,
       ``bist_ctrl_end`` and ``workload``, 21 runs at three seeds, pass
   * - timed runs at SS and FF, seed 1
     - all 12 pass with no failed timing check (table below)
   * - BIST start race bench on revision D's RTL
     - passes, 0 of 801 trials break the manual (121 s)
   * - four-state check on the RTL and on the synthesized netlists
     - pass; 32 netlist runs, the TAP reset before and after ``rst_n``
   * - floorplan, SLVT share, hand-off views
     - pass; SLVT 5.2% of 45,168 cells; views written and read back
   * - bad cases of the project's checks
     - each fails as it must, among them the two new ones:
       ``bench-cycles-bad`` (15 failures, all cycles of ``hclk`` shorter
       than 2.0 ns) and ``block-bist-timed-lead-bad`` (the shell stops the
       run with a lead on ``tap_tms``)

Timed runs
----------

.. list-table::
   :header-rows: 1

   * - run
     - SS
     - FF
   * - BIST
     - pass, 5,052 s, 76.3 us simulated
     - pass, 4,873 s, 77.8 us simulated
   * - ``bist_fault``
     - pass, 309 s
     - pass, 268 s
   * - ``table``
     - pass, 126 s
     - pass, 122 s
   * - ``table_full``
     - pass, 464 s
     - pass, 470 s
   * - ``bist_ctrl_start``
     - pass, 1,457 s
     - pass, 1,370 s
   * - ``bist_ctrl_end``
     - pass, 418 s; one check at ``snapshot[14]`` set aside
     - pass, 400 s; four checks at ``snapshot[14]`` set aside

Each run reports no failed timing check outside the synchronizers' first
stages. The checks set aside in ``bist_ctrl_end`` are those of the watched
flop after the AHB-Lite lockup latch, each at a change of its scan input
alone with the scan enable at 0, which the watched flops' rule sets aside;
its bad case, with the pins named the other way round, fails on the four FF
checks as it must (430 s). The 27 start-up checks of ``release-5`` at SS and
the setup check at ``ctrl_write_pending`` in ``bist_ctrl_end`` are gone.

The pending row ``timed_bench_ss`` is removed after this run, which leaves
``signoff/pending`` empty.

Schedule
--------

The run took 1 h 32 min, against 1 h 50 min for ``release-5``. The timed
BIST run at SS (one simulator thread, 5,052 s) is the longest chain; it
started at minute 8, after the flows (top-final at minute 4), the extraction
and the delay files, and ended at minute 92. The tile's sign-off ran from
minute 3 to 25 and the top's from 25 to 78, both at six jobs.
