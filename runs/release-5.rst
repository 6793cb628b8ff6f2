Release 1.3: revision D from a clean clone
==========================================

Run ``release-5`` cloned commit 0a1d658 into an empty folder, beside a copy
of the locked limits, and ran ``make signoff SIGNOFF_OPTIONS=--release``
with an empty build folder, an empty home folder and only PATH, HOME,
FLOW_HOME, PYTHON_EXE and TMPDIR set. It builds the tile and revision D's top
from the RTL to GDS, signs off both levels, and runs the project's checks
after sign-off. A first attempt from 96b9648 was stopped after 14 minutes,
because that commit's interface manual still gave revision C's ``ID``, which
the hand-off's BIST description compares with the RTL (``handoff`` failed);
0a1d658 holds the manual of revision D and the hand-off's bad case on
revision D's RTL.

.. code-block:: text

   SIGNOFF PASS lsc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cuphea_lsc: 31 passed; not applicable: frozen, antenna, rebuilt
   signoff: 45 steps, 7 failed, wall time 1 h 50 min

The final DEF files are those built before: the tile ``8ce71979`` as in
``tile-route-3`` and every release since, and revision D's top ``57d3598a``
as in ``revd-route-1``. Every figure of the top's sign-off report equals
``revd-signoff-1``'s, and the record check passed at both levels.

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
     - passes without delays and with the routed delays at SS (1,032 s) and
       FF (1,035 s), with no failed timing check
   * - BIST, ``bist_fault``, ``table``, ``table_full``, ``bist_ctrl_start``,
       ``bist_ctrl_end`` and ``workload`` on the final netlists
     - 21 runs pass without delays (three seeds each); with the routed
       delays every run passes at FF (the BIST run in 5,718 s), and every run
       at SS prints BENCH PASS but fails the judgement of its timing checks
       (below)
   * - BIST start race bench on revision D's RTL
     - passes, 0 of 801 trials break the manual (182 s)
   * - four-state check on the RTL and on the synthesized netlists
     - pass; 32 netlist runs, the TAP reset before and after ``rst_n``
   * - floorplan, SLVT share, hand-off views
     - pass; SLVT 5.2% of 45,168 cells; views written and read back
   * - bad cases of the project's checks
     - each fails as it must, but for the watched flops' case (below)

Timed runs at SS
----------------

Each timed run at SS prints BENCH PASS, and each fails the judgement of its
timing checks, which counts every failed check outside the synchronizers'
first stages that the watched flops' rule does not set aside.

- At seed 1 every SS run has the same 27 failed checks on 19 instances (23
  setup and 4 hold, short by up to 17 ps), all at the first rising edge of
  ``clk`` at the registers, 1.33 to 1.37 ns after the simulation starts from
  random flop values: 17 bits of the SM port's spare entry in ``u_port1`` and
  two sort registers of tile 1. The SS table run at seed 2, run by hand with the
  same command (``seed2-table``), has no failed check. Every later check of
  those runs lies on a synchronizer's first stage.
- ``bist_ctrl_end`` also fails one setup check at
  ``u_control.u_ahb_regs.ctrl_write_pending``, 1 ps short, at 27.53 us at
  seed 1 and again at seed 2 (``seed2-ctrl-end``). Its D is a function of
  the AHB-Lite inputs only, and a timing session on the same parasitics, with
  the func constraints at SS, gives the path from ``ahb_hready`` to that pin
  640 ps of slack. A probe of the timed run (``probe-1``, the run's shell
  with the clocks and the AHB-Lite inputs printed) shows the cause: before
  the timed ``CTRL`` write, the bench moves the fabric clock's phase by
  shortening its low phase to 0.18 ns (fall at 27,531.676 ns, rise at
  27,531.854 ns), and drives the write's address phase 0.5 ns after that
  edge. The timed shell delays ``hclk`` by one nominal period less its
  insertion (1.486 ns), which aligns the registers' edges with the bench's
  only while the clock is regular, so the register edge at 27,532.684 ns,
  which belongs to the bench's edge at 27,530.676 ns, sees the new address
  phase 35 ps after it arrives. The check is an artifact of a bench cycle
  shorter than the rated fabric clock, which no timing constraint covers.
- The FF runs pass, with the watched flop ``snapshot[14]`` set aside four
  times in ``bist_ctrl_end``.

The bad case of the watched flops (``block-bist-timed-watch-bad``) expected
a failing check at release 1.0's watched flop ``snapshot[26]`` in the SS
table run. Revision D's chains put ``snapshot[14]`` after the AHB-Lite
lockup latch and add three watched flops after the new latches, and the SS
table run at seed 1 has no check at any of them, so the case failed. Commit
657cd05 runs it on ``bist_ctrl_end`` at FF, where ``snapshot[14]``'s scan
input sets off four checks; with the pins named the other way round they
fail the run, as they must (``watch-3``, in the working tree, 445 s).

The timed runs at SS stand in ``signoff/pending`` and in the README as open.

Schedule
--------

The run took 1 h 50 min, against 4 h 36 min for the three tops of
``release-4``. The timed BIST run at SS (one simulator thread, 99 min) is
the longest chain; it started at minute 12, after the flows (top-final at
minute 6), the extraction and the delay files. The tile's sign-off ran from
minute 5 to 33 and the top's from 33 to 94, both at six jobs.
