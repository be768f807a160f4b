ECO round on dts_scoreboard
===========================

The ECO round repairs a routed scoreboard in place. ``make eco-dts_scoreboard``
runs ``flow/scripts/eco_route.tcl`` on ``base/6_final.odb`` with its SPEF at
the slow and the fast corner, writes the variant ``eco`` beside ``base``, and
then runs the final report and the GDS step there. Only buffers, sizes,
threshold swaps and, when asked for, clock leaf moves are made, so the logic
function stays as it is.

The round has two routing modes. By default only the changed nets are routed
and every other net is held as it is (eco-5 to eco-8). With ``ECO_REROUTE=all``
the whole block is routed again after the edits (eco-10), and this mode gave
the first clean layout.

The round
---------

The first pass takes the fillers out, opens an incremental global route,
buffers any output port driven straight from logic, and runs
``repair_design`` with a 10% slew and capacitance margin, then
``repair_timing`` for setup (15 ps) and hold (5 ps, keeping 15 ps of setup).
Unchanged cells are locked for ``detailed_placement``. Nets whose pins changed
or moved lose their wires, together with every unchanged net that has a wire on
M1 to M3 within 0.2 um of a touched cell or port, and
``global_route -end_incremental`` gives them new guides.

The detailed router would otherwise route the whole block again (75 minutes on
6 threads), so every other net is held: its wire is copied into special wires,
its guides are set aside and its pins are made special. Pin access then covers
only the routed nets' pins. After routing the held nets get back their own
wires and guides. How this was reached (guides of special nets stop the router
with DRT-0218, special nets that keep their ordinary wires crash it, and the
router's patches must be read from the wire encoding) is described in the
earlier rounds eco-4 and eco-5.

Corner spacing against held wires
---------------------------------

eco-5 ended with no router marker, but ``signoff run --only drc`` found 64
markers in two rules that the base does not break, and eco-7 shows the
same::

   fail rule/M2.S.6: 11 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (125.17, 55.79) in dts_scoreboard, (86.45, 3.41) in dts_scoreboard, (82.90, 6.96) in dts_scoreboard and 8 more; stock blocks have none
   fail rule/M3.S.6: 18 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (115.48, 4.26) in dts_scoreboard, (90.93, 2.87) in dts_scoreboard, (13.24, 20.76) in dts_scoreboard and 15 more; stock blocks have none

The technology LEF gives M2 and M3 a ``LEF58_CORNERSPACING`` of 20 nm between
convex corners. The round now checks every routed net against the held wires
on M1 to M3 for convex corners closer than that, and prints each pair::

   eco_route: corner of net3596 at (125164, 55800) is 18.2 from one of clknet_2_2__leaf__1191_ on M2
   eco_route: corner of u_entries/_00004_ at (86450, 3402) is 19.7 from one of u_entries/g_status\[2\].u_tfault_decoder/_015_ on M2
   eco_route: corner of status_index\[9\] at (115488, 4258) is 18.2 from one of net158 on M3
   eco_route: pass 1 done at 27.4 minutes, 54 corner conflicts, 79 nets to route again

Each of the 29 sign-off markers lies within 30 nm of one of these 54 pairs.
The deck ran on 36 of the die's 98 windows, so the other pairs may lie outside
them. Every
pair is a line end of a routed wire and a line end of a held wire on the
neighbouring track, 18.0 to 19.7 nm apart, so the router keeps the 18 nm
spacing and the end-of-line rules against special wires but not the corner
spacing. Between two ordinary nets its checker knows the rule:
``drt::check_drc`` on the eco-7 database, with every net ordinary and a 2 um
box around each of two pairs, reported both::

   violation type: Corner Spacing
           srcs: net:clknet_2_2__leaf__1191_ net:net3596
           bbox = (125.1640, 55.7820) - (125.1670, 55.8000) on Layer M2
   violation type: Corner Spacing
           srcs: net:net158 net:status_index\[9\]
           bbox = (115.4700, 4.2580) - (115.4880, 4.2610) on Layer M3

The base, routed with every net ordinary, has no such marker.

What was tried
--------------

The round was changed to route again, as ordinary nets, both nets of each
pair and every net named in a remaining router marker, until none is left.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - eco-6
     - second ``detailed_route`` in the same session, guides of the held nets
       put back as they were
     - ``[ERROR DRT-0218] Guide is not connected to design for net u_retire/_0431_``,
       after ``DRT-0215`` (pins not covered by guide) on nets that had been held
   * - eco-7
     - guides put back in their first order, new global routes for the nets
       of the second pass
     - the same DRT-0215 and DRT-0218 on the same pins; the round kept the
       wires of the first pass and was reported and signed off as such
   * - eco-8
     - each pass in a session of its own (``ECO_FIRST_PASS=2`` on the eco-7
       database)
     - no DRT-0215, but the list grew from pass to pass (table below), and the
       run was stopped in pass 4

The guides were not the fault, since fresh global routes gave the same
warnings on the same pins. In a session of its own the same nets routed
without them, so the fault lies in what the router keeps from one call to the
next, most likely the pin access of pins that were special in the first call.
Each pass therefore runs in its own session, started by the Makefile.

The passes do not converge, however:

.. list-table::
   :header-rows: 1

   * - Pass
     - Nets routed
     - Router markers, first and last iteration
     - Corner pairs with held wires
     - Nets listed for the next pass
     - Minutes
   * - 1 (eco-7)
     - 119
     - 446, 6
     - 54
     - 79
     - 27.4 with the edits
   * - 2 (eco-8)
     - 79
     - 580, 14
     - 69
     - 95
     - 28.5
   * - 3 (eco-8)
     - 95
     - 740, 18
     - 111
     - 156
     - 13.1

The pass-to-pass growth has a plain cause. The nets that a pass frees are mostly
long buffer-tree nets in ``u_retire`` (``u_retire/net2208``,
``u_retire/net2535``, ``net825``), and each of them meets new held wires along
its whole length, where the same fault repeats. Routing more nets as ordinary
only moves the boundary. The corner spacing has to be kept at the boundary
itself. Two ways remain: hold the wires in a form whose corners the router
checks (not found yet), or route the whole block again from the round's
guides, which keeps every rule but took 65 minutes in the base build.

Clock leaf move with held wires (eco-7)
---------------------------------------

The base misses the port skew limit of 44.4 ps at one register,
``u_descriptor_arbiter/eligible[4]``, which ends scan chain 2 and sits on the
far end of ``clknet_leaf_34_clk_regs``. That leaf also runs about 60 um to the
descriptor RAM's clock pin. eco-7 moved the register to the nearby
``clknet_leaf_36_clk_regs`` (``ECO_CLOCK_MOVES``), whose sinks the flow timed
at 385 to 387 ps against 402.4 ps for the register at SS::

   eco_route: u_descriptor_arbiter/eligible\[4\]$_SDFFE_PN1P_ moved from clknet_leaf_34_clk_regs to clknet_leaf_36_clk_regs, clock arrival 385.1 ps, 402.4 ps before

Both leaves were routed again, and leaf 34's new wire clocked its other
registers later, so the miss grew::

   fail port_skew/func/SS/clk: 0.049027 ns (at most 0.0444), u_descriptor_arbiter/eligible[0]$_SDFFE_PN1P_/CLK at 0.3762, mean 0.3272; 7 of 1077 port registers over

In this mode a leaf with a register on a port path cannot be routed again
without moving its other registers' clocks, and the round has no check of that
before routing. The move is therefore not set by default. eco-10 makes it with
the whole block routed again, as described below.

Whole-block route (eco-10)
--------------------------

The corner spacing fails only where a routed wire meets a held one, so eco-10
holds none. With ``ECO_REROUTE=all`` the round makes the same edits as before,
then takes the wires off every signal net and calls ``detailed_route`` once on
the whole block, with the route stage's limit of 64 iterations and no special
wires. Fill, the final report and the GDS follow as in the default mode. The
Makefile sets these three variables for the scoreboard, so that ``make
eco-dts_scoreboard`` makes the whole round::

   ECO_REROUTE = all
   ECO_CLOCK_MOVES = u_descriptor_arbiter/eligible?4??_SDFFE_PN1P_ clknet_leaf_36_clk_regs
   ECO_CLOCK_SWAPS = clkbuf_leaf_34_clk_regs BUFx24_ASAP7_75t_SL

eco-10 itself was made in two calls, the round with the first two variables
and then ``make eco-clock-dts_scoreboard`` with the third. The single call has
not been run as such.

The guides of the base are kept. Every unchanged net keeps the guide under
which the base routed without a marker, and the incremental global route gives
the changed nets their own. A new global route of the whole block would have
moved every net's guide, and with it the timing, for a change of seven cells.

The clock nets lose their wires too. The register move changes the sinks of
two leaves, which need new wires in any case, and a wire that is kept is a
boundary that the router treats differently from its own nets, which is what
failed in eco-5 to eco-8. The base routed its clock nets in the same call from
the same guides.

The edits were those of eco-7: one slew buffer, six hold buffers, two
threshold swaps and the register move. The round printed::

   eco_route: 7 cells added, 2 resized or swapped, 0 removed, 18348 locked
   eco_route: 15 changed nets, 7 of them new
   eco_route: wires taken off 19048 more nets, 15 changed nets have new guides
   eco_route: 0 router markers name 0 signal nets
   eco_route: whole block routed at 108.0 minutes, markers name 0 nets

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4 and 5
     - 6 to 18
     - 19
     - 20
   * - Router markers
     - 7,328
     - 1,404
     - 1,158
     - 38
     - 11
     - 7
     - 3
     - 0

The seven markers that stood from iteration 6 to 18 were all on one net at the
descriptor RAM's M4 pins (``u_descriptor_ram/net2255`` against the macro and
``desc_rdata[252]``, shorts and end-of-line keep-out), and the router cleared
them in its later iterations, much as the base's route cleared its last
markers at iteration 18. Detailed routing took 102.5 minutes on 3 threads with a peak of 9.6 GB, on a
machine whose 15 cores were all busy. The base took 64.7 minutes at 497% CPU.
The wire length is 125,976 um with 215,113 vias, against 125,980 um and
214,739 vias in the base.

Clock at the port registers
---------------------------

With the whole block routed again, the move took ``eligible[4]`` off the list,
but its old leaf's nearest register then stood 0.15 ps over the limit::

   fail port_skew/func/SS/clk: 0.044547 ns (at most 0.0444), u_descriptor_arbiter/eligible[0]$_SDFFE_PN1P_/CLK at 0.3715, mean 0.3269; 1 of 1077 port registers over

The move itself did not cause this. ``eligible[0]`` was at 373.0 ps in the
base, 0.4 ps inside the limit, and came 1.5 ps earlier, but the mean of the
port registers fell by 1.7 ps. The two latest port registers (``eligible[0]``
and ``eligible[1]``, at 371.5 and 370.3 ps) hang on
``clknet_leaf_34_clk_regs``, so its leaf buffer ``clkbuf_leaf_34_clk_regs`` was
swapped from ``BUFx24_ASAP7_75t_L`` to ``BUFx24_ASAP7_75t_SL``
(``ECO_CLOCK_SWAPS``, ``flow/scripts/eco_clock_swap.tcl``). Both share one
layout, so the wires stay as they are and only the extraction and the GDS are
made again. ``make eco-clock-dts_scoreboard`` applies the swap alone to an eco
database, which is how it was run here, and ``make eco-dts_scoreboard`` applies
it after routing when the variable is given. The swap is kept only while setup
and hold stay met in the flow's timing::

   eco_clock_swap: clkbuf_leaf_34_clk_regs BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL, clknet_leaf_34_clk_regs at 380558746000000.0 to 393611145000000.0 ps, 391029297000000.0 to 404050140000000.0 ps before; setup 10.1 ps, hold 5.2 ps, 19.0 and 5.2 before

The arrivals in that line are 1e12 times too large, a fault of the print that
has since been mended. In the flow's timing the leaf's registers moved from
391.0 to 404.1 ps to 380.6 to 393.6 ps.

Sign-off then put ``eligible[0]`` at 361.9 ps against a mean of 326.9 ps, and
the clock slew stayed at 54.3 ps against 60 ps. The swap costs setup, because
``desc_read_index[11]``, the end of the worst path, hangs on the same leaf, so
setup at SS fell from +11.4 ps to +2.7 ps.

Results
-------

Figures are from ``signoff run signoff/dts_scoreboard.toml -D variant=eco
--only slack,clocks,electrical,drc,lvs`` (``build/signoff-eco/dts_scoreboard``)
on eco-7 and on eco-10 after the leaf swap, and from the base's whole run
(final-2).

.. list-table::
   :header-rows: 1

   * - Figure
     - base (final-2)
     - eco-7
     - eco-10
   * - Setup slack, func, SS
     - -2.578 ps (``dr_valid[1]`` to ``desc_read_index[11]``)
     - +10.5 ps
     - +2.7 ps, same path (+11.4 ps before the leaf swap)
   * - Hold slack, FF, both modes
     - -1.315 ps (``scan_in[3]`` to ``desc_write_data[168]``/SI)
     - +5.6 ps
     - +5.2 ps (``u_retire/queue[3]`` to ``u_retire/queue[85]``/SI)
   * - Port skew, func, SS / TT / FF
     - 46.4 / 44.6 / 43.4 ps, 1 / 1 / 0 registers over
     - 49.0 / 47.7 / 46.8 ps, 7 / 6 / 6 registers over
     - 35.1 / 36.6 / 38.2 ps, none over (44.5 / 42.8 / 41.6 ps before the
       leaf swap)
   * - Clock slew at TT
     - 53.4 ps
     - 57.1 ps
     - 54.3 ps
   * - Slew over 320 ps
     - 26 pins at SS and TT, 31 at FF (worst 373.9 ps at FF)
     - none (worst 272.3 ps)
     - none (worst 270.6 ps at SS, ``place2167/A``)
   * - Router markers after the round
     - 0
     - 6 (against held wires)
     - 0
   * - Sign-off DRC, judged rules
     - 0
     - 29 (M2.S.6 11, M3.S.6 18)
     - 0 (10,480 markers in the rules that stock blocks break, not judged)
   * - LVS
     - pass
     - 2 shorts
     - pass, no short

The partial run ended in ``SIGNOFF FAIL`` only because the four
``dts_scoreboard`` rows in ``signoff/pending`` (setup, hold, slew and port
skew) now cover nothing that fails, which sign-off reports as a fail of the
row::

   fail pending/setup/func/SS: nothing fails under the pending row dts_scoreboard:slack:setup/func/SS: remove the row

Every design item of the five checks passed.

The whole run on eco-10 (``signoff run signoff/dts_scoreboard.toml -D
variant=eco --out build/signoff-eco/dts_scoreboard-whole``) ended in the same
way. 25 checks passed, among them the gate-level bench, equivalence, routing
and IR drop (0.55% on VSS at 14.5 mW on the workload). The other three passed
every design item and failed only on the four pending rows::

   FAIL  slack        36 of 38 items passed, 177 s
   FAIL  clocks       10 of 11 items passed, 487 s
   FAIL  electrical   13 of 14 items passed, 175 s
   SIGNOFF FAIL dts_scoreboard (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The configuration names both runs ``dts_scoreboard``, so the four rows apply
to the base and to eco-10 alike. They must go once eco-10 becomes the
scoreboard's layout, and the base's whole run still fails without them.

Still open
----------

The ``eco`` variant now holds eco-10 after the leaf swap in ``6_1_fill.odb``,
``6_final.odb`` and ``6_final.gds``. The base is still the layout that
``make signoff`` builds and judges, and the four pending rows still describe
it. Setup at SS has only 2.7 ps of margin after the leaf swap. The scan shift
through the chains and the project's target script were not run on eco-10,
and the DRC deck ran on 36 of the die's 98 windows, as for the base. The
views that the top reads (abstract, Liberty) were not written from eco-10.

Sign-off of eco-10
------------------

eco-10 is the scoreboard's layout of record (``flow/layout_variants``), and the
scoreboard's four rows were taken out of ``signoff/pending``. The whole run
``signoff run signoff/dts_scoreboard.toml -j 2 --record`` on it ended::

   figures: ... setup_slack_ns=0.002735 hold_slack_ns=0.005225 ... power_mw=14.485 ...
   SIGNOFF PASS dts_scoreboard: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The top reads the scoreboard's views from eco-10, written one corner a session
by ``make abstract-dts_scoreboard``, whose LEF is the same as the base's.

Rebuild of eco-10 (eco-10b)
---------------------------

The machine that held eco-10 was replaced, and ``make final-dts_scoreboard``
then ``make eco-dts_scoreboard`` built it again from synthesis. The single
call failed where the record above says it had not been run: the clock leaf
swap reads the extraction that the round's final report writes, and ran
before it::

   Error: eco_clock_swap.tcl, 13 cannot read file .../dts_scoreboard/eco/6_0_routed.spef.

The Makefile now makes the round's report and GDS, then swaps and makes them
again, which is the order of eco-10's two calls, and gives
``eco-clock-dts_scoreboard`` the same swap list. The round repeated eco-10's
edits (15 changed nets, 7 of them new). The swap read slightly different
figures from eco-10's::

   eco_clock_swap: clkbuf_leaf_34_clk_regs BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL, clknet_leaf_34_clk_regs at 377.6 to 395.0 ps, 387.8 to 405.4 ps before; setup 7.6 ps, hold 5.6 ps, 16.3 and 5.6 before

``signoff run signoff/dts_scoreboard.toml --record`` ended in ``SIGNOFF
PASS``: setup +0.3 ps at SS (eco-10: +2.7 ps), hold +5.6 ps at FF (+5.2 ps).

Rebuilt on a new machine (eco-10c)
----------------------------------

The scoreboard was built again in the same calls on the next machine, and
repeated eco-10b: the clock swap's line above came out the same, and its views
carry 301.3 and 376.2 ps of clock-tree arcs at SS. The whole sign-off run, now
with the outline goals, ended in ``SIGNOFF PASS`` (28 checks): setup +0.3 ps at
SS, hold +5.6 ps at FF, die area 8,815 um2, aspect 1.97.
