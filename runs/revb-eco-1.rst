Revision B as an ECO on the routed top
======================================

Revision B (``STATUS`` bit 7 ``table_full``, ``ID`` ``0x4C534302``,
``IDCODE`` ``0x2C5A0001``) was built by ``make revb-final`` from the routed
top of release 1.0, which ``make top-final`` rebuilt first, byte for byte
(final DEF md5 ``22544f7c...``, as ``release-1``). The ECO script is
``flow/cuphea_lsc_revb/eco.tcl`` (Revision B ECO plan). Five runs of the ECO
led to the database that was signed off. Each took about three minutes to
the final database, most of it in the detailed router's repair of the touched
nets. The figures below are the flow's final report at SS and FF on the
extracted wires, unless a line names sign-off.

First runs
----------

``revb-eco-1`` connected the new gates straight to the released nets that
they read. The flow's final report gave -13.6 ps of setup at SS, on
``u_port0.idle`` and ``u_port1.grant[*]`` in the SM ports and on the crossing
from ``cmd_write`` into ``snapshot[19]``:

.. code-block:: text

   6_final, func: setup -13.6 ps, TNS -60.0 ps (slow); hold 9.4 ps (fast), 27.0 ps (slow)
   cmd_write$_DFFE_PP_/QN    4   11.8 fF  189.1 ps slew  162.4 ps

The released nets now carried the new pins and up to 25 um of new wire each
(``cmd_write``'s output slew rose to 189 ps). ``revb-eco-2`` gives every
released net that the new logic reads a buffer at its driver (53 taps), so
that a released path sees one buffer input. Setup rose to +41.2 ps, hold
stayed at +10.1 ps at FF.

Review fixes and a chain fault
------------------------------

The review of the plan (design review rows E1 to E7) led to ``revb-eco-3``:
names looked up as written and escaped, a missing chain register stops the
script, the platform's wire RC read before the electrical repair, released
cells and nets held during it, positions in the chain file counted as the
released file counts them, and every released cell's place compared before
and after. Its final report gave -14.1 ps of setup on a path that must not
exist:

.. code-block:: text

   Startpoint: u_port1.table_full$_SDFF_PP0_
   Endpoint: u_port1.idle$_SDFF_PP0_
     u_port1.table_full$_SDFF_PP0_/QN -> load_slew16008/A (BUFx3) -> _21757_/A ...
                             -14.1   slack (VIOLATED)

The new register had joined chain 34 after ``u_port1.next_valid[2]``, whose
link to the next register passed ``load_slew16008``, a buffer that also
drives that register's functional loads. The script walked back through every
buffer on the link and moved the buffer's input to the new register, so the
released idle and grant logic read ``table_full`` in place of
``next_valid[2]``. From ``revb-eco-4`` on, the walk passes only buffers that
drive the link alone, and the link leaves a shared buffer at its own pin.
Sign-off's equivalence check would have failed on this netlist; the flow's
report caught it first.

``revb-eco-4`` met timing (+47.2 ps, +10.1 ps) but left one new net over the
slew limit (``eco_port1_wait1/B1``, 385.8 ps against 320 ps at SS): tile 7's
``req_valid`` tap drives a gate that legalization had moved into the channel
between tiles 5 and 6. ``revb-eco-5`` runs the electrical repair after a first
legalization, with a 30% slew margin and at most 120 um of wire, and
legalizes the repair's buffers again. It added 7 buffers and left no
violation:

.. code-block:: text

   eco: 105 cells added: 9 registers, 53 tap buffers
   eco: chain 32 holds 792 registers
   eco: chain 33 holds 781 registers
   eco: chain 34 holds 782 registers
   eco: chain 35 holds 780 registers
   eco: 7 cells added by the electrical repair
   eco: 191 nets to route again
   route eco before, func: setup 47.1 ps, hold 10.1 ps (fast)
   route eco after, shift: setup 48.1 ps, hold 10.1 ps (fast)
   6_final, func: setup 47.2 ps, TNS 0.0 ps (slow); hold 10.1 ps (fast), 27.0 ps (slow)
   6_final, shift: setup 108.9 ps, TNS 0.0 ps (slow); hold 10.1 ps (fast), 27.0 ps (slow)

The detailed router left 99 violations in its first pass over the touched
nets and none after its last.

Worst paths through the new logic
---------------------------------

From ``make revb-final`` (``6_final_eco_func.rpt``), the worst setup paths at
SS and hold paths at FF through the new cells or into the new registers:

.. code-block:: text

   func setup slow:   112.5 ps  u_control.u_ahb_regs.cmd_reg[0]$_DFFE_PP_/QN -> u_control.u_core_regs.snapshot[7]$_DFFE_PP_/D
   func setup slow:   126.8 ps  u_tile7/req_valid -> u_port1.table_full$_SDFF_PP0_/D
   func setup slow:   140.7 ps  u_tile0/req_valid -> u_port0.table_full$_SDFF_PP0_/D
   func setup slow:   176.4 ps  ahb_haddr[4] -> u_control.u_ahb_regs.ahb_hrdata[1]$_SDFFE_PP0P_/D
   func setup slow:   361.1 ps  table_full_stage[1]$_DFF_P_/QN -> u_control.u_core_regs.table_full_q[1]$_SDFF_PP0_/D
   func hold fast:     14.9 ps  ahb_hwdata[7] -> u_control.u_ahb_regs.cmd_mask[7]$_DFFE_PP_/D
   func hold fast:     21.4 ps  ahb_hsel -> u_control.u_ahb_regs.ahb_hrdata[1]$_SDFFE_PP0P_/D
   func hold fast:     22.7 ps  u_port0.avail[154]$_SDFF_PP1_/QN -> u_port0.table_full$_SDFF_PP0_/SI

The snapshot path is the crossing from the fabric clock, timed against its
943 ps bound. The new scan links hold with 22 ps or more at FF without a
hold buffer.

Sign-off
--------

Run ``revb-layout-1`` took the database of ``revb-eco-5`` through sign-off's
logic, timing, layout and deck checks, and ``revb-signoff-1`` through every
check, with ``--record`` to write revision B's rows of
``runs/signoff.csv`` (53 min at 8 jobs, 10.8 GB at its peak):

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           note: clock_tree: frozen.except allows 9 changes
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  bench        ...; coverage 690 of 690 lines, 296 of 296 branches
   PASS  mutants      2 of 2 items passed
   PASS  goals        8 of 8 items passed
   SIGNOFF PASS cuphea_lsc-revb: 31 passed; not applicable: antenna, rebuilt, record

The same session rebuilt release 1.0 and signed both of its levels off again
(``tile-signoff-7``, ``top-signoff-6``), with the figures of ``release-1``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (``top-signoff-6``)
     - revision B (``revb-signoff-1``)
   * - setup at SS, func and bist
     - +49.8 ps
     - +50.7 ps
   * - hold at FF, every mode
     - +9.5 ps
     - +9.5 ps
   * - clock latency, skew at the port registers (sign-off)
     - 513.3 ps, 51.4 ps
     - 513.9 ps, 51.2 ps
   * - cells placed, cell area
     - 46,567, 4,926.0 um2
     - 46,686, 4,938.1 um2
   * - utilization of the free area
     - 74.72%
     - 74.72%
   * - wire length
     - 479,005 um
     - 481,655 um
   * - power at TT, workload
     - 108.04 mW
     - 108.06 mW
   * - static drop
     - 1.617%
     - 1.617%
   * - cells added, removed, resized, moved
     - 
     - 119, 0, 1, 0
   * - nets routed again
     - 
     - 299
   * - top chains (registers)
     - 786, 780, 780, 780
     - 792, 781, 782, 780
   * - timed endpoints
     - 34,203
     - 34,257

The resized cell is ``hold10822``, a released hold buffer that the top's
repair stage took from ``BUFx2`` to ``BUFx4`` in its functional round. Both
sizes have the same footprint origin, the frozen placement check found the
cell in its place, and a size is allowed under the frozen logic rule. The synthesized netlist of
revision B has 17,541 cells against release 1.0's 17,668: synthesis of the
patched RTL restructured some of the unchanged logic. That netlist serves
only as the reference of the equivalence check and of the four-state
netlist check; the layout keeps release 1.0's gates.
