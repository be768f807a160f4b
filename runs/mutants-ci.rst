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
