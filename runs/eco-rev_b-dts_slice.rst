Revision B ECO on dts_slice
===========================

Revision B changes the slice's bank-pair arbiter (*osmanthus-dts plan*,
section Late change). The change is made as an ECO on revision A's layout of
record, the variant ``eco`` of ``dts_slice``, and ``make eco-rev_b-dts_slice``
runs it in four steps:

#. ``synth-rev_b-dts_slice`` synthesizes ``build/rev_b/rtl`` (``make
   rev_b-rtl``) with revision A's script and settings in the flow variant
   ``rev_b``. ``SLICE_RTL_DIR`` points ``VERILOG_FILES`` there, and revision A's
   synthesis is left as it was.
#. ``flow/scripts/eco_rev_b.tcl`` reads ``eco/6_final.odb`` with the round's
   extraction at both corners, patches it to the revision B netlist, places,
   clocks, stitches and repairs the patch, routes the changed nets with every
   other net held and writes ``rev_b/6_1_fill.odb``.
#. ``flow/scripts/eco_rev_b_repair.tcl`` extracts that database, repairs
   timing on the extraction and routes what it changed, together with the
   nets that the step before left in router markers or corner pairs. It runs
   again while any net is listed, at most three times.
#. The flow's final report (with ``eco_close.tcl``) and GDS step run in
   ``rev_b``.

Both sessions route with the procedures in ``flow/scripts/eco_rev_b_route.tcl``.

Finding the patch
-----------------

No tool computes the patch. The script reads the revision B netlist
(``rev_b/1_synth.odb``) into a database of its own and gives every net of
both netlists a signature, its value under 1024 random patterns of the flops,
macro outputs and input ports, which share their patterns in both netlists.
Flops are matched by name, numbered flops by the function of their data input,
and clock gates by the flops that they gate.

A revision B net is built in revision A from a net of equal function where
there is one, and otherwise by a copy of its driver. Most of the changed
endpoints sit behind a few arbiter outputs whose names both netlists keep
(``hold``, ``read_grant``, ``bank_we``, ``bank_ce`` and 16 ``bank_addr`` bits),
so the script first drives those nets anew and leaves the logic behind them
alone.

Equal signatures only propose a net. The first revision B round took them as
proof, and sign-off's equivalence check then failed on
``u_drain/queue_evict[0]`` to ``[3]``. Their data input is ``push_evict``
(``mismatch && !scan_pending``), and ``mismatch`` rests on the tag compare
``view_addr != s2_addr``, which random patterns almost never make false. Nets
of that compare have signatures of all ones or all zeros, and a revision A net
of another function matched them. A net is now reused only once Yosys has
proved it equal: the cones of both nets are written as Verilog down to the
registers, macro outputs and ports, and ``miter -equiv`` with ``sat -prove``
must find no difference. Up to eight candidates are tried per net, nearest
its logic first. For a net whose signature has fewer than 32 ones or zeros,
only candidates with the same registers and ports behind them are tried. When
none holds, the revision B logic is copied. At the end every endpoint that
the patch reaches (797 of them) is proved again in the same way, and any
difference stops the round::

   eco_rev_b: 30206 functions among revision A's nets, 181 endpoints differ (0.9 min)
   eco_rev_b: round 1 drives 23 named nets anew: ... hold {read_grant\[0\]} {read_grant\[1\]} (3.3 min)
   eco_rev_b: round 2 drives 4 named nets anew: {bank_ce\[0\]} {bank_ce\[1\]} {bank_ce\[2\]} {bank_ce\[3\]} (3.5 min)
   eco_rev_b: 0 endpoints fed from the new logic, 96 cells added, 8 of them flops (3.7 min)
   eco_rev_b: 45 cells removed (3.7 min)
   eco_rev_b: 797 endpoints reached by the patch proved equal to revision B, 3773 proofs in all, 67 signature matches refuted (3 of them rare) (5.2 min)

Of the 67 refuted matches, three are the nearly constant nets of the tag
compare (``_04701_``, ``_04702_`` and ``_06205_``). Another,
``g_lane[0].u_queue/_3866_``, lies behind ``hold`` and was tried before the
first round had driven ``hold`` anew, so its revision A function still
differed (its revision B cone reads ``lost_count[2]`` and the
``queue_evict`` flops, which revision A's did not read yet). Each proof runs in a Yosys design of its own, four at a time, because
every command on one design holding all 797 pairs took seconds.

The final proof was seen to fail. On the synthesized revision A netlist, with
the data input of ``u_drain/queue_evict[0]`` moved to another net after the
signature check, the round stopped::

   eco_rev_b: D:u_drain/queue_evict\[0\]$_DFFE_PP_ is not equal to revision B
   Error: ... eco_rev_b: 1 of 797 endpoints reached by the patch differ from revision B

Edits
-----

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
   * - Logic copied from revision B
     - 88 added
   * - New flops, ``SDFHx1_ASAP7_75t_L``
     - 8 added
   * - Old arbiter logic left without loads (``u_bank_arb``)
     - 45 removed
   * - Slew repair
     - 2 added
   * - Setup repair
     - 9 added, 99 resized (88 of them threshold swaps)
   * - Hold repair
     - 12 added
   * - Legalization
     - 4 moved (``_08231_``, ``_08437_``, ``place4442``, ``u_drain/_3348_``)

That makes 119 cells added and 4 moved, against the limit of 300. No macro,
pin or clock buffer moved. The 45 removed cells are the same as in the first
round.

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
     - ``u_drain/read_ptr[1]``
   * - ``u_drain/queue_evict[0]``
     - ``clknet_3_1__leaf_u_drain/_3288_``
     - ``u_drain/queue_evict[1]``
   * - ``u_drain/queue_evict[1]``
     - ``clknet_3_3__leaf_u_drain/_3290_``
     - ``u_drain/queue_evict[3]``
   * - ``u_drain/queue_evict[2]``
     - ``clknet_3_1__leaf_u_drain/_3287_``
     - ``u_drain/queue_evict[0]``
   * - ``u_drain/queue_evict[3]``
     - ``clknet_3_1__leaf_u_drain/_3291_``
     - ``u_fence/log_error[4]``

Each ``queue_evict`` flop is clocked behind the clock gate of its own drain
queue entry, and ``engine_evict`` behind the read engine's. The scan shift
simulation (``scripts/scan_shift_sim.sh`` on ``rev_b/6_final.odb``) traced
9,313 scan flops on the four chains and passed on all four.

Timing
------

The first round timed the new nets without wires, so its repair met setup
and the routed patch then missed it by 105.1 ps, from ``u_drain/read_ptr[0]``
through the eviction lookahead (``read_evict``), ``hold`` and the S1 to S3
enables into the slot flags. The round now estimates the wires of every
changed net from the places of its pins (``estimate_parasitics -placement``)
and then reads a copy of revision A's SPEF without those nets, so that every
other net keeps its extraction. A later SPEF read leaves the estimates of the
nets that it does not name::

   eco_rev_b: after the edits: setup -123.2 ps, hold -60.4 ps, 621 setup and 32 hold endpoints failing, 0 slew, 0 capacitance misses (5.2 min)
   eco_rev_b: 87 changed nets estimated from placement: setup -108.1 ps, hold -56.7 ps, 573 setup and 32 hold endpoints failing, 0 slew, 0 capacitance misses (5.7 min)
   eco_rev_b: after repair_design: setup -244.8 ps, hold -14.5 ps, 729 setup and 7 hold endpoints failing, 0 slew, 0 capacitance misses (5.9 min)
   [INFO RSZ-0051] Resized 99 instances: 11 up, 0 up match, 0 down, 88 VT
   eco_rev_b: after setup repair: setup 0.9 ps, hold -14.5 ps, 0 setup and 7 hold endpoints failing, 0 slew, 0 capacitance misses (6.2 min)
   eco_rev_b: after hold repair: setup 0.9 ps, hold 5.2 ps, 0 setup and 0 hold endpoints failing, 0 slew, 0 capacitance misses (6.3 min)

The repair session reads the routed patch's own extraction. It found setup
met, so it changed no cell::

   eco_rev_b_repair: routed and extracted: setup 1.0 ps, hold 5.2 ps, 0 setup and 0 hold endpoints failing, 0 slew, 0 capacitance misses (0.8 min)
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0033] No hold violations found.

Its report of the worst paths puts the read pointer's path to the slot flags
at +3.2 ps (``slot_mark[507]``), 16 cells after the flop, behind eleven paths
of revision A.

Routing
-------

The round routes the changed nets and their neighbours on M1 to M3 again and
holds every other net as a special net with special wires. The first round
left 253 pairs of corners closer than 20 nm between routed and held wires,
and further passes did not converge. The cause is in the router's checker. On
two M2 wires on neighbouring tracks whose line ends stand 8 nm apart,
``drt::check_drc`` reported the corner spacing with both wires ordinary, none
with one of them special, and one with that one an obstruction::

   violation type: Corner Spacing
           srcs: net:A obstruction:
           bbox = (2.0090, 1.0170) - (2.0170, 1.0350) on Layer M2

The held shapes on M1 to M3 within 0.1 um of a routed net's guides are
therefore also copied into obstructions while the router runs. The checker
does not merge obstructions either. Two overlapping boxes of one net then
show corners that the net does not have, and the runs with every box copied
ended their sixth iteration with markers such as ``Lef58EolKeepOut`` against
several obstructions at once. The boxes of each net and layer are merged first, and a
box with a corner on or inside another box of its net is held by its special
wire alone.

Copies of every layer within a micron of the guides (838,000 obstructions) took
the router past 26 GB, and the run was stopped by the kernel for lack of
memory in its seventh iteration, the first on stubborn tiles. A second run,
with 394,000 copies, reached 46 GB there and was stopped in the same way. The
round's router now stops after six iterations, and the repair session routes
the nets that it leaves.

The table gives the first round and the sessions of the clean run (see Clean run).
The router's own count of the nets that it routed stands in brackets.

.. list-table::
   :header-rows: 1

   * - Session
     - Nets routed
     - Obstructions
     - Router markers, first and last iteration
     - Corner pairs with held wires at its end
     - Minutes
   * - First round, special wires only
     - 1,227
     - none
     - 7 at the end
     - 253
     - 49.8 with the edits
   * - Round
     - 799 (922)
     - 158,910
     - 2,782, 7
     - 12
     - 32.8 with the edits
   * - Repair session 1
     - 65 (92)
     - 72,428
     - 597, 11
     - 6
     - 23.3
   * - Repair session 2
     - 16 (43)
     - 23,561
     - 243, 0
     - 1
     - 10.1
   * - Repair session 3
     - 2 (29)
     - 3,108
     - 61, 0
     - 1
     - 7.5

The final report then read::

   eco_close: start setup 1.1 ps, hold 5.2 ps
   eco_close: 2 cells swapped to a higher threshold on hold paths
   eco_close: final LVT 15053, RVT 22905, SLVT 4810

Clean run
---------

The committed scripts were run once as a whole, on an empty ``rev_b`` folder
(results, logs, objects and reports), with ``make eco-rev_b-dts_slice``. It
took 1 hour 17 minutes on 4 threads, synthesis included. OpenROAD's resident
memory was sampled every minute and peaked at 16.5 million kB in the round's
router (``peak = 16509.64 (MB)`` in its own lines), well below the stop set at
28 GB. The
edits, the repair and the final report gave the same lines as the earlier
round (119 cells added, 4 moved, setup +0.9 ps and hold +5.2 ps before
routing).

Earlier, sign-off found 13 corner pairs that no session had reported. The
round's check compares the nets that it routed with those that it held, but
the router routed 922 nets where the round had listed 799::

   eco_rev_b: routing 799 nets (11.1 min)
   Number of nets:           922

Of the other 123, 27 have no wire in revision A either. The other 95 lost
their wires in ``global_route -end_incremental``, which destroys the wires of
every net on a cell whose master changed, a threshold swap included. On
revision A's layout, one NAND2 swapped from ``_R`` to ``_L`` between
``-start_incremental`` and ``-end_incremental`` left its three signal nets
(``_02343_``, ``net4328``, ``net4524``) without wires. All 95 touch such a
cell. These nets were neither held nor counted as routed, so no obstruction
was copied near them and the corner check took them for held nets. Each pair
named in the earlier sign-off lies on one of them.

The repair session's check on the database as read back (commit a6187e5)
compares every net's lower wires with revision A's, and so takes these nets
as routed. At the start of the first repair session it found 30 pairs, the
round's 12 and 18 on those nets::

   eco_rev_b_repair: corner of _02343_ at (59234, 55260) is 19.7 from one of _00602_ on M2
   eco_rev_b_repair: 825 nets routed by the ECO, 30 corner pairs with the others, 58 nets listed (2.4 min)

The three repair sessions routed both nets of each pair, and the last left
one pair (``net4808`` and ``net4613`` on M3) that neither sign-off check
reports::

   eco_rev_b_repair: 0 router markers name 0 signal nets
   eco_rev_b_repair: 1 corner conflicts with held wires, 0 nets in router markers (7.5 min)

That pair is 18 nm apart with aligned edges. The router's checker
(``drt::check_drc`` in boxes of 3 um around eight pairs of the round's
database) reported the four diagonal pairs at 18.2 and 19.7 nm as ``Corner
Spacing`` and none of the four aligned pairs at 18.0 nm. The deck measures
M2.S.6 and M3.S.6 as euclidian space, so the session check keeps aligned
pairs.

Sign-off
--------

``signoff run signoff/dts_slice_rev_b.toml -j 4 --record --out
build/signoff-rev_b`` on the clean run, with the bench on ``build/rev_b/tb``,
took 19.8 minutes. The folder first held the output of an earlier partial
run (``rtl/``), which signoff refused to empty, so that was moved out of it.
The run ended::

   PASS  routing      6 of 6 items passed, 496 s
   PASS  drc          3 of 3 items passed, 1088 s
   figures: ... power_mw=47.622 period_ns=0.888 setup_slack_ns=0.00131 hold_slack_ns=0.005154 ... eco_cells_touched=123
   SIGNOFF PASS dts_slice_rev_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - First round
     - Pieced-together database
     - Clean run
   * - equiv
     - fail, ``u_drain/queue_evict[0]`` to ``[3]``
     - pass
     - pass
   * - gatesim
     - fail, 9 runs on the final netlist
     - pass, 20 of 20
     - pass, 20 of 20
   * - power, ir
     - error, the workload failed on the final netlist
     - pass, 47.6 mW
     - pass, 47.6 mW
   * - slack
     - fail, setup at SS -105.1 ps
     - pass, setup +1.3 ps, hold +5.2 ps
     - pass, setup +1.3 ps, hold +5.2 ps
   * - routing
     - fail, corner spacing 81 on M2 and 172 on M3
     - fail, corner spacing 8 on M2 and 5 on M3
     - pass, 0 violations, 0 of 43,310 nets open
   * - drc
     - fail, M2.S.6 19 and M3.S.6 50
     - fail, M2.S.6 3 and M3.S.6 1
     - pass, 0 judged markers
   * - frozen
     - pass
     - pass
     - pass, 119 cells added, 45 removed, 82 resized, 4 moved
   * - goals (cells added plus moved)
     - 129
     - 123
     - 123, against at most 300
   * - wire length
     -
     - 263,689 um
     - 263,696 um
   * - the other 20 checks
     - pass
     - pass
     - pass

The figures of the run were written to ``runs/signoff.csv`` (``--record``).

Still open
----------

- The deck ran on 38 of the die's 189 windows. Other windows (``--seed``)
  were not run.
- The round's own corner check still leaves out the nets whose wires the
  incremental global route drops, and only the first repair session's check
  on the read-back database covers them. A change that counts every net left
  without a wire as routed, so that the round copies obstructions near them
  and checks them, was written but not run, because the clean run passed
  without it.
- Revision B's top has no whole sign-off run yet (see below).

Revision B's top on final-3
---------------------------

``make views`` (4 threads) wrote both revisions' views at every level on
final-3 and built revision B's top from it: final-3's database with the four
slices on revision B's abstract (``flow/scripts/rev_b_top.tcl``) and final-3's
GDS with revision B's slice layout in place of revision A's
(``flow/scripts/replace_block_gds.py``). Its first attempt stopped on the
script's comparison of the copied slice with revision B's GDS: the flow's
merge of the top holds each shared standard cell and via once per file that
it read (the kit's and each partition's), so 197 cells carry every shape
three times, and the comparison counted those copies. The same comparison
failed for revision A's own slice. It now ignores repeated shapes and passes::

   replace_block_gds: osmanthus_dts places dts_slice 4 times
   replace_block_gds: dts_slice in the merged layout equals build/views/rev_b/dts_slice/dts_slice.gds

A partial run of its configuration (``--only
frozen,slack,clocks,electrical,goals``, 17 minutes on 4 cores) gave::

   PASS  frozen       26 of 26 items passed
   FAIL  electrical   9 of 13 items passed
   FAIL  slack        28 of 36 items passed
   FAIL  clocks       11 of 16 items passed
   figures: period_ns=0.888 setup_slack_ns=-0.089926 hold_slack_ns=-0.016843 eco_cells_touched=0

Its setup, hold, port skew, clock slew and slew figures equal revision A's
top on final-3, since the top is the same and the slices' views differ only
inside. The goals other than the ECO's size asked for figures that only a
whole run measures, and the configuration has no pending rows of its own
yet, so its misses read FAIL, not OPEN. DRC, LVS, IR and the rest of the
whole run were not run for revision B's top.
