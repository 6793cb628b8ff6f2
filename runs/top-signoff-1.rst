Top, first whole sign-off
=========================

The first whole sign-off of ``cuphea_lsc`` (run ``top-whole-1``) judged the
routed top of run ``top-route-25`` (commit 18c87e4): the synthesized netlist,
final DEF and GDS of that run, the tile's views of ``tile-signoff-2``, and the
configuration as committed then. It was started before the top's own scan
chains, crossings and structure entries existed, to find every class of
violation at once. It ended ``SIGNOFF FAIL`` after 2,290 s at 8 cores, most of
it in DRC (256 windows).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - structure
     - FAIL: 6 constant outputs (``l1_req_id[9]``, ``l1_req_id[19]``,
       ``scan_out[32:35]``) and 34 unread inputs not listed
   * - crossings
     - FAIL: no crossing had a listed scheme (572 crossings in three modes)
   * - ir
     - FAIL: 1.838% on VDD at ``u_ptab5.u_ram``, 1.823% on VSS at
       ``u_ptab2.u_ram``, against 1.8%
   * - record
     - ERROR: ``runs/signoff.csv`` had no row for the top
   * - slack, electrical, clocks, corners
     - pass: setup +6.9 ps (SS), hold +0.04 ps (FF), clock skew 48.9 ps
   * - drc, lvs, routing, grid, placement, macros, power
     - pass
   * - bench, gatesim, coverage, mutants, equiv, rtl
     - pass: lines 99.1%, branches 99.0%, mutants 93% and 85%
   * - levels, goals, faults, sdc, constrained, exceptions
     - pass

Causes and fixes
----------------

The top's scan ports 32 to 35 were tied low, since the top had no chains.
The top's 3,126 flops outside the TAP now form chains 32 to 35 (the scan
description, section Top chains), and the routed top's shift hold is
repaired in a second ECO round under the shift constraints.

``l1_req_id[9]`` and ``[19]`` are the top tile bit of each SM's request ID,
which the SM's four tiles fix, and the unread inputs are the AHB address and
size bits of a word-only slave, ``htrans[0]`` and the write data above bit
7. Each is listed under ``[[allow]]`` with its reason from the interface
manual.

Every crossing now has its scheme: the core reset's synchronizer, the four
handshake synchronizers, the TAP request and the BIST status into TCK, the
held configuration and command words and the snapshot as qualified data, and
``scan_mode`` as static. The scan clocks are related, since the tester drives
``clk`` and ``hclk`` in phase.

The drop at the tables came from the top grid's M5 straps, one pair to every
5.4 um over a table that draws 1.5 mW through M4 stripes. A table grid with
M5 pairs at a 1.08 um pitch brought the drop to 1.48% on VDD and 1.55% on VSS
(run ``top-check-35``, sign-off's ir check alone).

Not fixed by this run
---------------------

The lane inputs' window between setup and hold was a few picoseconds: setup
+6.9 ps and hold +0.04 ps on one lane path. The tile's lane inputs passed a
size compare and a 42-bit select in front of the T1 register, about 400 ps
of the tile's 503 ps, while the top's own share was spent by the 5% derates
on the unshared clock paths of the reference register and the tile pin. With
the tile's RTL of that time, two later routed tops missed lane hold by 6.1 ps
(run ``top-route-34``) and setup by 6.4 ps (``top-check-35``). The tile now
registers the inactive flag beside the line tag and applies it after the T1
register (the tile's record of its third sign-off).
