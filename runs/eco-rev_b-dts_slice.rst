Revision B ECO on dts_slice
===========================

Revision B changes the slice's bank-pair arbiter (*osmanthus-dts plan*,
section Late change). The change is made as an ECO on revision A's layout of
record, the variant ``eco`` of ``dts_slice``, and ``make eco-rev_b-dts_slice``
runs it in three steps:

#. ``synth-rev_b-dts_slice`` synthesizes ``build/rev_b/rtl`` (``make
   rev_b-rtl``) with revision A's script and settings in the flow variant
   ``rev_b``. ``SLICE_RTL_DIR`` points ``VERILOG_FILES`` there, and revision A's
   synthesis is left as it was.
#. ``flow/scripts/eco_rev_b.tcl`` reads ``eco/6_final.odb`` with the round's
   extraction at both corners, patches it to the revision B netlist, places,
   clocks, stitches and repairs the patch, routes the changed nets with every
   other net held, fills and writes ``rev_b/6_1_fill.odb``.
#. The flow's final report (with ``eco_close.tcl``) and GDS step run in
   ``rev_b``.

Finding the patch
-----------------

No tool computes the patch. The script reads the revision B netlist
(``rev_b/1_synth.odb``) into a database of its own and gives every net of
both netlists a signature, its value under 1024 random patterns of the flops,
macro outputs and input ports, which share their patterns in both netlists.
Nets of equal function then have equal signatures, whatever gates and repair
buffers build them. Flops are matched by name. Synthesis numbers a few flops
instead of naming them, and those are paired by the function of their data
input, or by number where the change reaches that function. Clock gates are
paired by the flops that they gate.

A revision B net is built in revision A from the net of equal function where
there is one, and otherwise by a copy of its driver. Most of the changed
endpoints sit behind a few arbiter outputs whose names both netlists keep, so
the script first drives those nets anew and leaves the logic behind them
alone::

   eco_rev_b: 30206 functions among revision A's nets, 181 endpoints differ (1.8 min)
   eco_rev_b: round 1 drives 23 named nets anew: ... hold {read_grant\[0\]} {read_grant\[1\]} (2.0 min)
   eco_rev_b: round 2 drives 4 named nets anew: {bank_ce\[0\]} {bank_ce\[1\]} {bank_ce\[2\]} {bank_ce\[3\]} (2.4 min)
   eco_rev_b: 0 endpoints fed from the new logic, 96 cells added, 8 of them flops (3.0 min)
   eco_rev_b: 45 cells removed (3.0 min)
   eco_rev_b: every endpoint now has its revision B function (3.4 min)

The first round drives ``hold``, ``read_grant[0]``, ``read_grant[1]``,
``bank_we[0]`` to ``bank_we[3]`` and 16 of the 32 ``bank_addr`` bits, and the
second the four ``bank_ce`` bits. The other 16 address bits have lost their
names in revision A, and they follow from the nets driven anew. The
check at the end compares every endpoint's signature again (flop data pins,
clock-gate enables, macro inputs and output ports) and stops the round on any
difference.

A first version renamed the clock-gate endpoints in place. Synthesis had
swapped the numbers of two fence gates between the revisions (``_5133_`` and
``_5134_``), and the rename fed one of them the other's enable, which the
check could not see since it used the same names. The endpoints are now
renamed into a new list.

Edits
-----

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
   * - Logic copied from revision B (65 in ``u_bank_arb``, 22 in
       ``u_drain``, 1 at the top)
     - 88 added
   * - New flops, ``SDFHx1_ASAP7_75t_L``
     - 8 added
   * - Old arbiter logic left without loads (``u_bank_arb``)
     - 45 removed
   * - Setup repair
     - 2 added, 61 resized (56 of them threshold swaps)
   * - Hold repair
     - 29 added
   * - Legalization
     - 2 moved (``_08437_``, ``u_drain/_3348_``)

That makes 127 cells added and 2 moved, against the limit of 300. The round
changed the pins of 201 nets (100 of them new) and routed 1,026 neighbouring
nets again, 1,227 in all. No macro, pin or clock buffer moved.

Every new flop is the scan twin of its revision B flop, under the same name,
on an existing leaf that already clocks a flop sharing its revision B clock
net. It joins a chain right behind its nearest stitched flop:

.. list-table::
   :header-rows: 1

   * - Register
     - Clock leaf
     - In the chain after
   * - ``u_bank_arb/lost_count[0]``
     - ``clknet_leaf_28_clk_regs``
     - ``u_bank_arb/lost_count[1]``
   * - ``u_bank_arb/lost_count[1]``
     - ``clknet_leaf_28_clk_regs``
     - ``u_drain/queue_bytes[1][5]``
   * - ``u_bank_arb/lost_count[2]``
     - ``clknet_leaf_28_clk_regs``
     - ``s3_data[90]``
   * - ``u_drain/engine_evict``
     - ``clknet_3_0__leaf_u_drain/_3285_``
     - ``u_drain/queue_slot[1][3]``
   * - ``u_drain/queue_evict[0]``
     - ``clknet_3_0__leaf_u_drain/_3288_``
     - ``u_drain/queue_evict[1]``
   * - ``u_drain/queue_evict[1]``
     - ``clknet_3_2__leaf_u_drain/_3290_``
     - ``u_drain/queue_evict[3]``
   * - ``u_drain/queue_evict[2]``
     - ``clknet_3_0__leaf_u_drain/_3287_``
     - ``u_drain/queue_evict[0]``
   * - ``u_drain/queue_evict[3]``
     - ``clknet_3_0__leaf_u_drain/_3291_``
     - ``u_fence/log_error[0]``

Each ``queue_evict`` flop is clocked behind the clock gate of its own drain
queue entry, and ``engine_evict`` behind the read engine's.

Timing and routing
------------------

The script times the new nets without wires until they are routed, so its
repair was optimistic::

   eco_rev_b: after the edits: setup -123.2 ps, hold -61.4 ps, 621 setup and 32 hold endpoints failing, 0 slew, 0 capacitance misses (3.6 min)
   [INFO RSZ-0051] Resized 61 instances: 5 up, 0 up match, 0 down, 56 VT
   [INFO RSZ-0032] Inserted 16 hold buffers.
   eco_rev_b: after hold repair: setup 0.2 ps, hold 5.2 ps, 0 setup and 0 hold endpoints failing, 0 slew, 0 capacitance misses (4.7 min)

The routing pass (4 threads, 14 GB) ended with 7 router markers and 253
pairs of corners closer than 20 nm between routed and held wires::

   eco_rev_b: 7 router markers name 8 signal nets
   eco_rev_b: 253 corner conflicts, 409 nets to route again (49.8 min)

On the extracted layout the final report's threshold swaps made setup worse
and were undone::

   eco_close: start setup -105.1 ps, hold 4.4 ps
   eco_close: setup swaps undone, setup -616.4 ps against -105.1 ps before them

Sign-off read the same figure. The worst path runs from the read pointer
through the new eviction lookahead (``read_evict``), the arbiter's hold, the
S1 to S3 enables and the slot flags, 16 cells after the flop:

.. list-table::
   :header-rows: 1

   * - Sign-off, func mode
     - Revision A (``eco``)
     - Revision B (``rev_b``)
   * - Setup at SS
     - +1.2 ps
     - -105.1 ps, 830 of 19,244 endpoints, -47.73 ns in all
   * - Hold at SS
     - +20.8 ps
     - +21.0 ps
   * - Setup at FF
     - +167.1 ps
     - +166.1 ps
   * - Hold at FF
     - +5.2 ps
     - +4.4 ps

::

   fail setup/func/SS: -0.10513 ns (at least 0), u_drain/read_ptr[0]$_SDFFE_PN0P_/QN to slot_mark[133]$_SDFFE_PP0P_/D; 830 of 19244 endpoints miss, by 47.73 ns in all

Sign-off
--------

``signoff run signoff/dts_slice_rev_b.toml -j 4`` on ``rev_b``, with the
bench on ``build/rev_b/tb``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design, lock, bench (13 runs), coverage
     - pass
   * - size, structure, placement, grid, crossings, macros, lvs
     - pass
   * - frozen (ports, pins, outline, placement, clock tree)
     - pass, with the 8 new flops, 2 moved and 45 removed cells excepted
   * - parasitics, electrical, corners, sdc, clocks, constrained,
       exceptions
     - pass
   * - slack
     - fail, setup at SS -105.1 ps
   * - equiv
     - fail, 4 of 9,313 registers: ``u_drain/queue_evict[0]`` to ``[3]``
   * - routing
     - fail, corner spacing 81 on M2 and 172 on M3
   * - power, ir
     - error, the workload fails on the final netlist at 2,503 beats per
       kcycle against 3,000
   * - drc
     - fail, M2.S.6 19 and M3.S.6 50 (corner spacing), which stock blocks
       do not have
   * - gatesim
     - fail, 9 runs on the final netlist (data that no accepted beat wrote,
       and the workload rate), every run passing on the revision B netlist
   * - mutants, goals, levels, faults, record
     - still running after 30 minutes, when this record was written

The scan shift simulation (``scripts/scan_shift_sim.sh`` on
``rev_b/6_final.odb``) traced 9,313 scan flops on the four chains, the eight
new ones among them, and passed on all four.

The equiv miss is a fault of the patch. The data input of the four
``queue_evict`` flops is ``push_evict`` (``mismatch && !scan_pending``), and
the script built it from a copy of revision B's AND4 whose inputs it took
from revision A nets of equal signature. ``mismatch`` rests on a wide tag
compare, which random patterns almost never meet, so a revision A net of
another function gave the same 1024 values. The bench on the final netlist
sees the same fault as a lower workload rate. Reuse by signature needs a proof
of each reused net, or patterns that make the compares meet, before the next
round.

Still open
----------

- ``equiv`` on ``queue_evict[0]`` to ``[3]`` and, with it, the workload rate
  on the final netlist, as above.
- Setup at SS misses by 105.1 ps. The eviction lookahead that the patch adds
  in front of ``read_evict`` (the queue position of every waiting eviction
  against ``read_used``) lengthens the path into ``hold``, which the plan
  names as the one to check first. The script's repair saw these paths without
  wires. A second repair on the round's own extraction, in a session of its
  own before the final report, is the next step.
- Routing leaves 7 router markers and 253 corner pairs against held wires.
  Further passes of ``eco_route.tcl`` did not converge on the first patch
  (205 pairs, then 175), as on the scoreboard, so the round stops after one.
- Revision A's ``eco`` folder holds no ``6_final.v``, ``6_final.spef`` or
  ``6_final.sdc``, so the round reads ``6_1_fill.sdc`` and ``6_0_routed.spef``,
  which the same round wrote.
