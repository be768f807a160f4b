ECO round on dts_scoreboard
===========================

The ECO round repairs a routed scoreboard in place. ``make eco-dts_scoreboard``
runs ``flow/scripts/eco_route.tcl`` on ``base/6_final.odb`` with its SPEF at
the slow and the fast corner, writes the variant ``eco`` beside ``base``, and
then runs the final report and the GDS step there. Only buffers, sizes,
threshold swaps and, when asked for, clock leaf moves are made, so the logic
function stays as it is.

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

Clock leaf move at the port registers
-------------------------------------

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

A leaf with a register on a port path cannot be routed again without moving
its other registers' clocks, and the round has no check of that before
routing. The Makefile therefore no longer sets ``ECO_CLOCK_MOVES`` for the
scoreboard. A safe fix needs the leaf's wire to stay as it is, for example a
leaf split in which the far branch gets a buffer of its own.

Results
-------

Figures are from ``signoff run signoff/dts_scoreboard.toml -D variant=eco
--only slack,clocks,electrical,drc,lvs`` on eco-7 (its layout is the first pass
of the round) and from the base's whole run (final-2).

.. list-table::
   :header-rows: 1

   * - Figure
     - base (final-2)
     - eco-7
   * - Setup slack, func, SS
     - -2.578 ps (``dr_valid[1]`` to ``desc_read_index[11]``)
     - +10.5 ps
   * - Hold slack, FF, both modes
     - -1.315 ps (``scan_in[3]`` to ``desc_write_data[168]``/SI)
     - +5.6 ps
   * - Port skew, func, SS / TT / FF
     - 46.4 / 44.6 / 43.4 ps, 1 / 1 / 0 registers over
     - 49.0 / 47.7 / 46.8 ps, 7 / 6 / 6 registers over
   * - Clock slew at TT
     - 53.4 ps
     - 57.1 ps
   * - Slew over 320 ps
     - 26 pins at SS and TT, 31 at FF (worst 373.9 ps at FF)
     - none (worst 272.3 ps)
   * - Router markers after the round
     - 0
     - 6 (two shorts, one spacing, three end-of-line, all against held wires)
   * - Sign-off DRC, judged rules
     - 0
     - 29 (M2.S.6 11, M3.S.6 18)
   * - LVS
     - pass
     - 2 shorts (``u_retire/_2372_`` to ``u_retire/net2208``,
       ``u_retire/_0431_`` to ``u_retire/net2394``)

The first pass of eco-7 added 7 cells (one slew buffer and six hold buffers,
no port buffer), swapped 2 thresholds and took 27 minutes on 3 threads. The
router went from 446 violations to 6 in seven iterations, and the six that
remained are against held wires, which is why the next pass lists their nets.

Still open
----------

The scoreboard's layout stays ``base``. No ECO round is clean at DRC, and
eco-7 also has two shorts, so the setup, hold and slew repairs are not
delivered yet. The port skew miss is open, and the clock leaf move made it
worse. The whole sign-off run was not made on any eco round, nor the
gate-level simulation, the scan shift or the IR check.

The ``eco`` variant holds eco-7 in ``6_final.odb`` and ``6_final.gds``, which
sign-off judged, and the third pass of eco-8 in ``6_1_fill.odb``, which was
not reported or judged.
