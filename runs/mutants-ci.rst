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
     - A waiting drain clear then takes the regfile write port only while S3
       holds a beat, or once ``clear_urgent`` rises after two cycles. Every
       clear still happens, at most two cycles later, so data, strobes, burst
       order and fence completion are unchanged and a slot only stays busy a
       little longer. The contract bounds none of these times, and the
       10-cycle bound on AWVALID involves no clear, because a full line is
       cleared by its own last beat. Read from the RTL.
   * - scoreboard
     - Arbiter masks stuck (``|masked`` at 0, ``advance && |request`` at 1,
       ``|request`` inverted), ``prefetch_urgent`` at 0, ``handed_onehot[2]``
       at 0, ``ce`` of the metadata RAM at 1
     - Grant order, prefetch timing and RAM power; the ports cannot show them
       within the contract's bounds. Not analysed one by one.
   * - scoreboard
     - ``rg_valid[2]`` stuck at 1 as the load enable of ``hold_resource``
     - A lane takes its next header while its last registration can still
       wait behind prefetch reads, and the held resource then follows the new
       header. The retire run now releases a backlog of chunks that alternate
       resource and length on every lane. A hand-edited copy of the RTL with
       this change fails that run on the record's resource field.
   * - scoreboard
     - ``dw_valid`` stuck at 1 as the load enable of ``desc_write_index``
     - The index register then follows ``dw_index`` in every cycle. The APB
       bridge loads ``dw_index`` in the cycle that it raises ``dw_valid`` and
       takes no other command before ``dw_done``, so the register holds the
       right index whenever the pending write can use it. Only a driver that
       changes ``dw_index`` before ``dw_done`` could show it, and the top has
       none. Read from the RTL.
   * - scoreboard
     - ``dr_valid[0]`` stuck at 1 as the load enable of ``desc_read_index``
     - The same holds for lane 0's read index. The lane front-end drives
       ``dr_index`` from its kept resource, which changes only when it issues
       a read, and it issues the next read only after the response. Read from
       the RTL.
   * - scoreboard
     - A constant of ``clear_count > 3'(c)`` changed
     - The constant belongs to the clear of one entry. When exactly three
       records are handed over, that entry is either left set as the third
       record or cleared early as the fourth. The retire run now hands over
       groups of three at every alignment, with the fourth chunk registered
       and held and the third chunk on an invalid descriptor. Hand-edited
       copies with each form (entries 37 and 90) fail that run.
   * - top
     - ``u_slice2.u_drain.push_cleared`` stuck at 0
     - A full-line drain then clears the regfile once more; the slot stays
       busy until the clear, so the ports see only rare S3 stalls.
   * - top
     - ``u_apb_bridge.u_echo_sync.q`` stuck at 0
     - CORE_READY then rises after a core reset without waiting for the APB
       side to have seen it low. The echo matters only for an ``rst_n`` pulse
       short enough to fall between two ``pclk`` edges. With the contract's
       shortest reset of 2 ``pclk`` cycles the core side stays not ready for
       more than 20 ns, so the APB side always sees it and cancels its
       command as before, and CORE_READY still rises within 4 cycles. A
       shorter reset is outside the contract, so no test is added. Read from
       the RTL.
   * - top
     - ``waiting_headers`` reset value changed in lane 3
     - Lane 3 then looks up the descriptor of a header when it leaves the
       FIFO instead of when it arrives. A header that arrives behind a
       stalled chunk and before a COMMIT of its entry then takes the new
       descriptor. The tlb run now stalls every lane on a slow refill, sends
       each lane's next header, commits that entry and expects the old
       descriptor. A hand-edited copy with this change fails that run.
   * - top
     - ``u_apb_bridge.access_valid`` stuck at 1 in the ``apb_pslverr`` logic
     - PSLVERR then also follows the last decoded access in idle and setup
       cycles. An access phase always follows a setup cycle, where
       ``access_valid`` is already high, so PSLVERR at the completion of every
       transfer is unchanged, and the bench checks it there on every access.
       The contract defines PSLVERR only at completion, as APB does, so no
       check is added outside the access phase. Read from the RTL.

Bench changes on the frozen RTL
-------------------------------

``signoff run signoff/NAME.toml --only design,bench,mutants`` ran at every
level on commit 636c1cd, with the bench changes not yet committed. The RTL is
that of the frozen commit, and the draw is the same as in CI on it. The bench now lets both resets fall a
quarter of a ``clk`` period after time zero, and it adds four cases. The tlb
run commits the entry of a header that waits behind a chunk stalled on a slow
refill. The retire run releases a backlog of chunks that alternate resource and
length, hands over groups of three at every alignment, and mixes dfault and
clean chunks by the parity of the entry's group bits.

.. list-table::
   :header-rows: 1

   * - Level
     - All
     - Control
     - Time
   * - dts_slice
     - 29 of 30
     - 19 of 20
     - 329 s
   * - dts_scoreboard
     - 27 of 30
     - 15 of 20
     - 319 s
   * - osmanthus_dts
     - 28 of 30 (one set aside)
     - 19 of 20
     - 733 s

The scoreboard's ``rg_valid[2]`` and ``clear_count`` mutants and lane 3's
``waiting_headers`` mutant are now caught, by the retire and tlb runs. A first
run with the backlog and groups of three alone lost the lane 2 dfault decoder
mutant (``index[5]`` stuck at 1 in one group compare), which the retire run had
caught by chance before. It sets dfault on a second entry 32 away, and the
status sweep reports dfault only for chunks that are dfault anyway. The parity
mix gives every such pair one dfault and one clean chunk, and the mutant is
caught again.

.. list-table::
   :header-rows: 1

   * - Level
     - Survivors
     - Reading
   * - slice
     - ``s1_slot[5]`` inverted, ``u_bank_arb.write_valid`` inverted in
       ``clear_grant``
     - As in the table above.
   * - scoreboard
     - Arbiter terms (``|masked`` at 0, ``advance && |request`` at 1,
       ``|request`` inverted), ``prefetch_urgent`` at 0, ``handed_onehot[2]``
       at 0, ``ce`` of the metadata RAM at 1
     - As in the table above, not analysed one by one.
   * - scoreboard
     - ``dw_valid`` and ``dr_valid[0]`` stuck at 1 as load enables
     - As in the table above. The top holds ``dw_index`` and ``dr_index``
       until the request is served.
   * - top
     - ``u_apb_bridge.u_echo_sync.q`` stuck at 0, ``access_valid`` stuck at 1
       in ``apb_pslverr``
     - As in the table above. Neither changes what the contract defines.
   * - top
     - ``u_slice2.u_drain.push_cleared`` stuck at 0
     - As in the table above.

Streamed lines on the top
-------------------------

The top's draw at final-1 left the three survivors of the table above: the
echo synchronizer's ``q`` stuck at 0, ``u_slice2.u_drain.push_cleared`` stuck
at 0 and ``access_valid`` stuck at 1 in ``apb_pslverr``. The bench now checks
the latency bound of the interface on a stream as well as on a single beat, and
``signoff run signoff/osmanthus_dts.toml --only bench`` and then ``--only
mutants`` (``-j 2``) ran on commit 3790771, whose RTL is that of a555cec, with
the bench change not yet committed.

With ``push_cleared`` stuck at 0, every full-line drain of slice 2 asks for a
regfile clear that its last beat has already made. The clear waits 2 cycles for
an empty S3 and then holds S3 for a cycle, so a slice fed a beat a cycle falls
behind by a cycle on every line. The conflict run now streams 16 whole lines
of one chunk from one lane into each slice in turn. Its surface has tiles one
line wide and 256 rows high, so the lines lie 16 KiB apart, keep PA[13:6] and
with it the slice, and each takes a slot of its own. The micro-TLB is warmed
with the same lines and the header is parked until its divide is done, so
every beat of the stream meets no contention. The beat that completes each
line must then reach AWVALID within the interface's 10 cycles. The design
gives 8 on every line of every slice. A copy of the RTL in
``build/mutant-work`` in which only ``u_slice2`` takes a drain that writes 0
into ``queue_cleared`` failed the conflict run on 12 of the 16 lines, from 11
cycles up to 20::

   BENCH FAIL at cycle 2895: stream into slice 2: 11 cycles from the beat that completes line 069000402 to awvalid, limit 10

The draw's own run of that mutant (number 30) failed on the same check::

   BENCH FAIL at cycle 2893: stream into slice 2: 11 cycles from the beat that completes line 069000402 to awvalid, limit 10

The other two survivors change nothing that the specification fixes, so no
check is added for them:

- The echo synchronizer. The interface ("Clocks and resets") requires each
  reset to stay asserted for at least 2 ``pclk`` cycles. The core's ready flag
  falls on the second ``clk`` edge after ``rst_n`` falls, the ``pclk`` side
  sees it within two ``pclk`` edges, and the echo is back two ``clk`` edges
  later, at most about 23.6 ns after ``rst_n`` fell. The bridge first reads
  the echo on the sixth ``clk`` edge after ``rst_n`` rises, more than 24.4 ns
  after it fell. The echo is therefore always low by then, and the mutant's
  flops follow the design's on every legal reset. Only a shorter ``rst_n``
  pulse than the interface allows can show the mutant. Read from the RTL.
- ``access_valid`` in ``apb_pslverr``. The mutant changes PSLVERR only outside
  the access phase. The interface ("APB registers") gives PSLVERR at the
  completion of a transfer, and the AMBA APB Protocol Specification ("Error
  response") gives it meaning only in the last cycle of a transfer. Driving it
  low at other times is recommended there, not required.

.. list-table::
   :header-rows: 1

   * - Level
     - All
     - Control
     - Survivors
     - Time
   * - osmanthus_dts, before (the run of the section above)
     - 28 of 30 (one set aside)
     - 19 of 20
     - echo ``q``, ``push_cleared``, ``access_valid``
     - 733 s
   * - osmanthus_dts, after
     - 29 of 30 (one set aside)
     - 19 of 20
     - echo ``q``, ``access_valid``
     - 883 s

The bench check passed all 10 runs (14 of 14 items, 38 s), with
``line_to_aw_cycles`` and ``stream_line_to_aw_cycles`` both 8 and the workload
at 3,264 beats a kcycle. Coverage, the gate-level runs and the partitions'
draws were not run with this change.

Backlog drain on the scoreboard
-------------------------------

The scoreboard's draw on commit 63884a8 (``signoff run
signoff/dts_scoreboard.toml --only mutants -j 4``) left eight survivors, among
them ``handed_onehot[2]`` at 0 in ``advance_present`` and ``prefetch_urgent``
at 0. Both slow the completion port without changing a record, and the
interface gave no rate for it. The latency section now states one, from the
plan's scoreboard (an 8-entry queue prefetched in sequence order, reads ahead
of registrations while fewer than four records are queued, both outcomes built
ahead of ``cpl_ready``) and from its metadata macro rate (one read a record).
After a depth stall the ``SB_DEPTH`` records are handed over within
``SB_DEPTH`` cycles of the first hand-over, and ``cpl_valid`` falls to zero at
most once before the last of them.

The retire run now times two such drains. The first holds ``cpl_ready`` high
while the lanes register the chunks held behind the stall. The second has
nothing behind the stall and drops ``cpl_ready`` one cycle in three. The design
gives 123 cycles and one empty stretch in both. A hand-edited copy with
``prefetch_urgent`` at 0 failed the first drain::

   BENCH FAIL at cycle 6825: retire burst: 195 cycles from the first hand-over to the last of 128 records, limit 128
   BENCH FAIL at cycle 6825: retire burst: cpl_valid fell to 0000 46 times before the last of 128 records, limit 1

The draw's ``handed_onehot[2]`` mutant changes only ``advance_present[3]``, so
after a hand-over of two the fourth slot stays empty for a cycle. The retire
run now also hands over two records while the chunk behind them is held and
the three after it are complete, with ``cpl_ready`` rising at each of 48 delays
after the held chunk's last beat. The six records must go in at most two
hand-overs. A copy with that change failed at two delays::

   BENCH FAIL at cycle 55471: pair then four: six records took 3 hand-overs with cpl_ready up 27 cycles after the last beat

A copy with ``handed_onehot[2]`` at 0 in every ``advance_present`` bit failed
the paused drain (21 empty stretches against 1).

.. list-table::
   :header-rows: 1

   * - Level
     - All
     - Control
     - Time
   * - dts_scoreboard, before
     - 27 of 30
     - 15 of 20
     - 320 s
   * - dts_scoreboard, after
     - 28 of 30
     - 16 of 20
     - 231 s
   * - osmanthus_dts, before
     - 29 of 30 (19 set aside and redrawn)
     - 19 of 20
     - 581 s
   * - osmanthus_dts, after
     - 29 of 30 (19 set aside and redrawn)
     - 19 of 20
     - 519 s

Both benches pass (12 of 12 items at the scoreboard, 14 of 14 at the top), and
coverage is unchanged (scoreboard 273 of 273 lines and 73 of 73 branches, top
1,141 of 1,143 lines and 490 of 492 branches). Gate-level runs were not made.

The six survivors left change nothing that the interface bounds:

- ``|masked`` at 0 in ``u_register_arbiter`` and ``advance && |request`` at 1
  there. Registrations then go in fixed order from lane 0, or the priority
  moves past a lane in a cycle that a prefetch read takes. Each lane holds one
  registration at a time, and prefetch stops at the first unregistered entry,
  after which every cycle is a write, so every lane is still written within
  the backlog wait that the plan allows for ``rg_done``. The order between
  lanes is seen at the ports only as which lane starts its next chunk first.
- ``|request`` inverted in ``u_descriptor_arbiter``. Reads then go in fixed
  order from lane 0, with the APB write last. Each lane has one read
  outstanding and reads at most once a chunk, so no request waits long, and the
  interface leaves the order of a read and a commit to the same entry free.
- ``u_meta_ram.ce`` at 1. The macro also reads in idle cycles, and in the first
  cycle of a reset it may write an entry that is written again before any
  prefetch reads it. The queue loads read data only in the cycle after a
  prefetch read, so only power changes. The macro pins are inside the
  partition, and the bench may not reach inside the design.
- ``dw_valid`` and ``dr_valid[0]`` at 1 as index load enables. As in the
  tables above, the APB bridge and the lane front-end hold ``dw_index`` and
  ``dr_index`` from the request until it is served.
