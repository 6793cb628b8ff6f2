Tile, first whole sign-off
==========================

``signoff run signoff/lsc_tile.toml --record`` on the routed tile of
``tile-first-route`` (RTL and bench of commit c69bb3b, with the top's tile
instances taken without a parameter override), 6 cores, 1,162 s. The tile is
tested where it stands, as ``lsc_tb.dut.u_tile0`` to ``u_tile7`` of the block
bench.

A first attempt failed ``design`` on the top's parameter override of the tile
(``rtl/top/cuphea_lsc.sv:204 lsc_tile #``), and every bench build from the
netlist with it (``Parameter not found: 'LANES'``), because a hardened block
is replaced by its netlist. The override was removed and the run repeated.

Verdict: SIGNOFF FAIL, 25 passed, failed ``gatesim``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func SS
     - +39.0 ps
   * - hold slack, func FF
     - +9.2 ps (shift FF the same path class, +9.2 ps)
   * - clock latency, mean, SS
     - 206.7 ps; skew 20.4 ps; clock slew 36.2 ps at TT
   * - power at the workload
     - 4.36 mW (clock 1.02 mW)
   * - static IR drop
     - 0.17% (1.21 mV) against 0.6%
   * - coverage
     - 100% of lines, 100% of branches
   * - mutants
     - 96.7% of 30, 85% of 20 in control logic
   * - DRC, LVS
     - 0 violations (15,911 markers in 10 rules that stock blocks break); LVS
       clean
   * - cell area, utilization
     - 6,006 um2, 58.5%

The failing item::

   fail final/test=scan: fails from seed1, seed2, seed3, ones: BENCH FAIL at
   862.628 ns, core edge 915: SM 0: request from tile 3 (ID 1cb tag
   19fae0c6f38) that no accepted pass explains

On the final netlist, ``scan_en`` with ``scan_mode`` shifts every scanned
flop, so the tile leaves the shift with shifted data and issues requests that
no pass explains. The RTL has no scan muxes, so the same run passed there. The
interface manual now says that ``rst_n`` must follow a shift, and the bench's
scan run is being changed to reset after the shift and to judge only the
handshakes during it. The rule that no table is written during a shift moves
into an RTL assertion in the table wrapper.

Mutant survivors, each to get a better test: the misaligned check of lane 5
(``lsc_tile_check.sv:24``), ``busy`` under ``req_ready`` (``lsc_tile.sv:143``)
and the pipeline advance under a full request queue (``lsc_tile.sv:109``, two
mutants).
