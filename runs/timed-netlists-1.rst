Final netlists with routed delays
=================================

Run ``timed-1`` took the final netlists and parasitics of both levels
(``tile-signoff-6`` and the top of ``top-route-49``, copied once into
``build/final-inputs`` so that no run could change them underneath) and
simulated them with the routed delays. ``make block-delays`` writes one delay
file of the whole block a corner, from the top's parasitics and a copy of the
tile's for each of the eight instances (``read_spef -path``), and stops where
a driver with a load has no parasitics. The slow corner runs on the file's
late values and the fast corner on its early ones. Every run checks the
simulator's annotation log: every entry must be applied, or the tables' at
their pins, or the run fails.

.. code-block:: text

   delay file SS: clock clk: mean arrival 462.5 ps at 90562 flops, 430.5 to 479.8 ps
   delay file FF: clock clk: mean arrival 327.0 ps at 90562 flops, 297.3 to 343.5 ps
   delays: max of build/timed-delays/cuphea_lsc_SS.sdf: every entry annotated, the macros at their pins: 8 fakeregfile_128x64 (512 paths, 2320 checks)

Scan shift at 5 ns
------------------

``make block-scan-shift-timed`` shifts all 36 chains at 200 MHz with the
delays. The tester samples ``scan_out`` 1 ns ahead of the next rising edge's
arrival at the registers and drives ``scan_in`` 1 ns after it, the budgets of
the scan ports' constraints.

.. list-table::
   :header-rows: 1

   * - corner
     - result
     - failed timing checks
     - simulator time
   * - SS
     - PASS (36 chains)
     - 0
     - 934 s
   * - FF
     - PASS (36 chains)
     - 0
     - 961 s

Shift-mode hold across the reordered chains and lockup latches, the
statement of work's named risk, therefore holds with the routed delays at
the fast corner. A first run on the delay files of a trial layout drove the
scan inputs 1 ns before the capturing edge; six chains of tiles 6 and 7,
whose scan inputs cross the die from the south edge, then came out one flop
long at SS. The bench now drives them within the scan ports' input delay
after the edge. ``make block-scan-shift-timed-bad`` delays one flop's clock in
chain 8 by 300 ps at FF, and exactly chain 8 fails, one flop short; no timing
check fires there, so such a hold miss shows in the shift's comparison, not
in the checks.

BIST and table runs at 943 ps
-----------------------------

``make block-bist-timed`` runs the bench's table and BIST runs with the
delays, the clocks reaching the block a period less their mean insertion
late, so that the registers switch at the bench's edges. Timing checks are
written to a report and leave the flops' values alone; failures at the first
stages of the synchronizers are expected and left out, and any other fails
the run.

.. list-table::
   :header-rows: 1

   * - run
     - bench
     - timing checks outside the synchronizers
   * - table, SS
     - BENCH PASS
     - 1: setup at ``u_core_regs.snapshot[26]``, 16 ps short
   * - table, FF
     - BENCH PASS
     - 1: setup at ``u_core_regs.snapshot[26]``, 2 ps short
   * - BIST, SS (5,898 s)
     - BENCH PASS
     - 17, all at ``u_core_regs.snapshot[26]`` (14 setup, 3 hold)
   * - BIST, FF (5,627 s)
     - BENCH PASS
     - 3, all setup at ``u_core_regs.snapshot[26]``

The report names the check, not the pin. The flop's scan input comes from
``scan_lockup_32_0``, the lockup latch on ``hclk`` at the end of the AHB-Lite
registers in chain 32, so in functional mode it changes out of step with
``clk``; the kit's flop model checks the scan input whatever the scan enable
holds. At SS the reported limit, 19 ps, is the negative-edge setup of the
scan input in the delay file (19.3 ps), and no setup of the data input is
that value (22.8, 35.7 and 15.4 ps). This is evidence, not proof, that the
check is on the unselected scan input, so the runs stay failed under the
rule, and the item is open. ``make block-bist-timed-bad`` makes table 0's
read data bit 37 come 800 ps late, and every failure of its table run is a
read of tile 0 wrong in that bit's digit alone.

Not run
-------

The workload run with delays, and any seed but 1.

Later runs
----------

Runs ``watch-1`` and ``release-1`` tied every one of these failed checks to a
change of the snapshot register's scan input alone, with the scan enable at
0, and the item is closed (``runs/timed-netlists-2.rst``).
