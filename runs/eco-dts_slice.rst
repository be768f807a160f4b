ECO round on dts_slice
======================

The slice's first whole sign-off run (final-1) left three misses that the
routed database can take without a new route from scratch:

- setup at SS in the functional mode, -5.1 ps on 2 of 19,228 endpoints
  (``lb_addr[121]`` to ``g_lane[3].u_queue/entry_addr[4][19]``)
- hold at FF, -0.015 ps on the SI pin of ``g_lane[0].u_queue/entry_data[2][94]``
- port buffers, since ``scan_out[0]`` to ``scan_out[3]`` were driven straight
  from the last flop of each chain

The round is the same as the scoreboard's (``runs/eco-dts_scoreboard.rst``):
``make eco-dts_slice`` runs ``flow/scripts/eco_route.tcl`` on ``base/6_final.odb``
with its SPEF at both corners and writes the variant ``eco``, whose final
report and GDS follow in the same target.

Edits
-----

The flow's own extracted view of the base was setup -0.5 ps and hold 0.0 ps,
against sign-off's -5.1 ps. The first rounds used a setup margin of 10 ps.
Every scan output got a ``BUFx2_ASAP7_75t_R`` at its pin::

   eco_route: start: setup -0.5 ps, hold -0.0 ps, 1 setup and 1 hold endpoints failing, 0 slew, 0 capacitance misses
   eco_route: scan_out[0] was driven by SDFHx1_ASAP7_75t_L g_lane\[1\].u_queue/entry_data\[4\]\[10\]$_DFFE_PP_, now by BUFx2_ASAP7_75t_R scan_out_0_port_buffer
   eco_route: 4 port buffers added
   [INFO RSZ-0094] Found 11 endpoints with setup violations.
   [INFO RSZ-0045] Inserted 1 buffers, 1 to split loads.
   [INFO RSZ-0051] Resized 7 instances: 1 up, 0 up match, 0 down, 6 VT
   eco_route: after setup repair: setup 11.7 ps, hold -11.2 ps, 0 setup and 8 hold endpoints failing, 0 slew, 0 capacitance misses
   [INFO RSZ-0046] Found 17 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 10 hold buffers.
   eco_route: after hold repair: setup 11.7 ps, hold 5.2 ps, 0 setup and 0 hold endpoints failing, 0 slew, 0 capacitance misses
   eco_route: 15 cells added, 7 resized or swapped, 0 removed, 42736 locked
   eco_route: 1 cells moved from their routed places

Setup repair sped up paths whose hold was near zero, so the hold step that
follows it is needed. Pin swaps and gate clones are switched off in both
repairs. A first round with them on swapped the inputs of one gate, which keeps
the function but is not one of the changes that this round allows.

Held wires next to the edits
----------------------------

The first slice round held every unchanged net and routed only the 38 changed
ones. It went from 189 violations to 2 in four iterations and stayed at 2 or 3
through iteration 12, with these two in its reports::

   violation type: Short
           srcs: net:net573 net:net14146
           bbox = (61.6270, 186.6060) - (61.7270, 186.6240) on Layer M2
   violation type: Metal Spacing
           srcs: net:lb_addr[4] net:scan_out_0_port
           bbox = (30.7630, 209.0750) - (30.7800, 209.0770) on Layer M3

Both are against a held wire, which the router cannot move, so the round now
also routes again every unchanged net with a wire on M1 to M3 within 0.2 um of
an added, resized or moved cell or of a changed net's port. Taken on every
layer with 0.5 um around each place, that rule freed 767 nets, and the first
routing iteration took 18 minutes with 2,255 violations after it. That run was
stopped.

.. list-table::
   :header-rows: 1

   * - Run
     - Nets routed
     - Result
   * - eco-1
     - 38 changed
     - 2 violations left against held wires, stopped in iteration 12
   * - eco-2
     - 38 and 767 neighbours (every layer, 0.5 um)
     - 2,255 violations after the first iteration (19 minutes), stopped
   * - eco-3
     - 38 and 314 neighbours (M1 to M3, 0.2 um)
     - 970 violations after the first iteration (10 minutes), stopped to switch
       pin swaps off
   * - eco-4
     - 36 and 345 neighbours
     - 2 violations left after 64 iterations, 49.7 minutes in all

The first eco-4 iterations ran 1,116, 209, 96, 23, 12 and 12 violations, and
from the seventh on it stayed at two, both on M3 at the north edge where a
rerouted lane pin net meets its held neighbours::

   violation type: Metal Spacing
           srcs: net:lb_data[267] net:lb_data[265]
           bbox = (42.4270, 209.0750) - (42.4440, 209.0770) on Layer M3
   violation type: Metal Spacing
           srcs: net:lb_data[267] net:lb_addr[52]
           bbox = (42.4620, 209.0690) - (42.4760, 209.0770) on Layer M3

Pin access took 10 minutes of that, against 2 minutes when only the changed
nets were routed, and the first two iterations 10 minutes each. The script
file was edited while eco-4 ran (a comment above ``repair_design``), and
OpenROAD reads its script as it goes, so eco-4 wrote its database and then
stopped on a stray word (``invalid command name "tamp"``). The final report and
the GDS step were then run on it by hand (``do-6_report do-gds`` in the
``eco`` variant). A comparison of
the NETS sections of both DEF files found 330 nets routed differently and 15
new, and no signal wire above M5.

Sign-off on eco-4
-----------------

``signoff run --only timing,electrical`` (16 minutes) on eco-4 cleared the port
buffers and hold, and left one setup miss::

   fail setup/func/SS: -0.004564 ns (at least 0), m_axi_awready to u_drain/_5544_/ENA; 1 of 19228 endpoints miss
   fail pending/hold/*: nothing fails under the pending row dts_slice:slack:hold/*: remove the row
   fail pending/port_buffers: nothing fails under the pending row dts_slice:electrical:port_buffers: remove the row

The new miss is the hold buffer ``hold14146`` (33.8 ps) that the round put
after ``m_axi_awready``, on the way to a clock gate's enable. The flow saw that
path at +6.6 ps and sign-off at -4.6 ps, because the flow's port budgets
count from the reference pin chosen at the clock tree stage, and sign-off
counts from the routed tree's mean arrival. Hold buffers now keep the setup
margin too, and the setup margin is 15 ps.

An attempt to source the flow's SDC again in the round, so that the budgets
would follow the routed tree, went wrong: the written SDC already had input
delays with a reference pin, which OpenSTA cannot replace, and the round saw
4,996 hold misses at -189.9 ps that do not exist. It was stopped before
routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - base (final-1)
     - eco-4
   * - Setup slack, func, SS
     - -5.1 ps, 2 endpoints
     - -4.6 ps, 1 endpoint (a new path)
   * - Hold slack, FF
     - -0.015 ps, 1 endpoint
     - +5.6 ps
   * - Scan outputs without a port buffer
     - 4
     - none
   * - Router markers after the round
     - 0
     - 2

In the shift mode eco-4 has +4,582 ps of setup and +19.3 ps of hold at SS.
Clock skew is 51.1 ps and the mean latency 342.5 ps.

Second round on eco-4
---------------------

A second round with the new margins (``make eco-dts_slice ECO_FROM=eco``) found
10 endpoints under the 15 ps margin and then stopped in setup repair::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_10951_/Y' and net '_05899_' at grid (47595, 114285): found route to 1 pins, expected 3

The guides that eco-4 left on that net do not join its pins. The cause was not
found in the time of this pass. The guides of the held nets are put back as
they were, and those of the rerouted nets are the ones that global routing
gave them, so a net whose pins moved without a new guide is the first
suspect. Until that is settled, a round should start from ``base``.

Still open
----------

The ``eco`` variant of the slice holds eco-4, made with a setup margin of 10 ps
and hold buffers allowed down to 0 ps of setup. The script now has 15 ps and
keeps that margin in hold repair, and a full round from ``base`` with it (about
50 minutes, plus 6 for the report and 16 for sign-off) has not been run. Open
on eco-4:

- setup -4.6 ps at SS on ``m_axi_awready`` to ``u_drain/_5544_/ENA``
- the two router markers on M3 at the north edge, which the router's own
  checker found; the sign-off DRC and routing checks were not run on eco-4,
  and the corner-spacing markers that the deck found between rerouted and held
  wires on the scoreboard (``runs/eco-dts_scoreboard.rst``) are to be expected
  here too
- the pending rows ``dts_slice:slack:hold/*`` and
  ``dts_slice:electrical:port_buffers`` cover nothing on eco-4
