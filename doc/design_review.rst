Design review
=============

The plan was reviewed before design work by reviewers who had only the
statement of work and the plan. Each fault below was shown with a worked case,
and the plan was changed as the fix column says. A second review of the plan
added the rows S1 to S5, and a review of the change to SLVT clock cells
at closure added S6. The last column names the test or run that covers
each row, and the state column says whether it has run on the current design.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 20 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - R1
     - ``lane_ready`` was registered while the stage hold followed
       ``req_ready`` in the same cycle, so a pass taken in a cycle of back
       pressure was held in no register and lost (39 of 1,961 passes at 1 in
       50 back pressure).
     - high
     - input skid register ahead of T1, bypassed when empty; two-entry L1
       queue per SM, so grants and ``req_ready`` come from registers
     - bench run ``backpressure`` (every pass checked against the requests
       out); figure ``line_stream_cycles``
     - passes
   * - R2
     - with every stage gated on advance and synchronous resets, a reset
       during a full stall cleared no valid bit, and stale requests left after
       reset
     - high
     - gate enable is advance OR reset; valid bits and holding occupancy on the
       ungated clock
     - bench run ``resets`` (core reset during a full stall, no
       ``l1_req_valid`` until a new pass); four-state simulation; gate-level
       runs from random starts (sign-off ``gatesim``)
     - passes in RTL
   * - R3
     - the pending-table port had no ready, so a read during reset, BIST or
       shift was dropped
     - high
     - ``pt_rd_ready``, a register, low in reset, BIST and shift
     - bench runs ``resets`` and ``bist`` (reads held high through both)
     - passes
   * - R4
     - the skew budget left out OCV, giving 118 to 140 ps across tiles against
       100 ps
     - high
     - trunk to the middle of the column, then a balanced binary tree with
       equal branches; nominal budget 300, 210, 20 and 40 ps
     - flat timing script (insertion and skew with derates at every corner)
     - passes: skew 84.3 ps at SS with 23.6 ps of common-path credit (run
       ``flat-2``); the trunk reaches the tile pins at 312 to 321 ps, over
       its 300 ps share
   * - R5
     - tiles flush with the west and south edges left no site for port
       buffers or the clock root
     - high
     - west strip of about 4 um and south strip of about 5 um
     - top floorplan check script; sign-off electrical check at the top
     - passes at placement
   * - R6
     - a mask datapath stacked north to south crossed the tile's midline at
       least 2,352 times in T10 and T11, against about 2,514 tracks
     - high
     - ripple segmented OR, segment results kept in place, compacted head
       list and a tree multiplexer
     - tile congestion map and overflow at global route; cell count at first
       synthesis
     - passes, no overflow
   * - R7
     - scan mode came only from the TAP, random at power-up, and could hold
       every handshake low
     - high
     - only ``scan_en`` AND ``scan_mode`` holds handshakes and blocks writes;
       BIST select is a core register cleared by ``rst_n``
     - four-state simulation with TCK idle; bench run ``scan``
     - passes
   * - R8
     - BIST could start during traffic and overwrite the lane maps of
       outstanding IDs
     - medium
     - level request with acknowledge for each start; start only when idle,
       else a sticky refusal bit; grants, ``lane_ready`` and ``pt_rd_ready``
       low during BIST
     - bench run ``bist`` (start during traffic refused, maps intact, AHB and
       TAP starts together)
     - passes
   * - R9
     - counters and sticky bits on the fabric clock missed core events, and a
       core-only reset lost pending configuration
     - medium
     - counters and sticky bits on the core clock, read by snapshot;
       configuration sent again when the core reset ends
     - bench runs ``stream`` (counters equal requests) and ``resets``
       (core reset during a configuration write)
     - passes
   * - R10
     - RVT clock cells gave 628 ps nominal insertion against 600 ps
     - medium
     - LVT clock buffers and gates; trunk 300 ps, tile 210 ps. At closure
       the LVT trees missed both shares, and the clock cells became SLVT
       (row S6)
     - flat timing script (insertion); Vt share script
     - passes: insertion 514.0 ps at SS with derates (``flat-3``); the
       trunk reaches the tile pins at 273 to 283 ps and a tile's latest
       register 191 ps after its pin
   * - R11
     - inactive lanes with stale addresses became segment heads and bogus
       requests
     - medium
     - heads are active lanes only; inactive and absent lanes sort last with
       all-ones keys and contribute nothing
     - bench run ``partial``
     - passes
   * - S1
     - with TCK idle at power-up the TAP's BIST request holds a random level
       that no functional reset clears, so BIST could start after every core
       reset
     - high
     - a start needs a request that rises after the core has seen it low
       since its reset; a request already high is acknowledged without a
       run. That left a request raised by the TAP's own reset from a
       data-register state, which revision D closes: the TAP applies an
       update of ``BIST`` only on a rising edge of TCK with ``tap_tms`` low,
       which a reset never has
     - bench runs ``bist`` (request left high, TCK stopped, core reset, no
       run) and ``tap_power_up`` (TAP reset after the core reset from each
       data-register state); the four-state netlist check with the TAP reset
       after ``rst_n`` (``fourstate-2``)
     - passes on revision D
   * - S2
     - an AHB read of a core register while the core is held in reset waited
       for an acknowledge that never came, holding the bus
     - high
     - the fabric side synchronizes the core's reset state and ends such
       accesses, waiting ones included, with an ERROR response
     - bench run ``resets`` (STATUS read under a held core reset)
     - passes
   * - S3
     - ``lane_ready`` was high during reset, and BIST or a disabled tile had
       no way to stop the tile taking a pass, so a masked ready gave duplicate
       requests
     - high
     - ``lane_ready`` is low in reset; new tile input ``pass_enable`` from a
       top register lowers it for BIST, disable and shift; the tile accepts on
       that same register
     - bench run ``refusal``
     - passes
   * - S4
     - the BIST select's rise was untimed in every mode, so a far table could
       miss the first march write
     - medium
     - no case value on the BIST select in bist mode, so its paths are timed
       at the core clock
     - sign-off timing in bist mode
     - passes in the routed top's slack check
   * - S5
     - a registered grant resting on another tile stalled a single-line
       stream once, giving 1,025 cycles against 1,024
     - medium
     - the tile's request register is a two-entry queue
     - bench run ``stream`` into tile 1
     - passes
   * - S6
     - review of the change to SLVT clock cells: the top's flow puts the
       strip's registers at the tile pins plus the tile's mean insertion,
       a constant of 207 ps from the LVT tile. The SLVT tile is about 30 ps
       faster, so the strip would have been clocked that much after the tiles,
       taking it from the lane inputs' setup and the tiles' hold into the
       strip, and the strip would have set the block's latest register
     - high
     - the constant and the tile pins' latencies before the tree are taken
       from the SLVT tile's views (184 ps); the clock arrivals that chip
       integration balances against are given again at each corner
     - flat timing (insertion, setup, hold); sign-off port figures; the
       integration notes' clock table
     - passes: the port budgets' reference register, in a tile, lies 9.0 ps
       after the mean of the top's registers at SS; setup +38.4 ps and hold
       +9.1 ps across the levels (``flat-3``)

A review of the Revision B ECO plan, by a reviewer who had only the statement
of work, the change request and the plan, added the rows E1 to E7. Each was
fixed in the ECO script or the plan before the ECO's database was built.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 20 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - E1
     - the released registers' names hold escaped bus bits
       (``status\[7\]``), and a lookup that writes the name one way only
       stops the script or misses the register
     - high
     - one lookup that tries the name as written and escaped; every lookup
       that fails stops the script
     - the ECO run itself; sign-off's equivalence of the final netlist with
       the patched synthesis
     - passes (``release-2``, ``release-3``)
   * - E2
     - the chain search skipped chain registers that it could not find, so
       a new register could join a distant chain register and its clock
       leaf without a message
     - medium
     - a chain row whose register is not found stops the script
     - the ECO run; the shift simulation of all 36 chains on revision B's
       final netlist, without and with delays
     - passes (``release-2``, ``release-3``)
   * - E3
     - the long new wires (SM 1's event to the strip stage, about 250 um)
       reach 640 to 1,120 ps of slew at SS against the kit's 320 ps when
       unbuffered, and a repair over the whole block may change released
       cells
     - medium
     - the platform's wire RC is read, released cells and nets are held
       while the router's electrical repair buffers the new nets, after a
       first legalization, with 30% slew margin and 120 um of wire at most
     - sign-off's electrical check on revision B
     - passes (``release-2``, ``release-3``)
   * - E4
     - the rewritten chain file numbered every row, where the released file
       gives a lockup latch the position of the register after it, so
       positions after a lockup were off by one
     - medium
     - positions count registers, and a lockup takes the next register's
       position
     - the shift simulation of all 36 chains on revision B's final netlist,
       which reads the chain file
     - passes (``release-2``, ``release-3``)
   * - E5
     - the count of moved released cells compared placement states that the
       script had just restored, so it was 0 by construction
     - low
     - every released cell's place is compared before and after, and the
       script stops if one moved
     - the ECO run; sign-off's frozen check (placement) and its goal
       ``cells_moved`` of at most 0
     - passes (``release-2``, ``release-3``)
   * - E6
     - the plan named only ``cmd_mask[7]`` as a new path between clocks,
       but ``cmd_reg`` and ``cmd_write`` now also feed ``status_clear[7]``
       and ``snapshot[7]``
     - low
     - the plan lists all three; they are held from request to acknowledge,
       timed by the 943 ps bound between the clocks and named in sign-off's
       crossing entry for the command registers
     - sign-off's crossings and timing checks on revision B
     - passes (``release-2``, ``release-3``)
   * - E7
     - the plan's "fourth edge after its cycle" read as ``e+4``, while the
       interface manual and the RTL give ``e+3``
     - low
     - the plan gives ``e+3`` and cites the interface manual
     - bench run ``table_full``
     - passes (``release-2``, ``release-3``)

A port budget counts from the mean clock arrival at the port registers, as the
first review asked the plan to state.

A review of the Revision C ECO plan, together with the interface manual's
section BIST and the specification's section Revision C, by a reviewer who
had only the statement of work, the change request and those documents,
added the rows F1 to F5. The reviewer found no case in which the described
logic lets a pass in or loses a lane-map write during a run. Each fault was
fixed in the documents before revision C's sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 20 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - F1
     - the grants rise on ``e + 3`` while tables 6 and 7 stay in BIST until
       ``e + 4``, so the change request's first option (no grant while a
       table is in BIST) does not hold, and the plan named no bench
       assertion for its second (no request waits through a run)
     - medium
     - the plan's section Tests names the bench patch and the assertions:
       no tile request while any table's BIST select is high, and no grant
       or read after a port's BIST select rises, in the RTL patch so that
       they fire in every bench run; the race bench probes the same and
       reads every lane map back
     - every block bench run on revision C (``bist_ctrl_start`` fails on
       revision B with the assertion); race bench ``bist-race-2``
     - passes
   * - F2
     - a start that waits after a disabling copy had no stated outcome when
       an enabling copy lands while it waits, nor did a start just after a
       core reset against the ``CTRL`` reload
     - medium
     - the manual states that the end of the core reset restarts the count
       as a disabling copy on edge ``R``, and gives the rows for an enabling
       copy while a start waits and for a TAP start against the reload
       (refused, or a run with the copy held, by the ``hclk`` phase)
     - measured on revision C's RTL outside the project's benches; no
       project bench places a start at the reset boundary (listed as a
       weakness)
     - stated
   * - F3
     - ``pt_rd_ready`` and the grants fall only three edges after
       ``running`` rises, and between back-to-back runs they rise for a few
       cycles while the next run runs, against the rule that they are low
       while BIST runs
     - medium
     - the manual gives the exact windows (low from ``a + 3`` to
       ``e + 3``) and the outcome of a read taken in the open cycles (zero
       data, ``pt_free_read`` on ``n + 4``, no effect on the run), in the
       sections BIST, Pass acceptance and Pending-table reads
     - bench run ``bist_ctrl_end`` (the window at the ports in every run);
       reads inside the open cycles measured outside the project's benches
     - stated
   * - F4
     - the end-of-run row for an enabling copy after ``e`` gave a rise on
       the later of ``c + 3`` and ``r + k`` even when a start on ``e`` or
       later is accepted, which holds the copy through the new run
     - low
     - the row is qualified and the combined case stated
     - bench run ``bist_ctrl_end`` (copies from ``e - 10`` to ``e + 4``)
     - stated
   * - F5
     - the plan's list of spare gates for a metal-only change held four
       AND2, where the change needs eight
     - low
     - the plan counts 17 gates with eight AND2
     - the ECO log (17 gates, 8 tap buffers)
     - fixed
