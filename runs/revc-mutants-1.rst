Mutants of revision C: the sign-off draw and a second draw
==========================================================

Sign-off's mutants check draws 30 mutants over every module and 20 more in
control logic. Revision C's sign-off draw (run ``revc-signoff-1``, commit
f3678ec) catches 29 of 30 and 17 of 20, against bars of 26 and 14. Its four
survivors are those of release 1.0 and revision B (README, Known weaknesses
in the release notes): two change only which tile is granted first after a
reset, and two add reads of a table whose data no port shows.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2038 s
           note: survivor 28 (all): lsc_sm_port.sv:357: u_port0.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_port1.pt_free_read
           note: survivor 100 (control): lsc_sm_port.sv:228: bit 1 of a constant inverted in 'if (!rst_n) begin', in the logic of u_port0.owner
           note: survivor 102 (control): lsc_ptab.sv:59: u_port0.table_read_valid[2] stuck at 1 in 'read_valid_q <= 1'b0;', in the logic of u_ptab2.read_valid_q
           note: survivor 103 (control): lsc_sm_port.sv:319: u_port0.rd1_valid stuck at 1 in 'rd1_valid & rd1_own', in the logic of u_port0.table_read_valid

A second draw (``--seed 2``) on revision B had left six survivors in
released logic. On revision C's RTL the same draw holds the same 52 mutants
and left the same six (26 of 30 and 18 of 20) before the bench runs below.
Three of them lie on the path of the BIST start race: the ``CTRL``
receiver, the ``CTRL`` settled flag and the TAP's copy of ``running``.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - survivor
     - consequence at the ports
     - outcome
   * - 9: bit 2 of one lane's warp-tag check in tile 4 stuck at 1
     - a pass in tile 4 whose active lanes differ only in bit 2 of that
       lane's warp tag, with that lane at 0, does not set ``STATUS`` bit 2
     - caught by the new run ``wtag_bits`` (every tile, lane and bit, as the
       lone 0 and the lone 1); a hand copy of the mutant fails with ``tile
       4, lane 6 alone with warp tag bit 2 at 0: STATUS reads 00000000,
       expected 04``
   * - 21: the TAP's synchronized ``running`` stuck at 0
     - the TAP's BIST register captures ``running`` as 0 during a run
     - caught by the new run ``tap_running`` (runs started through AHB-Lite
       and through the TAP, captured through the TAP during and after each);
       the hand copy fails five checks, the first ``the TAP's BIST register
       captured 000 during the run, expected 002``
   * - 7: the ``CTRL`` receiver's ``armed`` stuck at 1
     - differs only if the synchronized ``CTRL`` request rises on the core's
       last reset edge
     - equivalent at the ports for a core reset of the interface manual's
       minimum length: a request can reach the core at the latest about
       seven cycles after the core reset begins, and the last reset edge is
       at least 15 cycles after it
   * - 93: the ``CTRL`` settled flag ignoring a pending write
     - differs only if ``ahb_hready`` is high during this slave's own wait
       state
     - equivalent at the ports for an AHB-Lite master: a pending ``CTRL``
       write always falls in a cycle in which the slave is in its ready
       state, so the command launch is already held off
   * - 103: the command register reloading on every fabric edge
     - differs only if an address phase is accepted while the slave holds
       ``ahb_hreadyout`` low, in the cycle after a command launch
     - equivalent at the ports for an AHB-Lite master: the core reads the
       command register on one core edge within 2.83 ns of the launch, and
       no address phase can load the access register before it
   * - 30: gather position 2 of tile 2 taken as always active
     - its lane map changes only in a load where the same position is
       neither a segment head nor joined to one
     - equivalent at the ports in functional operation for any input: that
       position's record reaches a queue only while it is a head; not traced
       through a scan shift, during which the clock gates open without a
       load

With the runs ``wtag_bits``, ``tap_running`` and ``status_cut`` (a ``STATUS``
clear cut by ``hresetn`` must keep the bits that the write did not name),
joined to existing entries of the bench's run list, the second draw catches
28 of 30 and 18 of 20, and lists survivors 7, 30, 93 and 103 only. The
mutant and unconstrained-input traces of the check's own proofs for 7 and
93 were not read out. ``status_cut`` catches no drawn survivor; it caught a
hand copy in which the whole command block reloads every cycle. Only the
sign-off draw is signed off.

The arguments for 7, 93 and 103 hold for inputs that keep to the interface
manual (the reset's minimum length and AHB-Lite's handshake), not for any
input. No bench run drives inputs outside the manual to catch them, because
the manual defines no outcome there.
