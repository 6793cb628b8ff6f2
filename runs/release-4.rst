Release 1.2: three revisions from one clean clone
=================================================

Run ``release-4`` cloned commit 7cc546a into an empty folder, beside a copy
of the locked limits, and ran ``make signoff SIGNOFF_OPTIONS=--release``
with an empty build folder, an empty home folder and only PATH, FLOW_HOME
and PYTHON_EXE set. It builds release 1.0, revision B and revision C from
the RTL to GDS, signs off the tile and each revision of the top, and runs
the project's checks after sign-off on all three.

.. code-block:: text

   SIGNOFF PASS lsc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cuphea_lsc: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS cuphea_lsc-revb: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS cuphea_lsc-revc: 32 passed; not applicable: antenna, rebuilt
   signoff: 88 steps, 0 failed, wall time 4 h 36 min

The final DEF files are those built before: the tile ``8ce71979...``,
release 1.0 ``22544f7c...`` and revision B ``4dc82133...`` as in
``release-3``, and revision C ``2a211138...`` as in ``revc-signoff-1``. Every figure of
revision C's sign-off report equals ``revc-signoff-1``'s but the simulator's
time, and the record check passed at every level.

Revision C's checks after sign-off all passed:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - check
     - result
   * - flat timing
     - every mode at SS and FF: setup +38.1 ps, hold +9.1 ps, insertion
       514.0 and 367.3 ps, skew 79.7 and 63.8 ps
   * - scan shift of the 36 chains
     - passes on the final netlists without delays and with the routed
       delays at SS (1,097 s) and FF (1,039 s)
   * - BIST, ``bist_fault``, ``table``, ``table_full``, ``bist_ctrl_start``,
       ``bist_ctrl_end`` and ``workload`` on the final netlists
     - 21 runs pass without delays (three seeds each); the first six pass
       with the routed delays at SS and FF. The BIST run takes 6,951 s at
       SS and 6,486 s at FF at one simulator thread
   * - timing checks in the timed runs
     - none failed outside the synchronizers but at the snapshot register
       after the AHB-Lite lockup latch, each at a change of its scan input
       alone with the scan enable at 0 (17 and 3 in the BIST runs, 7 and 4
       in ``bist_ctrl_start``, 5 and 7 in ``bist_ctrl_end``, 5 and 1 in
       ``table_full`` at SS and FF)
   * - BIST start race bench
     - passes, 0 of 801 trials (162 s)
   * - four-state netlist check, floorplan, SLVT share
     - pass; SLVT 5.0% of 46,708 cells
   * - hand-off views
     - written into ``build/handoff-revc/`` and read back (68 s)

Schedule
--------

The run took 4 h 36 min, over the bound of four hours. The sign-off runs
were the longest chain, one after another:

.. list-table::
   :header-rows: 1

   * - step
     - from, min
     - to, min
   * - six timed BIST runs (one thread each)
     - 11 to 14
     - 120 to 130
   * - ``tile-signoff`` (8 jobs)
     - 63
     - 84
   * - ``top-signoff``
     - 121
     - 170
   * - ``revb-signoff``
     - 170
     - 220
   * - ``revc-signoff``
     - 220
     - 276

The runner books each step, in table order, at the earliest time at which
its threads and memory stay free. The four timed runs ``bist_ctrl_start``
and ``bist_ctrl_end`` of revision C (30 to 55 minutes each) stood above the
sign-off runs in the table and took four threads from minute 14, so the
tile's sign-off, at eight jobs, waited until minute 63. A top-level sign-off
at eight jobs books 22 GB, which does not fit beside the six BIST runs'
24 GB in the budget of 44 GB, so the top's sign-off waited for them to end
at minute 121, and the three top-level runs could not overlap one another
(8 and 8 threads against 14).

The step table now runs every sign-off at six jobs (16 GB for the tile, 20
GB for the top, whose peak at six jobs was 19.1 GB), which fits beside the
six BIST runs, and puts the four timed runs of revision C below the sign-off
runs. A model of the runner (its own booking function, fed with this run's
step times) gives 3 h 11 min for that table with each sign-off taking its
time at eight jobs, and 3 h 38 min if a sign-off at six jobs takes 8/6 of
that time. No run of ``make signoff`` with the new table is recorded, so the
bound of four hours stays open.

Not run
-------

The race bench's sweep ran on the RTL only. Its cases with a start at the
reset boundary, and reads in the cycles around a run in which ``running``
is high and ``pt_rd_ready`` still open, are stated in the interface manual
from runs outside the project's benches (release notes, Known weaknesses).
