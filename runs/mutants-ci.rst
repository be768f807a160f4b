Mutants in CI
=============

CI (``make test`` on a clean clone of commit 7c86e0f, 19 minutes in all) ran
``signoff run --only mutants`` at every level beside the flow. Every level is
above both bars (85% of 30 over all modules, 70% of 20 in control logic).

.. list-table::
   :header-rows: 1

   * - Level
     - All
     - Control
     - Time
   * - dts_slice
     - 29 of 30
     - 19 of 20
     - 227 s
   * - dts_scoreboard
     - 26 of 30
     - 15 of 20
     - 168 s
   * - osmanthus_dts
     - 28 of 30 (one set aside)
     - 18 of 20
     - 459 s

The partitions are tested where they stand, by the top's bench, so a mutant
counts as caught only when it changes something at the top's ports.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - What it changes, read from the RTL
   * - slice
     - ``s1_slot[5]`` inverted (``dts_pkg.sv:61``)
     - The slot index is inverted in one bit for both the read and the later
       write of every beat, so lines map to other slots consistently. No
       port behaviour of the contract depends on which slot holds a line.
   * - slice
     - ``write_valid`` inverted in ``clear_grant`` (``dts_bank_arb.sv:36``)
     - A drain clear takes the regfile write port only when S3 holds a beat,
       and S3 then holds. Data stays right; clears wait longer.
   * - scoreboard
     - arbiter terms (``dts_sb_arbiter.sv:22``, ``:28``), ``dw_valid`` and
       ``dr_valid[0]`` stuck at 1 as index enables (``dts_scoreboard.sv:299``,
       ``:302``)
     - Round-robin order or an index register loaded in idle cycles. The
       contract sets no bound on the order of descriptor reads, and the
       index registers are loaded again before each use.
   * - scoreboard
     - ``u_meta_ram.ce`` stuck at 1
     - The metadata macro is enabled in idle cycles: power only.
   * - scoreboard
     - ``handed_onehot[2]`` stuck at 0 in ``advance_present``;
       ``prefetch_urgent`` stuck at 0; a constant of ``clear_count``
     - Retire and prefetch take a cycle longer in some patterns; records,
       order and hand-over are unchanged at the ports.
   * - top
     - ``waiting_headers`` reset value; ``u_echo_sync.q`` stuck at 0;
       ``apb_pslverr`` outside the access phase; ``drop_tfault``'s
       ``dfault`` term
     - Start-up time of a descriptor lookup; the rise time of CORE_READY
       within its 4-cycle bound; PSLVERR where APB gives it no meaning;
       a term that no legal input reaches (see the testbench's analysis).

Each survivor above rests on a reading of the RTL, not on a proof. The
scoreboard's survivors are performance and power effects that the contract
does not bound and that the ports of the top cannot show; a bound on
descriptor-read wait or retire latency in the contract would let the bench
catch them, and that is left open.

CI on the frozen RTL
--------------------

CI on a clean clone of commit acc8efb (RTL of a555cec, 31 minutes in all beside
the top's flow) drew another set. Every level is above both bars; the
scoreboard's control draw is exactly at it.

.. list-table::
   :header-rows: 1

   * - Level
     - All
     - Control
     - Time
   * - dts_slice
     - 29 of 30
     - 19 of 20
     - 276 s
   * - dts_scoreboard
     - 26 of 30
     - 14 of 20
     - 239 s
   * - osmanthus_dts
     - 27 of 30 (one set aside)
     - 19 of 20
     - 565 s

The survivors, as the draw names them. Those marked "not analysed" have not
been read against the bench yet and stand as possible gaps in it.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Reading
   * - slice
     - ``s1_slot[5]`` inverted in the slot hash
     - The hash only spreads lines over slots; a different slot of the same
       slice gives the same writes at the ports. Performance only.
   * - slice
     - ``u_bank_arb.write_valid`` inverted in ``clear_grant``
     - Not analysed.
   * - scoreboard
     - Arbiter masks stuck (``|masked`` at 0, ``advance && |request`` at 1,
       ``|request`` inverted), ``prefetch_urgent`` at 0, ``handed_onehot[2]``
       at 0, ``ce`` of the metadata RAM at 1
     - Grant order, prefetch timing and RAM power; the ports cannot show them
       within the contract's bounds. Not analysed one by one.
   * - scoreboard
     - ``rg_valid[2]``, ``dw_valid`` and ``dr_valid[0]`` stuck at 1 as load
       enables, ``clear_count > 3`` constant changed
     - Not analysed; a register loaded without its valid would need a bench
       case that reads it before the next valid load.
   * - top
     - ``u_slice2.u_drain.push_cleared`` stuck at 0
     - A full-line drain then clears the regfile once more; the slot stays
       busy until the clear, so the ports see only rare S3 stalls.
   * - top
     - ``u_apb_bridge.u_echo_sync.q`` stuck at 0, ``waiting_headers`` reset
       value changed in lane 3
     - Not analysed.
   * - top
     - ``u_apb_bridge.access_valid`` stuck at 1 in the ``apb_pslverr`` logic
     - Not analysed; it points at a bench gap, PSLVERR outside an access
       phase is not checked.
