Release 1.1 in two hours and a quarter
======================================

``release-2`` took 3 h 54 min, because every check after sign-off waited for
the whole sign-off run of its level, and the step runner let small steps take
threads and memory as they came free while a sign-off run waited for them.
The timed BIST runs, which take close to two hours at one simulator thread
each, therefore started only after revision B's sign-off, 2 h 4 min into the
run.

Changes, in commit b57fb87:

- Sign-off's parasitics check is run alone on each layout as soon as the
  layout exists (``make tile-extract``, ``make top-extract``, 3 to 5 minutes
  at four jobs, into ``build/extract/``). The timed runs, the scan shift and
  the netlist runs, flat timing and the SLVT share read the final netlist and
  parasitics from there. On the layouts of ``release-2``, that run wrote the
  same netlists, parasitics and sign-off copies of the libraries as the whole
  run, but for the date line of each SPEF, and the delay files of the timed
  runs came out byte for byte.
- The step table gives each step its minutes from ``release-2``. The runner
  goes down the table and books each step at the earliest time at which its
  threads and memory stay free for its minutes, after the steps above it.
  Only the steps booked for the present start. A sign-off run that is ready
  is therefore no longer held back by smaller steps below it.
- The table is ordered by the longest chain: the flows of both revisions,
  the extractions, the four timed BIST runs, the three sign-off runs, then the
  rest. Revision B's synthesis waits only for the tile's views and the table
  abstract, not for release 1.0's flow.
- The memory budget is 44 GB of the host's 47 GB.

A model of the runner with ``release-2``'s step times gave 2 h 2 min.

The run
-------

Run ``release-3`` cloned b57fb87 into an empty folder, beside a copy of the
locked limits, and ran ``make signoff SIGNOFF_OPTIONS=--release`` with an
empty build folder, an empty home folder and only PATH, FLOW_HOME and
PYTHON_EXE set.

.. code-block:: text

   SIGNOFF PASS lsc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cuphea_lsc: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS cuphea_lsc-revb: 32 passed; not applicable: antenna, rebuilt
   signoff: 60 steps, 0 failed, wall time 2 h 17 min

The final DEF files are those of ``release-2`` (md5 ``8ce71979...``,
``22544f7c...`` and ``4dc82133...``). Every figure of the three sign-off
reports equals ``release-2``'s, but for the simulator's time. Flat timing,
the scan shifts, the netlist and timed runs and the hand-off passed with the
same results, and each timed run set aside the same count of checks at the
snapshot register (17 and 3 in the BIST runs at SS and FF, 5 and 1 in
``table_full``).

Schedule
--------

Times in s from the start (``build/signoff-logs/schedule.tsv``):

.. list-table::
   :header-rows: 1

   * - step
     - ``release-2``
     - ``release-3``
   * - ``top-final`` ends
     - 1,387
     - 377
   * - ``revb-final`` ends
     - 3,952
     - 468
   * - timed BIST runs of revision B start
     - 7,429
     - 791
   * - ``tile-signoff``
     - 80 to 1,191
     - 653 to 2,090
   * - ``top-signoff``
     - 1,387 to 3,882
     - 2,149 to 4,991
   * - ``revb-signoff``
     - 4,907 to 7,385
     - 4,991 to 7,971
   * - timed BIST run of revision B at SS ends
     - 14,076
     - 8,213
   * - last step ends
     - 14,076
     - 8,227

The timed BIST run of revision B at SS is still the longest chain, and it
ends the run. Every step ran 10 to 30% slower than in ``release-2``, because
more steps ran side by side (the run used 105,784 thread-seconds against
87,652). That BIST run took 7,422 s (6,647 s before), the top's sign-off
2,842 s (2,495 s) and the tile's 1,437 s (1,111 s). The gap between the
tile's and the top's sign-off (59 s) is a timed shift that still held its
memory.

Not run
-------

The schedule's minutes are those of this host. On a slower host the runner
keeps the same order, but its bookings follow the table's minutes, not the
host's. The BIST run alone sets the length, and more simulator threads did
not shorten it: the table run of revision B at SS took 191 s at one thread
and 195 s at four.
