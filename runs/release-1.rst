Release 1.0 from a clean clone
==============================

Run ``release-1`` cloned commit e352be0 into an empty folder, beside a copy
of the locked limits, and ran ``make signoff SIGNOFF_OPTIONS=--release``
with an empty build folder, an empty home folder and only PATH, FLOW_HOME
and PYTHON_EXE set. The make target builds both levels from the RTL to GDS
at the Makefile's pinned thread counts, runs ``signoff run --release`` on
each, then the project's own checks, the timed runs and ``make handoff``.
All 28 steps passed in 2 h 51 min, on 8 cores beside other runs.

.. code-block:: text

   SIGNOFF PASS lsc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cuphea_lsc: 31 passed; not applicable: frozen, antenna, rebuilt
   signoff: 28 steps, 0 failed, logs in build/signoff-logs

.. list-table::
   :header-rows: 1

   * - step
     - seconds
   * - ``tile-final``, ``tile-views``
     - 66, 8
   * - ``tile-signoff`` (``--release``)
     - 946
   * - ``top-final``
     - 155
   * - ``top-signoff`` (``--release``)
     - 2,113
   * - ``flat-timing``, the netlist simulations and their bad cases
     - 169
   * - ``block-delays``, ``block-scan-shift-timed``
     - 38, 799
   * - ``block-bist-timed``
     - 4,803
   * - the timed bad cases
     - 1,010
   * - floorplan, SLVT and four-state checks with their bad cases
     - 36
   * - ``handoff``, ``handoff-bad``
     - 75, 15

Same layouts, same figures
--------------------------

The final DEF files of both levels are equal byte for byte to those of
``tile-route-3`` and ``top-route-47`` (md5 ``8ce71979...`` and
``22544f7c...``), and the delay files of the timed runs to those of
``watch-1``. Every figure that the README gave before the release came out
again:

.. list-table::
   :header-rows: 1

   * - figure
     - before (run)
     - ``release-1``
   * - tile setup at SS, hold at FF
     - +42.9, +5.8 ps (``tile-signoff-6``)
     - +42.9, +5.8 ps
   * - top setup at SS, hold at FF
     - +49.8, +9.5 ps (``top-signoff-5``)
     - +49.8, +9.5 ps
   * - flat setup at SS, hold at FF
     - +38.4, +9.1 ps (``flat-3``)
     - +38.4, +9.1 ps
   * - insertion at SS and FF, skew at SS and FF
     - 514.0, 367.3, 79.7, 63.8 ps (``flat-3``)
     - 514.0, 367.3, 79.7, 63.8 ps
   * - tile clock pins, latest register in the tile (SS, nominal)
     - 272.8 to 282.8, 191.2 ps (``top-route-47``, ``tile-route-3``)
     - 272.8 to 282.8, 191.2 ps
   * - static drop, tile and top, VDD and VSS
     - 0.22, 0.19, 1.62, 1.57% (``tile-signoff-6``, ``top-signoff-5``)
     - 0.22, 0.19, 1.62, 1.57%
   * - SLVT share, tile and top
     - 2.4%, 5.0% (``vt-3``)
     - 2.4%, 5.0%
   * - utilization, aspect, channels
     - 53.9%, 1.24, 6.21 um
     - 53.9%, 1.24, 6.21 um
   * - timing model against the routed top, per port group
     - within 2.8 ps (``handoff-3``)
     - within 2.8 ps
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants, tile all and control, top all and control
     - 30, 20, 29, 17 (``tile-signoff-4``, ``top-signoff-3``)
     - 30, 20, 29, 16

One figure moved. The top's draw of control mutants differed from that of
``top-signoff-3`` in one mutant, number 90, ``rtl/top/lsc_bist_ctrl.sv:225``, the
condition that loads ``fail`` and ``result`` at the end of the drain, stuck
at 1. It survived because no bench run had a faulty table, so the tables'
fail bits stayed 0 and the result read the same at every moment. Control
came to 16 of 20 against the limit of 70%.

The timed table and BIST runs passed at both corners, with every failed
check outside the synchronizers set off by the snapshot register's scan
input alone (``runs/timed-netlists-2.rst``).

After the release
-----------------

Commit b61aace gives the survivor a better test. The interface manual now
states that ``fail`` and ``table_fail`` read 0 while ``running`` is 1,
except in the run's last cycle, and the new bench run ``bist_fault`` makes
one table read one bit wrong, polls ``BIST_STATUS`` through both runs and
checks the result from AHB and the TAP, then runs BIST again on the mended
table. On a copy of the RTL with the mutant, the run fails on seeds 1 to 3
(``BIST_STATUS read 00002005 while BIST ran, before its last cycle``), and
the unmutated copy passes seeds 1 to 300. The coverage exclusion of the
comparator's mismatch branch was dropped, since the bench now drives it.

Run ``post-bench-1`` judged that commit with ``signoff run --only
bench,coverage,gatesim,mutants`` on the top and ``--only bench`` on the
tile, and ``post-model-1`` with ``--only
lock,design,macros,rtl,equiv,crossings,structure`` on the top, which read
the changed table model. All passed. The top's mutants are now 29 of 30 and
17 of 20 (mutant 90 caught by ``bist_fault``), with the same three control
survivors as before, and coverage 685 of 685 lines and 296 of 296 branches.
The project's netlist runs pass ``bist_fault`` on three seeds, and the
timed runs at SS and FF (``watch-2``).

Not run
-------

No whole ``signoff run --release`` and no clean-clone ``make signoff`` ran
on b61aace. Its layouts are those of e352be0, since no RTL, constraint or
flow file changed. The whole-die DRC stays open (``runs/drc-whole-1.rst``).
