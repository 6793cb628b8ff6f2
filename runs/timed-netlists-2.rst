Timing checks at the snapshot register
======================================

In ``timed-1`` every timed table and BIST run passed the bench, and every
failed timing check outside the synchronizers was at one flop,
``u_control.u_core_regs.snapshot[26]``. The simulator's report names the
instance, the check and its limit, not the pin. The flop's scan input comes
from ``scan_lockup_32_0``, the lockup latch on ``hclk`` at the end of the
AHB-Lite registers in chain 32, so in functional mode that input changes out
of step with ``clk``. The kit's model of ``SDFHx1`` checks the scan input
with and without a condition on the scan enable, so the check without one
fires whatever the enable holds.

Watched pins
------------

The timed bench now watches every flop of the top's chain file that follows
an element of another clock, which is this flop alone. The bench's shell logs
each change of its ``D``, ``SI`` and ``SE`` pins in ps, and the run reads the
report's data event time (``t_event``) beside each failed check. A failed
check on a watched flop is set aside only where ``SI`` changed at the event
time, ``D`` and ``SE`` did not, and ``SE`` was 0. With ``SE`` at 0 the flop
loads ``D`` whatever ``SI`` does, so such a check says nothing about the
function. Every other failed check fails the run, as before. The bench
drives ``scan_en`` to 1 only in its reset and scan runs, never in the table
and BIST runs.

Run ``watch-1`` repeated the table run of ``timed-1`` at each corner on the
same delay files and netlists (``build/final-inputs``, from ``tile-signoff-6``
and ``top-route-49``):

.. code-block:: text

   SS: timing checks on the unselected scan input: 1 at ...u_core_regs.snapshot[26]$_DFFE_PP_, each at a change of its scan input alone, with the scan enable at 0
   SS: timing checks outside the crossings: 0 failed timing checks on 0 instances
   SS: run table seed 1: PASS (115 s, 2.8 us simulated)
   FF: timing checks on the unselected scan input: 1 at ...u_core_regs.snapshot[26]$_DFFE_PP_, each at a change of its scan input alone, with the scan enable at 0
   FF: run table seed 1: PASS (103 s, 2.8 us simulated)

The check at SS fired at 257,850 ps, exactly when the log shows ``SI``
falling. In the whole run ``D`` changed once, at time 0, and ``SE`` was 0
throughout. The FF check at 2,773,754 ps matches an ``SI`` change the same
way. The limits that the report gave (19 ps at SS, 10 ps at FF) match the
delay file's unconditioned ``SI`` setup at those corners (19.3 ps and
10.4 ps), though at FF a ``D`` setup rounds to 10 ps as well, which is why
the limit alone did not decide it.

``make block-bist-timed-watch-bad`` runs the same SS table run with the data
and scan input pins named the other way round. The check at the snapshot
register then fails the run (1 failed timing check, BENCH PASS), and no
check is set aside.

Release run
-----------

The release run (``release-1``, commit e352be0) rebuilt the delay files and
ran the table and BIST runs with the watch at both corners, one simulator
thread each:

.. list-table::
   :header-rows: 1

   * - run
     - bench
     - checks on the unselected scan input
     - other failed checks outside the synchronizers
   * - table, SS (120 s)
     - BENCH PASS
     - 1
     - 0
   * - table, FF (107 s)
     - BENCH PASS
     - 1
     - 0
   * - BIST, SS (4,676 s)
     - BENCH PASS
     - 17
     - 0
   * - BIST, FF (4,532 s)
     - BENCH PASS
     - 3
     - 0

These are the counts that ``timed-1`` reported at the same register, now
each tied to a change of its scan input, so ``make block-bist-timed``
passes and the item is closed. The 36-chain shift with delays passed again
at both corners with no failed check.

After the release the bench gained a BIST run with a faulty table
(``bist_fault``). ``make block-bist-timed`` now runs it too. Run ``watch-2``
ran it alone on delay files equal byte for byte to the release's: PASS at SS
(291 s) and FF (273 s), with 2 and 1 checks on the unselected scan input and
no other.

Not run
-------

The workload run with delays, and any seed but 1.
