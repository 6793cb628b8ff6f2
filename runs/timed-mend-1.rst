Timed runs: the start-up checks and the short fabric cycle
==========================================================

Run ``release-5`` left the block bench's timed runs at SS failing the
project's judgement of their timing checks, though each printed BENCH PASS:
at seed 1 every SS run had the same 27 checks at the first clock edge, and
``bist_ctrl_end`` one setup check 1 ps short at ``ctrl_write_pending``
(``runs/release-5.rst``). This record traces the first to its cause, gives
the mends of both and the runs that judged them before the release run
``release-6`` (``runs/release-6.rst``).

Start-up checks (``probe-2``)
-----------------------------

The probe ran release-5's SS ``table`` run at seed 1 again, from the files
that release-5 wrote (``build/timed-bench-SS-table``), with the timed
shell's clocks and the pins of two failing flops printed for the first 5 ns,
and, in a second run, every net of the block dumped for the first 1.4 ns.
The checks came back unchanged (27 on 19 instances), 7 s a run.

- The shell delays each clock input by its lead through a register,
  ``always @(clk) clk_led <= #0.484 clk``. The register was declared without
  a value and printed unknown at time 0, though the kit's flops start from
  random values, so ``clk_led`` was unknown until the lead had passed
  (0.484 ns), and ``hclk_led`` until 1.486 ns.
- The block's clock pins therefore saw an unknown clock until about
  0.97 ns, when the bench's starting low level reached them through the
  tree, and the first rising edge at the registers came at 1.349 to
  1.351 ns.
- While a flop's clock is unknown, the kit's flop model turns its output
  unknown when its data changes. Data settled from the random start in that
  time: the first, ``u_tile5.u_input.skid_addr[205]``, had its D change at
  0.794 ns and its output turn unknown at 0.811 ns. In the dump, 4,843 flop
  outputs turned unknown between 0.811 and 0.990 ns, in every tile and both
  SM ports.
- Those unknowns ran on through the logic, and where one reached a D pin
  within a setup limit before the first edge, or within a hold limit after
  it, the simulator reported a check: ``u_port1.spare[111]``'s D turned
  unknown at 1.325 ns against the edge at 1.350 ns (8 ps short). These are
  the 27 checks. The SS ``table`` run at seed 2 (``seed2-table``) reported
  none; the probe did not trace seed 2.

The cause lies in how the timed runs start, not in the layout. With the
shell's copy of each clock declared low, the same run (the probe's files
with the two declarations changed) had no failed check, and the clock pins
were low from time 0.

Mends
-----

- ``scripts/netlist_bench.py`` (commit 022a9b6) declares each delayed clock
  low, as the bench starts every clock, and stops the run when a port that
  has a lead is not low once time 0 has passed. The first checked edge then
  follows the random start with the clocks low, a state the block has after
  power-up with its clocks stopped. Bad case
  ``block-bist-timed-lead-bad`` puts a lead on ``tap_tms``, which the bench
  starts high: the run stops before a verdict, as it must.
- ``eco/revd/bench.patch`` (commit 4f5d16d) places a timed ``CTRL`` write
  by stretching one low phase of ``hclk`` by less than a period, where the
  old placement could cut one to a twentieth of a period. A new check fails
  the run on any cycle of ``clk``, ``hclk`` or TCK, rising edge to rising
  edge, shorter than its rated 0.943, 2.0 or 20 ns, and the last note of a
  run gives the shortest of each. Bad case ``bench-cycles-bad`` runs the
  bench with the old placement and must fail on short ``hclk`` cycles alone.

Bench runs on the RTL (``bench-cycles-1``)
------------------------------------------

The simulator ran the bench directly on revision D's RTL, with the file
list of the top's design description and the kit's sequential cell models,
for each of the bench's 12 runs at seeds 1, 2 and 3.

.. list-table::
   :header-rows: 1

   * - bench
     - result
   * - with the new check and release 1.3's placement (commit 711a413's
       bench)
     - ``scan+bist_ctrl_end`` fails on 15 cycles of ``hclk`` (the shortest
       1.179 ns, the first at 2,725.055 ns), ``refusal+bist_ctrl_start`` on
       6; the other ten runs pass (seed 1)
   * - with the check and the new placement
     - all 12 runs pass at seeds 1, 2 and 3; the shortest cycles are
       0.943 ns of ``clk``, 2.000 ns of ``hclk`` and 20.000 ns of TCK in
       every run
   * - ``make bench-cycles-bad``
     - fails as it must: 15 failures, all cycles of ``hclk`` shorter than
       2.0 ns (5 s)

Timed runs before the release (``timed-mend-1``)
------------------------------------------------

The working tree at commit 022a9b6 rebuilt both layouts from synthesis, the
tile's DEF ``8ce71979`` and the top's ``57d3598a`` as in ``revd-route-1``,
then the extraction and the delay files, and ran:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``table`` at SS, seeds 1, 2 and 3
     - pass, no failed timing check (117, 115, 116 s); seed 1 had 27 in
       ``release-5``
   * - ``table`` at FF, seeds 1, 2 and 3
     - pass, no failed timing check
   * - ``bist_fault`` at SS, seed 1
     - pass, no failed timing check (275 s)
   * - ``bist_ctrl_end`` at SS, seed 1
     - pass, no failed timing check; one check at ``snapshot[14]`` set
       aside by the watched flops' rule, at a change of its scan input
       alone (384 s)
   * - ``make block-bist-timed-watch-bad``
     - fails as it must, on four checks at ``snapshot[14]`` with the pins
       named the other way round (379 s)
   * - ``make block-bist-timed-lead-bad``
     - fails as it must: the shell stops the run at 1 ps
       (``shell: tap_tms is not low at the start``)

After ``release-6``, the same working tree ran the timed runs that the
release runs at seed 1 at seeds 2 and 3 as well (``timed-seeds-1``), twelve
at a time at one thread each:

.. list-table::
   :header-rows: 1

   * - run
     - seeds 2 and 3, SS and FF
   * - BIST
     - pass, 5,711 to 6,130 s each
   * - ``bist_fault``, ``table_full``, ``bist_ctrl_start``
     - pass
   * - ``bist_ctrl_end``
     - pass; two to four checks at ``snapshot[14]`` set aside by the watched
       flops' rule in three of the four runs
   * - ``table`` (above)
     - pass

All 20 runs report no failed timing check outside the synchronizers' first
stages. ``bist_ctrl_end`` at SS and seed 2, which failed at
``ctrl_write_pending`` in ``release-5``, passes.
