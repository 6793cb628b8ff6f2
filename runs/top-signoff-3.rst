Both levels signed off with SLVT clock trees
============================================

``signoff run signoff/lsc_tile.toml --record`` (run ``tile-signoff-4``, 6
cores, 2,040 s) judged the tile of run ``tile-route-3``, and ``signoff run
signoff/cuphea_lsc.toml --record`` (run ``top-signoff-3``, 8 cores, 2,630 s)
the top of run ``top-route-47`` with that tile. Both layouts have the SLVT
clock trees and the strip balanced to the SLVT tile (``runs/clock-insertion.rst``).
A first run of the same tile without ``--record`` (``tile-whole-4``) failed
only the record check: its power had risen from 4.47 to 4.70 mW with the
SLVT clock cells, over the record's 2%.

.. code-block:: text

   SIGNOFF PASS lsc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  mutants      2 of 2 items passed, 1845 s
           note: survivor 28 (all): rtl/top/lsc_sm_port.sv:352: u_port0.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_port1.pt_free_read
           note: survivor 100 (control): rtl/top/lsc_sm_port.sv:227: bit 1 of a constant inverted in 'if (!rst_n) begin', in the logic of u_port0.owner
           note: survivor 102 (control): rtl/top/lsc_ptab.sv:59: u_port0.table_read_valid[2] stuck at 1 in 'read_valid_q <= 1'b0;', in the logic of u_ptab2.read_valid_q
           note: survivor 103 (control): rtl/top/lsc_sm_port.sv:314: u_port0.rd1_valid stuck at 1 in 'rd1_valid & rd1_own', in the logic of u_port0.table_read_valid
   PASS  drc          3 of 3 items passed, 2503 s
           note: the deck ran on 256 of the die's 1280 windows; --seed draws others
   SIGNOFF PASS cuphea_lsc: 30 passed; not applicable: frozen, antenna, rebuilt, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``tile-signoff-3``, ``top-signoff-2`` (LVT trees)
     - ``tile-signoff-4``, ``top-signoff-3`` (SLVT trees)
   * - tile: setup at SS, hold at FF
     - +39.6 ps, +9.8 ps
     - +42.9 ps, +5.8 ps
   * - top: setup at SS, hold at FF
     - +31.4 ps, +9.8 ps
     - +49.8 ps, +9.5 ps
   * - tile power, block power (workload, TT)
     - 4.47 mW, 105.9 mW
     - 4.70 mW, 108.0 mW
   * - top synthesized cells, cell area
     - 17,443, 4,831 um2
     - 17,668, 4,926 um2
   * - mutants, all and control
     - tile 30 and 17, top 28 and 17
     - tile 30 and 20, top 29 and 17

The tile's worst hold is a lane input against the tile's port budget
(``lane_size[15]``); its worst path between registers has +8.7 ps, and the
lane inputs read +9.1 ps or more across the levels (``flat-3``). The top's
registers now stand 9 ps ahead of the budgets' reference register in a tile,
where they stood 12 ps behind, and the top's setup rose with that.

The bench's new checks (exact latency of lone passes to every ordered pair of
an SM's tiles, and single-line streams that start with the grant on another
tile) killed the top's survivor 1 and the tile's three. The four left are
equivalent at the ports: 28 only shows with a core reset shorter than its
16-cycle minimum, 100 changes which tile is granted first after a reset,
which the interface manual leaves free, and 102 and 103 read a table whose
data reaches no port. Sign-off's own rule would set the last two aside as
reads that no output uses, but its proof did not finish on the top.

After a trial with more hold in the tile (``runs/clock-insertion.rst``) the
layouts were built again from commit 852b501 (``top-route-49``), and whole
runs without ``--record`` judged them: ``tile-signoff-6`` (SIGNOFF PASS,
record 19 of 19) and ``top-signoff-5`` (SIGNOFF PASS, record 20 of 20), so
every recorded figure came out again. Their drop figures stand in the README:
tile 0.22% on VDD and 0.19% on VSS, top 1.62% and 1.57%.

What was not run: the whole-die DRC (``runs/drc-whole-1.rst``).
