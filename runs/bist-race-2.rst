Lane maps after the BIST start race, and revision C
===================================================

Run ``bist-race-1`` left one question that the RTL alone could not settle.
The passes that tiles 2 to 7 take in the first cycles of a BIST run wait in
the tiles as requests until the run ends, and the grants of the ports seemed
to reopen one to two cycles before tables 4 to 7 leave BIST, so the lane maps
of those requests might never be written. The bench held ``pt_rd_valid`` low
and could not see it. Run ``bist-race-2`` reads every table back after each
trial, and runs the sweep on the RTL of revision C as well, whose BIST
controller refuses a start in the cycle in which a tile is enabled and whose
control block holds the tile enables low while BIST runs.

The bench ``tb/lsc_bist_race_tb.sv`` keeps the sweep and the judgement of
``bist-race-1`` and adds the following.

- Every tile shows a new legal pass after each transfer, with its lanes in
  16-byte slots of one or two lines. The passes are numbered across the
  sweep, because a trial without a run leaves the tables as the trial before
  wrote them, and a repeated pass would hide a lost write.
- Each pass taken must give the requests that the reference model computes
  for it. Every L1 request is matched against the oldest request still due
  from its tile (tag, sectors, bytes and warp tag), and its ID must not be
  sent again while it is outstanding.
- After the ``STATUS`` reads the offers stop, and each SM reads every ID from
  the cycle after its L1 transfer. The data must come in the cycle after
  edge ``n+3`` for a read taken on edge ``n`` and must equal the lane map of
  its pass (Interface, section Pending-table reads). Once every request due
  has been sent and read, the bench waits 40 cycles more and reads
  ``STATUS`` again, which must show no ``pt_free_read`` or
  ``pt_foreign_read``.
- Two probes watch the strip in the RTL. The first flags a tile that holds a
  request while any strip stage holds BIST, which the argument for
  revision C rules out. The second flags a request transfer whose lane-map
  write meets the BIST select of its table.

A trial fails on a lane map lost or wrong, a request lost, repeated or unlike
its pass, a read without data in its cycle, a request held through a run, or
any check of ``bist-race-1``. ``make bist-race`` takes ``BIST_RACE_SEED``,
the bench's seed, which sets the phases of the three clocks. Seeds other than
1 write to folders of their own (``build/bist-race-revc-seed2`` for seed 2 of
revision C). ``BIST_RACE_RTL`` names another copy of the RTL, which the bad
inputs below use.

.. code-block:: text

   offset -3.90 ns; lane_ready in the run of 1310 cycles: tile 4 cycle 1 (1 pass), tile 5 cycle 1 (1 pass), tile 6 cycles 1-2 (2 passes), tile 7 cycles 1-2 (2 passes); cycles with a request waiting while BIST holds the strip: tile 4 1298, tile 5 1298, tile 6 1298, tile 7 1298
   bist race: 801 trials, 260 runs, 560 refused, 220 clean runs; run and refused 19, lane_ready in run 40, neither 0, other 0
   bist race: read-back of 346720 passes, 541718 requests, 541718 lane maps; lane map lost or wrong 0, request lost or repeated 0, request held through a run 40
   bist race: FAIL (40 of 801 trials fail)

The lines above are from revision B at seed 1. Revision C gives, at seeds 1
to 3:

.. code-block:: text

   note: 801 trials, offsets -60.00 to 20.00 ns in steps of 0.10 ns, seed 1, phases 0.408 0.726 8.692 ns
   bist race: 801 trials, 240 runs, 561 refused, 240 clean runs; run and refused 0, lane_ready in run 0, neither 0, other 0
   bist race: read-back of 354279 passes, 553527 requests, 553527 lane maps; lane map lost or wrong 0, request lost or repeated 0, request held through a run 0
   bist race: PASS
   note: 801 trials, offsets -60.00 to 20.00 ns in steps of 0.10 ns, seed 2, phases 0.600 0.988 10.512 ns
   bist race: 801 trials, 249 runs, 552 refused, 249 clean runs; run and refused 0, lane_ready in run 0, neither 0, other 0
   bist race: read-back of 350755 passes, 548051 requests, 548051 lane maps; lane map lost or wrong 0, request lost or repeated 0, request held through a run 0
   bist race: PASS
   note: 801 trials, offsets -60.00 to 20.00 ns in steps of 0.10 ns, seed 3, phases 0.479 0.876 11.372 ns
   bist race: 801 trials, 245 runs, 556 refused, 245 clean runs; run and refused 0, lane_ready in run 0, neither 0, other 0
   bist race: read-back of 352637 passes, 550967 requests, 550967 lane maps; lane map lost or wrong 0, request lost or repeated 0, request held through a run 0
   bist race: PASS

Results 4fbfc56, full sweep of -60 to +20 ns in steps of
0.1 ns, each run at one thread with four runs side by side. The logs are
in ``build/bist-race``, ``build/bist-race-revb`` and ``build/bist-race-revc``,
with ``-seed2`` and ``-seed3`` added for the other seeds.

.. list-table::
   :header-rows: 1

   * - revision
     - seed
     - runs
     - refused
     - failing trials
     - lane maps read back
     - lost or wrong
     - time
   * - release 1.0
     - 1
     - 260
     - 560
     - 40
     - 541,718
     - 0
     - 2 min 50 s
   * - B
     - 1
     - 260
     - 560
     - 40
     - 541,718
     - 0
     - 2 min 52 s
   * - B
     - 2
     - 256
     - 555
     - 40
     - 544,125
     - 0
     - 2 min 41 s
   * - B
     - 3
     - 257
     - 556
     - 39
     - 544,072
     - 0
     - 2 min 38 s
   * - C
     - 1
     - 240
     - 561
     - 0
     - 553,527
     - 0
     - 2 min 47 s
   * - C
     - 2
     - 249
     - 552
     - 0
     - 548,051
     - 0
     - 2 min 56 s
   * - C
     - 3
     - 245
     - 556
     - 0
     - 550,967
     - 0
     - 2 min 39 s

Release 1.0 and revision B still fail, as listed, with the counts of
``bist-race-1`` at seed 1 over the same offsets (-5.90 to -2.00 ns), and over
-5.50 to -1.60 ns and -6.40 to -0.50 ns at seeds 2 and 3, close to the bands
that ``bist-race-1`` noted for those seeds. Every failing trial
now also holds requests through the run. In the trials with a run and
``bist_refused`` set, tiles 0 and 1 hold one too, from the pass they take in
the cycle before ``pt_rd_ready`` falls. Within the band at seed 1, six trials
show the pattern of a neighbour instead of their own in ``bist-race-1`` (the
run without ``bist_refused`` moved from -4.90 to -4.30 ns). A trial now lasts
longer, so the three clocks meet each start at other phases.

Revision C passes at all three seeds. No run comes with ``bist_refused``, no
``lane_ready`` rises in a run, no tile holds a request while the strip holds
BIST, and every lane map reads back. By the counts, the 20 trials of release
1.0 from -5.90 to -4.00 ns are refused without a run, and the 20 from -3.90
to -2.00 ns run without a pass. A passing trial prints no line, so this was
not checked trial by trial.

Lane maps after a run
---------------------

No trial of revision B loses a lane map at any of the three seeds, and the
second probe saw no write meet a BIST select. The reading of ``bist-race-1``
was wrong by one register, because a table writes a lane map from its own
stage register in the cycle after the request transfers. Let ``E`` be the
edge on which the controller's ``bist_active`` falls. Strip stage ``k``
falls on ``E+1+k``, and the grants of the ports rise on ``E+3``. A request
granted on ``E+3`` transfers in the cycle after ``E+3``, and its table
writes the lane map in the cycle after ``E+4``, once stage 3 has fallen.
Table pair 3 is therefore written in its first cycle out of BIST, with no
cycle to spare, and pair 2 with one. A copy of the bench that printed the
stages, the grants and the tables' write stages after each run, over -3.5 to
-1.9 ns on revision B, showed this order. At -2.90 ns only tiles 6 and 7 held
requests, tile 6 was granted in the cycle after ``E+3``, and table 6 was
written in the cycle after ``E+4``.

The margin is zero. With the grants one cycle earlier (``early-grant``
under Bad inputs), table 6 loses a lane map in 4 of 51 trials. In revision C
no request waits through a run in 2,403 trials, so the margin does not arise
there.

Bad inputs
----------

Every check that this run adds was seen to fail on a copy of the RTL with one
change, run through ``make bist-race`` with ``BIST_RACE_RTL``. Each log and
change is in a folder ``build/bist-race-<revision>-<name>``, with the name
below. The probe of requests held through a run fails on release 1.0 and
revision B themselves.

.. list-table::
   :header-rows: 1

   * - name
     - change
     - revision and offsets
     - failing trials
     - what the bench reports
   * - ``lost-write``
     - the first lane-map write after a run is dropped in every table
     - C, full sweep
     - 240 of 801, every trial with a run
     - lane maps wrong in all eight tables, probes silent
   * - ``late-select``
     - every table keeps its BIST select two cycles after its stage falls
     - B, full sweep
     - 40 of 801, each with lost lane maps
     - lane maps wrong, tiles 5 and 6 in 37 trials, 6 and 7 in 3, with the
       write probe silent, since it watches the strip's stages
   * - ``early-grant``
     - both ports take their BIST select from stage 0
     - B, -6.5 to -1.5 ns in steps of 0.1 ns
     - 40 of 51, 4 of them with a lost lane map
     - in those 4, the lane map of tile 6 wrong and its write seen in a BIST
       cycle of table 6
   * - ``request-lost``
     - every 100th request leaves the queue without a transfer
     - C, -8 to +2 ns in steps of 0.5 ns
     - 21 of 21
     - requests never sent, requests unlike their pass, lane maps wrong
   * - ``request-repeated``
     - every 100th request is shown for a second cycle
     - C, as above
     - 21 of 21
     - requests beyond the passes, IDs sent again while outstanding,
       ``pt_free_read`` in ``STATUS`` after the read-back
   * - ``read-late``
     - read data one cycle late
     - C, as above
     - 21 of 21
     - reads without data in their cycle, data without a read due
   * - ``foreign-id``
     - one request in 100 carries the other SM's bit in its ID
     - C, as above
     - 21 of 21
     - requests with an ID of the other SM
   * - ``read-stuck``
     - SM 1 takes no read after a run
     - C, as above
     - 12 of 21, every trial with a run
     - IDs not read after 4,000 cycles

.. code-block:: text

   offset -3.90 ns; lane maps read back wrong: tile 0 1 (of 27, first ID 000 read 0000000000000000, expected e200b00064000000), tile 1 1 (of 26, first ID 080 read 0000000000000000, expected 00d00084005d0000), tile 2 1 (of 26, first ID 100 read 0000000000000000, expected 00d100886c520000), tile 3 1 (of 26, first ID 180 read 0000000000000000, expected f2d7000000000000), tile 4 1 (of 27, first ID 200 read 0000000000000000, expected e2cf000000000000), tile 5 1 (of 27, first ID 280 read 0000000000000000, expected 00d9000000000000), tile 6 1 (of 27, first ID 300 read 0000000000000000, expected 00cbb00000460010), tile 7 1 (of 28, first ID 380 read 0000000000000000, expected 0000000070583406)
   bist race: FAIL (240 of 801 trials fail)

.. code-block:: text

   offset -2.50 ns; lane_ready in the run of 1310 cycles: tile 6 cycle 3 (1 pass), tile 7 cycle 3 (1 pass); lane maps read back wrong: tile 6 1 (of 27, first ID 300 read 0000000000000000, expected fc00000000000000); lane-map writes in a BIST cycle of their table: tile 6 1; cycles with a request waiting while BIST holds the strip: tile 6 1297, tile 7 1297

The first block is ``lost-write``, the second ``early-grant``, whose grants
reopen one cycle before those of revision B. A lost lane map reads as zeros,
the last word that the march writes.

Not checked
-----------

- The L1 ports took every request at once (``l1_req_ready`` held high), and
  no read met ``pt_rd_ready`` low, because the reads start after the run.
- Reads of free entries, of the other SM's IDs, of IDs before their L1
  transfer and during a run were not tried. Entries that no request used in
  a trial are not read.
- The probes read RTL names, so the bench runs on the RTL only. No netlist
  was run.
- Release 1.0 was run at seed 1 only. Revision B, which differs from it only
  in ``STATUS`` bit 7 and the identification values, gave the same log at
  seed 1 and was run at all three seeds.
- The bad inputs other than ``lost-write`` and ``late-select`` were run over
  part of the sweep only.
