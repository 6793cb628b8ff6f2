Release notes
=============

Release 1.0 of ``cuphea_lsc`` is revision A, built from its RTL. Revisions B
and C are ECOs on the routed top of the revision before them. Revision D is a
new layout of the top, built by the top's own flow from release 1.0's RTL
with the patches of revisions B, C and D, and it is the only revision handed
over for use. The tile ``lsc_tile`` is that of release 1.0 in every revision,
and the released RTL and bench stay as they are. A release that changes a
layout is built and signed off from a clean clone by ``make signoff
SIGNOFF_OPTIONS=--release``. ``runs/runs.csv`` lists the runs.

.. list-table::
   :header-rows: 1

   * - release
     - revision
     - commit
     - released by
   * - 1.3.1
     - D
     - 022a9b6
     - run ``release-6``
   * - 1.3
     - D
     - 0a1d658
     - run ``release-5``, not in full
   * - 1.2
     - C
     - 7cc546a
     - run ``release-4``
   * - 1.1
     - B
     - b57fb87
     - run ``release-3``
   * - 1.0.1
     - A
     - b578b9e
     - CI on a clean clone
   * - 1.0
     - A
     - e352be0
     - run ``release-1``

Release 1.3.1 (revision D)
--------------------------

Release 1.3.1 is revision D, commit 022a9b6, with release 1.3's RTL,
constraints and layouts. It mends the two causes for which release 1.3's
timed runs of the block bench failed at SS (``runs/timed-mend-1.rst``):

- The timed runs' shell, which delays each clock input by a period less its
  insertion, holds each delayed clock low from time 0, as the bench starts
  every clock. The block's clocks are no longer unknown for the first
  nanosecond, so no flop turns unknown as the logic settles from the random
  start, and the first checked edge follows that start with the clocks low.
  A port with a lead that does not start low stops the run
  (``block-bist-timed-lead-bad``).
- The block bench moves the phase of ``hclk`` before a timed ``CTRL`` write
  of ``bist_ctrl_start`` and ``bist_ctrl_end`` only by stretching one low
  phase. A new check of the bench fails a run on any cycle of ``clk``,
  ``hclk`` or TCK shorter than its rated period (``bench-cycles-bad``).

Run ``release-6`` (``runs/release-6.rst``) cloned 022a9b6 into an empty
folder and ran ``make signoff SIGNOFF_OPTIONS=--release``. It rebuilt the
tile and revision D's top byte for byte (``tile-route-3``, ``revd-route-1``),
both levels give SIGNOFF PASS with the release bars, and all 47 steps
passed in 1 h 32 min, every timed run at SS and FF among them.

Signed off: the tile ``lsc_tile`` and revision D's block ``cuphea_lsc``,
each SIGNOFF PASS with ``--release``, and every check of the project's own
that ``make signoff`` runs.

Release 1.3 (revision D)
------------------------

Release 1.3 is revision D. It mends two defects at the ports of every
earlier revision and three places where the block was weaker than the
statement of work asks:

- The SM arbiter's pointer moved on one tile a cycle while the L1 output
  queue was full, so with ``l1_req_ready`` high in one cycle of every two,
  four, six or eight, some tiles were never granted (``revd-bench-1``: tiles
  0 to 3 took 0, 200, 0 and 200 of 400 requests). The pointer now moves only
  on edges that can grant, and every tile that holds a request waits for at
  most three requests of the others (Interface, section Passes).
- A TAP reset after the core reset, from a data-register state that an idle
  TCK may leave at power-up, passed Update-DR and raised the BIST request,
  which started a run or set ``bist_refused``. The TAP now applies a
  ``BIST`` or ``SCAN_CFG`` update on the next rising edge of TCK with
  ``tap_tms`` low, which a reset never has (Interface, section Test access
  port).
- Release 1.0 and revision B kept the BIST start race of release 1.2's
  notes. Revision D keeps revision C's mend, and the earlier revisions are no
  longer handed over, so every revision handed over has it.
- The top's scan chains crossed between the strip taps of the core clock
  trunk without a lockup latch. The stitch now chooses each core-clock sink's
  tap, the trunk follows that choice, and a lockup latch stands at every
  change of tap (8 in the top's chains; Scan, section Top chains).
- ``tap_tms`` and ``tap_tdi`` were timed from the rising edge of TCK. They
  are timed from the falling edge in every mode, which leaves 2 ns inside
  the block, and the hand-off constraints carry the edge.
- The four-state netlist check now resets the TAP both while ``rst_n`` is
  low and 100 core cycles after it rises, and fails on revision C in the
  second order (``fourstate-2``).

``ID`` reads ``0x4C534304`` and ``IDCODE`` ``0x4C5A0001``. The ports, the
other registers, latency, throughput and every mode are those of revision C.
``eco/revd/`` holds the RTL patch and the bench patch, with the tests
``fairness`` and ``tap_power_up``, each of which fails on revision C.
Because the scan chains change, revision D is laid out anew rather than by an
ECO: ``make top-final`` builds it from synthesis with the floorplan, grid,
trunk and settings of release 1.0. The ECO scripts and make files of
revisions B and C (``revb.mk``, ``revc.mk``, ``flow/cuphea_lsc_revb/``,
``flow/cuphea_lsc_revc/`` and the ECO procedures in ``flow/cuphea_lsc/``)
stay in the tree outside the build and CI, and run at commit 7cc546a.

Run ``release-5`` (``runs/release-5.rst``) built release 1.3 from a clean
clone of 0a1d658 and gave SIGNOFF PASS for both levels with the release
bars, but the block bench's timed runs at SS failed their judgement, so
release 1.3 was not signed off in full; release 1.3.1 supersedes it.

Release 1.2 (revision C)
------------------------

Release 1.2 is revision C, commit 7cc546a. It closes the BIST start race in
which a TAP start and a copy of ``CTRL`` that enables tiles reach the core
within about two cycles of each other (runs ``bist-race-1`` and
``bist-race-2``). A start is now accepted only with every tile enable low
in the same cycle as the decision, so it is never accepted and refused
together, and the strip's copy of the enables is held low while the
controller runs, so no tile takes a pass during a run. ``ID`` reads
``0x4C534303`` and ``IDCODE`` ``0x3C5A0001``. The interface manual's section
BIST gives every meeting of a start with a ``CTRL`` copy to the edge.
Ports, the other registers, latency, throughput and every mode are those of
revision B. Integration, section Revision C, says which views to take.

Revision C is an ECO on revision B's routed top (Revision C ECO plan).
``eco/revc/`` holds the RTL patch, with two assertions, and the bench patch,
with the runs ``bist_ctrl_start`` and ``bist_ctrl_end`` and exact checks of
a run's windows at the ports; ``make revc-sources`` applies them to a copy of
revision B's patched sources. The ECO script ``flow/cuphea_lsc_revc/eco.tcl``
adds 17 gates and eight tap buffers, carries ``bist_active`` up the strip on
a trunk of buffers, removes revision B's two gates and two inverters that
set the old ``ID`` and ``IDCODE`` bits, and adds no register, so the clock
tree and the chains are revision B's. Sign-off counts 26 cells added, four
removed, none moved and 69 nets routed again (``revc-eco-1``). A review of
the plan and the manual added the design review's rows F1 to F5.

Run ``release-4`` built release 1.0, revision B and revision C from a clean
clone and gave SIGNOFF PASS with ``--release`` at every level and revision,
in 4 h 36 min (over the bound of four hours; runs\/release-4.rst, section Schedule). Every check of the project's own passed on all three
(``runs/release-4.rst``). CI passed on a clean clone of 7cc546a.

Release 1.1 (revision B)
------------------------

Release 1.1 is revision B, commit b57fb87. It adds ``STATUS`` bit 7
``table_full``, sticky, set in every core cycle in which a tile holds a
request while its pending-request table has no free entry, and reads ``ID``
as ``0x4C534302`` and ``IDCODE`` as ``0x2C5A0001`` (Interface, sections
Requests, AHB-Lite registers and Test access port). Ports, the other
registers, latency, throughput and every mode are those of release 1.0.
Integration, section Revision B, says which views to take.

Revision B is built as an ECO on the routed top of release 1.0, so the tile,
the tables, the clock trunk and the floorplan stay as released. ``eco/revb/``
holds the RTL patch and the bench patch (with the bench run ``table_full``),
which ``make revb-sources`` applies to a copy in ``build/revb/src``. The ECO
script ``flow/cuphea_lsc_revb/eco.tcl`` (Revision B ECO plan) finds the
registers, tile pins and ports by name on the routed database, adds nine
registers and 43 gates, taps each released net that they read through a
buffer at its driver, stitches every new register into a top chain after its
nearest register of the same clock branch, routes only the touched nets and
runs the top's own repair rounds, fill and final stage in
``build/cuphea_lsc_revb``. Its sign-off configuration
``signoff/cuphea_lsc_revb.toml`` (``cuphea_lsc-revb``) includes the locked
top limits unchanged, compares the layout with release 1.0's (ports, pins,
pin order, outline, placement and clock tree, the nine new registers
excepted as new clock sinks) and bounds the ECO's changes by the plan
(``revb-eco-1``, ``runs/revb-eco-1.rst``). The plan was reviewed before the
ECO was built, and the design review's rows E1 to E7 hold its findings.

``make signoff`` builds and signs off release 1.0 and revision B, with
independent steps side by side within 14 threads and 44 GB
(``SIGNOFF_CORES``, ``SIGNOFF_MEMORY_GB``). Sign-off's parasitics check, run
alone on each layout in a few minutes, gives the final netlists and
parasitics that the timed runs and the other checks read, so they start
before the whole sign-off runs end. Each step is booked at the earliest time
at which its threads and memory stay free for its minutes, in the order of
the longest chain.

Run ``release-3`` (``runs/release-3.rst``) cloned b57fb87 into an empty
folder and ran ``make signoff SIGNOFF_OPTIONS=--release``. All 60 steps
passed (0 failed) in 2 h 17 min, against 3 h 54 min for d846714 in
``release-2`` (``runs/release-2.rst``). The timed BIST run of revision B at
SS (one simulator thread, 124 min) ends it. ``release-3`` gave every figure
and layout of ``release-2`` again. Commit d846714 was first named as release
1.1. b57fb87 changes only how ``make signoff`` schedules its steps, and its
layouts and figures are the same. The commits after b57fb87 up to release
1.1's record (b53bb9b) add the BIST start race bench (``make bist-race``) and
records, and change no RTL, layout or step of ``make signoff``.

Signed off: the tile ``lsc_tile`` and both revisions of the block, each
SIGNOFF PASS with ``--release``, and every check of the project's own that
``make signoff`` runs, on both. The BIST start race bench fails on both
(``bist-race-1``), which the README lists as open.

Closed:

- the change request and its plan and review
- the patches, the ECO and its sign-off
- the bench run ``table_full``, which fails on revision A and passes on B
- the netlist and timed runs, flat timing, four-state, floorplan and SLVT
  checks and the hand-off views of revision B beside those of release 1.0
- ``make signoff`` for both revisions in 2 h 17 min (``release-3``)
- CI, which adds revision B's lock, design and bench checks and passed on a
  clean clone of b53bb9b, release 1.1's record (18 steps, none failed, 865 s
  of steps). The commits after it, up to 0c9ce5d, change documents only.

Release 1.0.1
-------------

Release 1.0.1 is commit b578b9e. It changes documents and build targets
only. Its layouts, RTL and figures are those of release 1.0 (run
``release-1``, commit e352be0). The whole-die DRC stage is withdrawn,
because it repeated the DRC check that sign-off makes, and its runs decided
nothing about the layouts (``drc-whole-1``, ``drc-2`` and ``drc-3``,
``runs/drc-whole-1.rst``).
Its make targets, scripts and bad case are removed, and with its row the
pending list ``signoff/pending``, which held nothing else. The aim of flat margins no worse than before the clock change
(``runs/clock-insertion.rst``) is no longer listed as open, because it was a
goal of the clock work, not a limit of the specification. The flat figures
stay in the README's targets table with their runs.

The released RTL is locked. ``signoff run --only lock`` compares ``rtl/``
with the locked copy, so ``rtl/`` stays byte for byte as released. CI passed
on a clean clone of b578b9e (17 steps, none failed, 749 s).

Release 1.0
-----------

Release 1.0 is commit e352be0. Run ``release-1`` (``runs/release-1.rst``)
cloned it into an empty folder, with an empty build folder, and ran ``make
signoff SIGNOFF_OPTIONS=--release``, which builds both levels from the RTL
to GDS, runs ``signoff run --release`` on each, then the project's own
checks, the timed runs and ``make handoff``. All 28 steps passed in 2 h 51
min at 8 cores. The layouts it built are byte for byte those of
``tile-route-3`` and ``top-route-47``, and every figure equals the one that
the README gave before the release, except the top's control mutants
(below). The RTL is frozen at commit b14bbbb.

At the release the top's draw of control mutants held one survivor that
earlier draws had not: the condition that loads the BIST result at the end
of a run, stuck at 1, which no bench run could see without a faulty table
(16 of 20 caught, against the limit of 70%). After the release, commit
b61aace adds the bench run ``bist_fault``, which makes one table read one bit
wrong and checks ``BIST_STATUS`` through the run and after it, and states in
the interface manual what ``BIST_STATUS`` shows while a run goes on. It
catches that mutant, and sign-off's bench, coverage, gatesim and mutants
checks pass on it (``post-bench-1``, ``runs/release-1.rst``). No layout,
constraint or flow file changed after e352be0, and no whole release run was
repeated on the later commits until release 1.1. ``release-2`` and
``release-3`` rebuilt release 1.0's layouts byte for byte, and their release
1.0 figures equal ``release-1``'s but for the top's control mutants (16
there, 17 since ``bist_fault``).

Signed off: the tile ``lsc_tile`` and the block ``cuphea_lsc``, each SIGNOFF
PASS with ``--release``. At the release the pending list held one row of the
project's own, the whole-die DRC, which release 1.0.1 withdraws.

Closed:

- the specification, the interface manual and the design review
- the reference model, the RTL of both levels and the block testbench
  (twelve runs since b61aace, mutants and coverage in CI)
- the constraints of every mode
- both levels from synthesis to GDS with scan (36 chains), clock trees of
  SLVT cells, grids fed at the bumps, routing and ECO repair on the routed
  database
- the tile's views, one corner a session
- flat timing across the hierarchy, with the insertion 86 ps inside its
  limit and the plan's clock shares met (``runs/clock-insertion.rst``)
- the scan shift of all 36 chains and the BIST, table and workload runs on
  the final netlists, and the shift, table and BIST runs with routed delays
  at SS and FF (``runs/timed-netlists-1.rst``,
  ``runs/timed-netlists-2.rst``)
- the four-state check on the RTL and on the synthesized netlists of both
  levels
- the floorplan, channel and SLVT checks, each seen to fail on a bad input
- the hand-off views of both levels, read back by the tools that use them,
  and the integration notes (Integration)
- CI, which passes on clean clones of e352be0 and 43cc508 (17 steps, none
  failed, about 11 minutes of steps for 43cc508)

Known weaknesses
----------------

They hold for revision D, unless an item names another revision. Each names
the run or the reading that found it.

- Revision D applies a ``BIST`` or ``SCAN_CFG`` update on the next rising
  edge of TCK with ``tap_tms`` low, not on the falling edge in Update-DR at
  which IEEE 1149.1 updates its own registers. A test program that leaves
  Update-DR through Select-DR-Scan sees the setting at the next Capture-DR
  or Capture-IR (Interface, section Test access port; ``tap_power_up``
  checks that such an update still acts, not on which edge).
- The top's lockup latches stand at the changes between the trunk's four
  strip taps and the fabric clock. Below a tap the tree builder's own
  buffers form further branches, which the chains cross without a latch;
  their shift hold rests on sign-off's shift mode and the timed shift
  (``revd-signoff-1``, ``revd-timed-1``).
- The arbiter's bound of three requests holds for tiles whose table has a
  free entry; a tile with a full table is not eligible (Interface, section
  Passes). The bench's ``fairness`` judges from the ports when a tile holds
  a request (13 edges after its pass), and its share tolerance of two
  requests is its own choice (``revd-bench-1``).
- The tests ``fairness`` and ``tap_power_up`` run on the RTL and, in
  sign-off's netlist simulation, on the final netlist without delays. They
  are not among the timed runs.
- The four-state netlist check's second order loads the TAP's state, its
  instruction (``BIST``), ``request`` and ``scan_mode`` with known values and
  leaves the shift register unknown, so it covers a power-up under ``BIST``
  with the request low only (``fourstate-2``).
- The wait states of an AHB-Lite access that needs the core (4 to 15 fabric
  cycles) and the edge on which a pass's error bit is set are derived from
  the RTL in the interface manual; no project bench measures them.
- The bench's clock check judges whole cycles, from rising edge to rising
  edge, not the high and low phases. By reading the generators, no phase is
  shorter than half its clock's period, since the only phase step stretches
  a low phase (``bench-cycles-1``).
- The timed runs start every flop from a random value with the clocks low,
  and the first rising edge reaches the registers 1.35 ns later at SS. Logic
  that had not settled from the random start by then would show as failed
  checks at that edge, which fail the run; none did in ``release-6``.
  ``make signoff`` runs the timed runs at seed 1 only; seeds 2 and 3 ran
  once, by hand (``timed-seeds-1``).
- Release 1.0 and revision B break the interface manual in the BIST start
  race (``bist-race-1``, ``bist-race-2``). They are no longer handed over.
- Revisions C and D: the outcomes of a TAP start just after a core reset
  against the reload of ``CTRL``, of a start that waits when an enabling copy lands,
  and of a pending-table read in the cycles around a run in which
  ``running`` is high but ``pt_rd_ready`` still open, were measured on the
  RTL by runs outside the project's benches when the interface manual was
  written. No project bench places a start at the reset boundary or a read
  in those cycles (design review, rows F2 and F3).
- Revisions C and D: the race bench and the block bench's runs of revision
  C judge the RTL and the final netlists; the race bench's sweep ran on the RTL only, and
  only the block bench's runs ``bist_ctrl_start`` and ``bist_ctrl_end`` ran
  with the routed delays.
- The netlist simulations without delays start every flop from a random
  value, because the TAP has no reset pin and stays unknown in four-state
  gate simulation. The four-state netlist check loads the TAP's four state
  flops with each of their 16 values ahead of its reset for the same reason
  (every netlist run since ``netsim-2``, ``runs/top-signoff-2.rst``, and the
  four-state netlist check in ``release-1`` to ``release-3``).
- The four-state check of the RTL is optimistic where an unknown state meets
  a ``case``. The netlist check catches the unreset AHB state that the RTL
  check passes. That state is the netlist check's bad case, which fails in
  every run of ``make signoff`` (last in ``release-3``). That the RTL check
  passes it was seen when the netlist check was added (commit a5712cc) and
  has no run record.
- The timing checks of the timed runs are reported, not turned into unknown
  values, so that the synchronizers' first stages do not make the block
  unknown. A hold miss from clock skew shows in the shift's comparison, not
  in the checks (``timed-1``, ``runs/timed-netlists-1.rst``).
- The timed runs set aside a failed check at the flop after the AHB-Lite
  lockup latch only when the bench's log shows its scan input alone
  changing at the check with the scan enable at 0. The watch covers the
  flops that follow another clock in the top's chains, which is that one
  flop (``watch-1``, ``watch-2``, ``runs/timed-netlists-2.rst``).
- The tile's sign-off hold of +5.8 ps is a lane input against the tile's
  port budget. Across the levels that input has +9.1 ps or more
  (``release-1``, flat timing).
- Four mutant survivors at the top are equivalent at the ports. Two change
  only which tile is granted first after a reset or a reset shorter than its
  minimum, and two add reads of a table whose data no port shows
  (``runs/top-signoff-3.rst``). Revision D's sign-off draw leaves four of
  the same kinds: the reset value of the arbiter's pointer (survivor 103),
  the SM port's reset in the logic of ``pt_free_read`` (28), and two table
  read enables (105, 106) (``revd-signoff-1``).
- The eight tile and table instances of the top are written out, not
  generated, which the duplicate finder reports. No run record keeps that
  report.
- LANES stays 8 against the plan's cell count (``tile-synth-1``,
  ``runs/lanes-and-first-synthesis.rst``).
- ``table_full`` is one bit for both SMs and all eight tiles, so software
  cannot tell which table filled. Because an entry is taken at the grant, a
  table can be full with two of its requests still in a stalled L1 queue, so
  back pressure on the L1 port can add to the reads that set it (Interface,
  section Requests). This follows from the interface manual, and no run
  measures it.
- Revision B's sign-off draw of mutants holds one mutant in the new logic
  (the reset of ``table_full_q``), which ``table_full`` catches, and its four
  survivors are those of release 1.0 above (``release-3``).
- A second draw of mutants (``--seed 2``, not the sign-off draw) left six
  survivors in released logic. Revision C's runs ``wtag_bits`` and
  ``tap_running`` catch two of them. The other four are argued equivalent at
  the ports, three of them only for inputs that keep to the interface manual
  (a core reset of its minimum length, AHB-Lite's handshake), and one
  (a gather position taken as always active) was not traced through a scan
  shift (``revc-mutants-1``).
- The released AHB-Lite side can still complete a core access that
  ``hresetn`` cut in the fabric cycle after its launch, so a ``STATUS``
  clear may take effect although the bus transfer ended with the reset.
  Revision C's run ``status_cut`` accepts either outcome for the named bit
  and checks that the other bits are kept (``revc-mutants-1``).
- Revision D is a new layout of the top and needs a full mask set.
- Revision B's synthesized netlist (17,541 cells) differs from release
  1.0's (17,668) in logic that the patch does not touch. It serves only as
  the reference of the equivalence and four-state netlist checks, and the
  layout keeps release 1.0's gates (``runs/revb-eco-1.rst``).
