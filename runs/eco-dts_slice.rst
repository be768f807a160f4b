ECO round on dts_slice
======================

The slice takes the same ECO round as the scoreboard
(``runs/eco-dts_scoreboard.rst``): ``make eco-dts_slice`` runs
``flow/scripts/eco_route.tcl`` on ``base/6_final.odb`` with its SPEF at both
corners and writes the variant ``eco``, whose final report and GDS follow in
the same target. Each routing pass runs in a session of its own.

The base
--------

The slice was rebuilt from the committed files (final-2,
``runs/route-dts_slice.rst``). Its sign-off run left these misses:

.. list-table::
   :header-rows: 1

   * - Check
     - final-2
   * - Setup at SS, func
     - -14.1 ps, ``g_lane[3].u_queue/issue_ptr[0]`` to ``s2_data[118]``, 6 of
       19,228 endpoints
   * - Slew over 320 ps
     - 34 pins at SS, 11 at TT, 40 at FF, worst 337.6 ps at SS
   * - Scan outputs without a port buffer
     - ``scan_out[0]`` to ``scan_out[3]``
   * - Hold at FF
     - met

The earlier base (final-1) missed setup by 5.1 ps on two lane-input paths and
hold by 0.015 ps on a scan input. Its round (eco-4) is described below.

Round eco-9 on final-2
----------------------

The flow's extracted view of final-2 agrees with sign-off on setup. The round
put a ``BUFx2_ASAP7_75t_R`` at every scan output and then repaired slew, setup
and hold::

   eco_route: start: setup -14.1 ps, hold 0.7 ps, 6 setup and 0 hold endpoints failing, 62 slew, 0 capacitance misses
   eco_route: scan_out[0] was driven by SDFHx1_ASAP7_75t_L g_lane\[1\].u_queue/entry_data\[2\]\[12\]$_DFFE_PP_, now by BUFx2_ASAP7_75t_R scan_out_0_port_buffer
   eco_route: 4 port buffers added
   [INFO RSZ-0038] Inserted 3 buffers in 2 nets.
   eco_route: after repair_design: setup -2.7 ps, hold 0.7 ps, 4 setup and 0 hold endpoints failing, 0 slew, 0 capacitance misses
   [INFO RSZ-0094] Found 242 endpoints with setup violations.
   [INFO RSZ-0051] Resized 85 instances: 16 up, 0 up match, 0 down, 69 VT
   eco_route: after setup repair: setup 15.0 ps, hold -12.1 ps, 0 setup and 97 hold endpoints failing, 0 slew, 0 capacitance misses
   [INFO RSZ-0032] Inserted 51 hold buffers.
   eco_route: after hold repair: setup 15.0 ps, hold 5.3 ps, 0 setup and 0 hold endpoints failing, 0 slew, 0 capacitance misses
   eco_route: 59 cells added, 84 resized or swapped, 0 removed, 42626 locked
   eco_route: 184 changed nets, 59 of them new
   eco_route: 180 places touched, 1964 neighbouring nets routed again

The 15 ps setup margin, which the earlier round needed because sign-off's port
budgets count from the routed tree's mean arrival, now covers 242 endpoints,
and setup repair left 97 hold misses for the hold step. The round therefore
routes far more than on final-1 (2,148 nets against 381). Pin access and the
first routing iteration took about 45 minutes on 3 threads and ended with
5,245 violations::

   eco_route: pass 1 routes 2148 nets and holds 41139
   [INFO DRT-0199]   Number of violations = 5245.

The round was then stopped. It held 14 GB beside the top's detailed route,
which the kernel had already stopped once for lack of memory, and the
scoreboard had shown by then that the round's later passes do not converge.
It ran the script as it stood at its start, with all passes in one session,
which fails at the second pass (DRT-0218). Sign-off was not run on it.

Because the slice's round holds every other net in the same way as the
scoreboard's, its rerouted nets are expected to meet the same corner-spacing
fault (M2.S.6 and M3.S.6) against held wires, which the scoreboard's passes did
not cure.

Round eco-4 on final-1
----------------------

eco-4 (36 changed nets and 345 neighbours, 49.7 minutes) cleared the port
buffers and the hold miss, and left a new setup miss at a clock gate's enable
behind a hold buffer on ``m_axi_awready``, which the flow saw at +6.6 ps::

   fail setup/func/SS: -0.004564 ns (at least 0), m_axi_awready to u_drain/_5544_/ENA; 1 of 19228 endpoints miss

It also ended with two router markers on M3 at the north edge, where a
rerouted lane pin net meets held neighbours, after 64 iterations. A second
round on eco-4 stopped in setup repair with ``RSZ-0074`` on guides that did not
join a net's pins. Those faults led to the setup margin of 15 ps, hold
buffers that keep it, and rounds that start from ``base``.

Still open
----------

The slice's layout stays ``base``. Open on final-2: the setup miss of 14.1 ps,
the slew misses and the four scan outputs without a port buffer. eco-9 was
stopped in its first routing pass, so none of its figures was judged by
sign-off. A round on the slice is worth running again only once the corner
spacing against held wires is kept, and with a setup margin that frees fewer
endpoints, since every one of them adds rerouted nets.

Rebuild (final-4) and round eco-11: the slice signed off
--------------------------------------------------------

The machine that held final-3 was replaced, and the slice was built again from
synthesis on the flow of commit 271f4c3 with two changes that final-3's
sign-off called for:

- ``scan_stitch.tcl`` ends each chain at a ``BUFx2_ASAP7_75t_R`` port buffer
  (``SCAN_OUT_BUFFER``), which the flow's port buffering had skipped because
  the RTL ties the scan outputs low until the chains exist::

     Scan: chain 0 ends at the port buffer scan_out_buffer_0

- the flow repairs slew with a 10% margin (``SLEW_MARGIN = 10``), against the
  12 to 40 pins that final-3 had over the 320 ps limit on extracted
  parasitics.

The whole build, synthesis to GDS on 8 threads, took 75 minutes. Its whole
sign-off run failed only on hold and on the pending rows that the two changes
had emptied::

   fail pending/slew/*: nothing fails under the pending row dts_slice:electrical:slew/*: remove the row
   fail pending/port_buffers: nothing fails under the pending row dts_slice:electrical:port_buffers: remove the row
   fail hold/func/FF: -0.003454 ns (at least 0), u_drain/m_axi_wdata[10]$_DFFE_PP_/QN to slot_written[31]$_SDFFE_PN0P_/SI; 1 of 19228 endpoints miss

Setup at SS was +1.2 ps. The closure stage's threshold swaps cannot slow a
scan hop whose driver is the flop itself, so the hold miss needs a delay cell
and a route. A round in the scoreboard's manner (``ECO_REROUTE=all``, 15 ps
setup margin) stopped in setup repair::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'g_lane\[3\].u_queue/place5098/Y' and net 'g_lane\[3\].u_queue/net5097' at grid (27645, 161025): found route to 1 pins, expected 73

as eco-4's second round had. Since setup was met, the round (eco-11) was run
with a setup margin of 0 and only the changed nets routed again
(``eco-dts_slice`` in the Makefile)::

   eco_route: after hold repair: setup 0.9 ps, hold 5.2 ps, 0 setup and 0 hold endpoints failing, 0 slew, 0 capacitance misses
   eco_route: 2 cells added, 0 resized or swapped, 0 removed, 42692 locked
   eco_route: pass 1 routes 17 nets and holds 43192
   eco_route: pass 1 done at 3.8 minutes, 0 corner conflicts, 0 nets to route again

``signoff run signoff/dts_slice.toml --record`` on eco-11 ended in
``SIGNOFF PASS``: setup +1.2 ps at SS, hold +5.2 ps at FF, 0 pins over the
slew limit, every port buffered, DRC with no judged marker on 38 of 189
windows, LVS clean. The slice's layout of record is now ``eco``
(``flow/layout_variants``), and its views for the top are written from it.

Rebuilt on a new machine (eco-11b)
----------------------------------

The machine was replaced, and the slice was built again from synthesis to the
round's GDS in one call (``make final-dts_slice``, then ``make eco-dts_slice``,
8 threads). The round's report repeated eco-11 exactly (setup 0.9 ps and hold
5.2 ps in the flow's report, 42,694 cells), and the views carry the same
clock-tree arcs (324.0 and 385.4 ps at SS). The whole sign-off run, now with
the outline goals of the limits file, ended in ``SIGNOFF PASS`` (28 checks):
setup +1.2 ps at SS, hold +5.2 ps at FF, die area 17,762 um2, aspect 2.46.
