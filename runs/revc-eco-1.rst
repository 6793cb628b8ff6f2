Revision C ECO on revision B's routed top
=========================================

The ECO (Revision C ECO plan) adds the start decision's gates beside the BIST
controller and an AND2 in front of each of the strip's eight enable
registers, and removes revision B's two gates that cleared ``ID`` bit 0 and
``IDCODE`` bit 28. It runs on revision B's routed database before fill, then
the top's repair rounds, fill and final stage run in
``build/cuphea_lsc_revc``. Five trials led to the script of commit a234429.
Each took under two minutes from the ECO to the final reports.

.. list-table::
   :header-rows: 1
   :widths: 8 42 25 25

   * - trial
     - change
     - worst setup at SS (final, flow's report)
     - what it showed
   * - 1
     - AND2 of each enable placed at the middle of its inputs
     - func -631.8 ps, ``tile_enable[7]`` to ``enable_stage[7]``
     - the nets that drive the enable registers end a buffered wire of up
       to 570 um; with the AND2 near the middle, the last inverter of that
       wire drove 41.6 fF at a slew of 533 ps
   * - 2
     - AND2 placed at its register
     - bist -153.4 ps, ``bist_active`` to ``enable_stage[6]``
     - func met; the one new net of ``bist_active`` up the strip was left to
       the electrical repair, which strung weak buffers along it
   * - 3
     - a buffer beside each enable register passing ``bist_active`` from
       south to north
     - bist -81.2 ps
     - nine stages in series, the first two back south of the controller
   * - 4
     - a trunk of BUFx4 every 100 um, each AND2 on the last trunk buffer
       south of it
     - bist -31.5 ps
     - the first trunk hop went through a tap buffer, and the electrical
       repair had sized a buffer on it to a hold cell (HB1xp67, 167 ps),
       because the ECO session set no cells aside
   * - 5
     - BUFx8 trunk from a buffer beside ``bist_active``, the flow's cells
       set aside for the repair
     - +47.2 ps in every mode (a released path, as in revision B)
     - met; the worst path through the new cells has +93.9 ps (bist) and
       +94.3 ps (func), hold +14.9 ps

In trial 5 the first repair round under the functional constraints also
added 151 hold buffers, all on lane inputs of the tiles (121 ``lane_addr``,
18 ``lane_wtag``, 6 ``lane_size``, 4 ``lane_active``) and two table data
inputs, because the stage pads every endpoint within its 5 ps margin. Those
endpoints met hold in revision B's sign-off and lie far from the change.
The rounds of revision C run with a margin just under zero, so that they
mend real misses only. They then touched no net.

.. code-block:: text

   eco: 25 cells added: 17 gates, 8 tap buffers
   eco: 4 cells removed: eco_id_bit0, eco_id_load_n, eco_idcode_bit28, eco_idcode_capture_n
   eco: 1 cells added by the electrical repair
   eco: 47 nets to route again
   route eco after, func: setup 47.1 ps, hold 10.1 ps (fast)
   route eco after, shift: setup 48.0 ps, hold 10.1 ps (fast)
   6_final, func: setup 47.2 ps, TNS 0.0 ps (slow); hold 10.1 ps (fast), 26.9 ps (slow)
   6_final, bist: setup 47.2 ps, TNS 0.0 ps (slow); hold 10.1 ps (fast), 26.9 ps (slow)
   6_final, shift: setup 108.8 ps, TNS 0.0 ps (slow); hold 10.1 ps (fast), 26.9 ps (slow)

A first sign-off run of the checks after function (``revc-phys-2``, stopped
before DRC) failed only ``frozen``: the placement item lists the four removed
cells. They are revision B's own ECO cells, not cells of release 1.0, and
the configuration now excepts them by name with the reason.

Revision B against revision C
-----------------------------

Flat timing of both revisions from the same tile and the extraction of
each final layout (``make flat-timing``, ``REVISION=revb`` from run
``release-3``, ``REVISION=revc`` from this run's database):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - revision B
     - revision C
   * - setup at SS, func and bist, across the levels
     - +39.2 ps
     - +38.1 ps
   * - hold at FF, across the levels
     - +9.1 ps
     - +9.1 ps
   * - insertion at SS and FF, skew across the tiles
     - 514.0, 367.3 ps; 79.7, 63.8 ps
     - the same
   * - placed cells (final netlist), SLVT share
     - 46,686, 5.0%
     - 46,708, 5.0%
   * - top chains 32 to 35
     - 792, 781, 782, 780
     - the same registers in the same order

Sign-off
--------

The whole sign-off run of revision C (``revc-signoff-1``, commit f3678ec,
written to ``runs/signoff.csv`` with ``--record``) ends in
``SIGNOFF PASS cuphea_lsc-revc: 31 passed; not applicable: antenna, rebuilt,
record``, in 48 min 40 s beside other runs.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 151 s
           note: placement: frozen.except allows 4 changes
   PASS  equiv        6 of 6 items passed, 176 s
   PASS  slack        54 of 54 items passed, 388 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  drc          3 of 3 items passed, 2733 s

.. list-table:: Revision B (``release-3``) against revision C (``revc-signoff-1``)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - revision B
     - revision C
   * - setup at SS, hold at FF (sign-off)
     - +50.7 ps, +9.5 ps
     - +50.7 ps, +9.5 ps
   * - cells added, removed, moved, nets routed again (against the start)
     - 119, 0, 0, 299 (against release 1.0)
     - 26, 4, 0, 69 (against revision B)
   * - placed cells
     - 46,686
     - 46,708
   * - synthesized cells of the patched RTL
     - 17,541
     - 17,718
   * - static drop, power at TT on the workload
     - 1.62%, 108.06 mW
     - 1.62%, 108.06 mW
   * - mutants caught, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20

Sign-off counts 69 nets routed again against the plan's 50 or so. The
difference is nets whose wires the detailed router moved while routing the
47 touched nets; the bound is 100.

The revision C synthesis has 177 cells more than revision B's from the same
settings, in logic that the patch does not change, as revision B's did
against release 1.0. It serves only as the reference of the equivalence and
four-state netlist checks; the layout keeps revision B's gates.
