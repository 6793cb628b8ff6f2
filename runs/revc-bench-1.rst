Revision C's block bench against revision B
===========================================

Revision C's bench patch (``eco/revc/bench.patch``) replaces the tolerance of
up to four cycles of ``lane_ready`` in a BIST run with exact checks at the
ports in every run, and adds the runs ``bist_ctrl_start`` and
``bist_ctrl_end`` (Revision C ECO plan, section Tests). The bench finds the
run's edges at the ports: ``F`` is the first cycle with both ``pt_rd_ready``
low and ``G`` the first with both high again, so ``F - 3`` and ``G - 3`` are
the cycles in which the controller's ``bist_active`` rises and falls. In
every run no ``lane_ready`` may be high from ``F - 3`` to ``G - 1 + k`` for
tile pair ``k``, no ``l1_req_valid`` from ``F`` to ``G``, and no request may
be outstanding at ``F``. The new runs place a ``CTRL`` copy and a start to
the core cycle by the phase of ``hclk`` and by restarting TCK a set time
after a core edge, both calibrated at the ports in each run.

The patch, with revision B's ``ID`` and ``IDCODE`` values put back, was run
on revision B's RTL. Every run passes there but ``bist_ctrl_start``, which
fails 26 checks:

.. code-block:: text

   tile 2: 2 requests not yet taken on L1 when BIST lowered pt_rd_ready in core cycle 8260
   BIST run at the ports, pt_rd_ready low from core cycle 8260 (F) to 9570 (G): lane_ready high in 4 cycles from F-3 to G-1+k for tile pair k, first at F-1, tiles 11111111
   TAP start in core cycle A, CTRL ff taken at A+0: a BIST run, expected a refusal
   TAP start in core cycle A, CTRL db taken at A+1: lane_ready[3] rose at G-1310, expected at G+1

Revision B behaves as revision C at the end of a run, so ``bist_ctrl_end``
passes on it. Its checks and those that revision B does not trip were each
seen to fail on a copy of revision C's RTL with one fault:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - fault in the copy
     - first failure
   * - the ports take their BIST select one strip stage earlier
     - ``lane_ready[0] rose at E+4, expected at E+3``; ``pt_rd_ready fell at
       A+4, expected A+5``
   * - every tile pair leaves the hold together
     - ``lane_ready high ... first at G+0, tiles 11111100``
   * - a copy that disables a tile acts one cycle late
     - ``lane_ready[0] high at E+3, after the copy that disables it``
   * - a start accepted while the block is not idle
     - ``l1_req_valid high in 154 cycles from F to G``
   * - revision B with the ports' grants opened two cycles early
     - ``SM 1: read of ID 202 returned 0000000000000000, the model's lane
       map is 8a059c5070d68850``

The bench may not reach inside the block, because sign-off runs it on the
netlists too and rejects a bench that does. The grants and the strip's BIST
hold are therefore checked by the two assertions of the RTL patch. On
revision B's RTL with them added, ``no_request_in_bist`` fails in
``bist_ctrl_start`` from 7,799.204 ns. On revision C with the ports' grants
left open during BIST, ``no_grant_in_bist`` fails at 472.094 ns, where the
bench alone passes.

On revision C the sign-off bench passes all twelve runs (``PASS bench 17 of
17 items``, 80 s), and the two new runs pass with eight further seeds and on
the synthesized netlist. Revision B's own bench is unchanged and passes.

Not run: coverage and mutants of the patch alone (they run in revision C's
sign-off), and timed runs, which ``make signoff`` runs on the final netlist.
