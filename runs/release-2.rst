Release 1.1 from a clean clone, with release 1.0
================================================

Run ``release-2`` cloned commit d846714 into an empty folder, beside a copy
of the locked limits, and ran ``make signoff SIGNOFF_OPTIONS=--release
SIGNOFF_MEMORY_GB=44`` with an empty build folder, an empty home folder and
only PATH, FLOW_HOME and PYTHON_EXE set. The target now builds release 1.0
and revision B and runs every check of both, each step as soon as the steps
that it reads from have ended, within 14 threads and the memory given. The
memory was raised from the default 40 GB to 44 GB of the host's 47 GB, so
that a top sign-off and the timed runs could share it.

The layouts came out again byte for byte: the tile's and release 1.0's
final DEF files are those of ``release-1`` (md5 ``8ce71979...`` and
``22544f7c...``), and revision B's is that of ``revb-eco-5`` (md5
``4dc82133...``).

.. code-block:: text

   SIGNOFF PASS lsc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cuphea_lsc: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS cuphea_lsc-revb: 32 passed; not applicable: antenna, rebuilt
   signoff: 56 steps, 0 failed, wall time 3 h 54 min

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (``release-1``)
     - release 1.0 (``release-2``)
     - revision B (``release-2``)
   * - setup at SS: tile, top, flat
     - +42.9, +49.8, +38.4 ps
     - +42.9, +49.8, +38.4 ps
     - tile unchanged, +50.7, +39.2 ps
   * - hold at FF: tile, top, flat
     - +5.8, +9.5, +9.1 ps
     - +5.8, +9.5, +9.1 ps
     - tile unchanged, +9.5, +9.1 ps
   * - insertion at SS and FF, skew at SS and FF (flat)
     - 514.0, 367.3, 79.7, 63.8 ps
     - the same
     - the same
   * - static drop of the top, VDD and VSS
     - 1.62%, 1.57%
     - 1.62%, 1.57%
     - 1.62%, 1.57%
   * - SLVT share of the top
     - 5.0% of 46,567
     - 5.0% of 46,567
     - 5.0% of 46,686
   * - coverage of lines and branches, top
     - 100%, 100%
     - 100%, 100%
     - 100% (690), 100% (296)
   * - mutants of the top, all and control
     - 29 and 16
     - 29 and 17
     - 29 and 17
   * - ECO: cells added, removed, moved; nets routed again
     -
     -
     - 119, 0, 0; 299
   * - scan shift of all 36 chains, without delays, at SS and FF
     - pass
     - pass
     - pass
   * - netlist bench runs without delays (three seeds)
     - bist, table, workload
     - bist, bist_fault, table, workload
     - the same and ``table_full``
   * - timed runs at SS and FF
     - table, bist_fault, bist
     - table, bist_fault, bist
     - table, bist_fault, bist, ``table_full``
   * - hand-off views read back; timing model against the routed block
     - within 2.8 ps
     - within 2.8 ps
     - within 2.8 ps

The release 1.0 column of ``release-1`` counted 16 control mutants; the bench
run ``bist_fault`` that followed it catches the survivor, as ``post-bench-1``
showed and ``release-2`` confirms.

Timed runs
----------

Each timed run is now a step of its own, one simulator thread each. Every
one passed, and every failed timing check was at the snapshot register after
the AHB-Lite lockup latch, set aside because its scan input alone changed
with the scan enable at 0 (``runs/timed-netlists-2.rst``); no check failed
outside the synchronizers. Checks set aside, and the simulator's time:

.. list-table::
   :header-rows: 1

   * - run
     - release 1.0, SS
     - release 1.0, FF
     - revision B, SS
     - revision B, FF
   * - ``table``
     - 1, 148 s
     - 1, 144 s
     - 1, 152 s
     - 1, 146 s
   * - ``bist_fault``
     - 2, 360 s
     - 1, 342 s
     - 2, 395 s
     - 1, 375 s
   * - ``bist``
     - 17, 6,392 s
     - 3, 6,052 s
     - 17, 6,637 s
     - 3, 6,198 s
   * - ``table_full``
     -
     -
     - 5, 645 s
     - 1, 605 s

The 36-chain shift with delays passed at SS and FF on both revisions, with no
failed timing check (release 1.0 980 and 984 s, revision B 1,150 and
1,107 s), and every bad case failed as it must.

Schedule
--------

The step runner kept 14 threads busy for most of the run, but within 14
threads no two steps of 8 threads run together, so the five of them ran one
after another (times from ``build/signoff-logs/schedule.tsv``, in s from the
start):

.. list-table::
   :header-rows: 1

   * - step
     - start
     - end
   * - ``tile-final``
     - 0
     - 80
   * - ``tile-signoff``
     - 80
     - 1,191
   * - ``top-final`` (waited for the tile's sign-off)
     - 1,191
     - 1,387
   * - ``top-signoff``
     - 1,387
     - 3,882
   * - ``revb-final`` (waited for the top's sign-off)
     - 3,882
     - 3,952
   * - ``revb-signoff`` (waited for memory held by the timed runs)
     - 4,907
     - 7,385
   * - ``block-bist-timed-SS-bist@revb``, ``-FF-bist@revb``
     - 7,429
     - 14,076

``revb-signoff`` was ready at 3,952 s, but the release 1.0 timed runs that
had started in the meantime held 23 GB of the 44 GB, so it started only at
4,907 s, when two timed shifts ended. The timed BIST runs, one simulator
thread each and 101 to 111 min here, end the run. With the sign-offs at 7 jobs each,
so that two fit in 14 threads, and revision B's synthesis no longer waiting
for release 1.0's flow, a rough estimate from these step times gives about
3 h 05 min, of which the timed BIST run takes 111 min; that schedule was
not run.
