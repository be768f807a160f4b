ECO round on dts_scoreboard
===========================

The scoreboard's first whole sign-off run (final-1) left one electrical miss:
32 pins over the 320 ps slew limit at SS, worst ``u_entries/_07310_/B1`` at
382.6 ps. Placement-stage repair had met the limit on estimated wires, and the
routed wires of two nets loaded their drivers more than the estimate. The ECO
round (``make eco-dts_scoreboard``, ``flow/scripts/eco_route.tcl``) repairs them
on the routed database and writes the variant ``eco`` beside ``base``.

The round
---------

The round reads ``base/6_final.odb`` with its SDC and the extracted SPEF at the
slow and the fast corner. It takes the fillers out, opens an incremental global
route, buffers any output port driven straight from logic (none here), and runs
``repair_design`` with a 10% slew and capacitance margin, then
``repair_timing`` for setup (15 ps) and hold (5 ps, keeping 15 ps of setup).
Every cell that the edits left alone is locked for ``detailed_placement``.
Nets whose pins changed or moved lose their wires, and
``global_route -end_incremental`` gives them new guides. The final report and
the GDS step then run in the ``eco`` variant without remaking earlier stages.

Repair found the two nets, one endpoint under the setup margin and one under
the hold margin::

   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
   [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
   [INFO RSZ-0046] Found 1 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco_route: 3 cells added, 1 resized or swapped, 0 removed, 18296 locked
   eco_route: 0 cells moved from their routed places
   eco_route: 6 changed nets, 3 of them new
   eco_route: 4 places touched, 77 neighbouring nets routed again

Routing only the changed nets
-----------------------------

A plain ``detailed_route`` on the routed database routes the whole block again.
Track assignment took every net (``Done with 89325 vertical wires``), and its
first iteration ran at the pace of the original route, which took 75 minutes on
6 threads. That run was stopped.

The round therefore holds every unchanged net as a special net whose wires are
copied into special wires, so that the router keeps them as obstacles. The
path iterator does not return the router's patches, so they are read from the
wire encoding (32,525 patches here). Three faults had to be cleared on the way:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - Held nets special, ordinary wires and guides kept
     - ``[ERROR DRT-0218] Guide is not connected to design`` for every held net
   * - Guides set aside, ordinary wires kept
     - segmentation fault in the second iteration
   * - Wires copied to special wires and detached, held pins special
     - routed to 0 violations, then a segmentation fault in
       ``odb::dbITerm::setAccessPoint`` while the router wrote its access points
   * - As above, with ``-no_pin_access``
     - aborted, since the new cells have no access points
   * - As above, with the first route's access points dropped first
     - routed and written

With the held pins special, pin access covered only the nets being routed and
took 3 s instead of 170 s. The first round (eco-4, routing only the six changed
nets) went from 122 violations to none in four iterations and took 4.2
minutes. The slice then showed that a held wire next to a new cell or a changed
port can leave a marker that no iteration mends (``runs/eco-dts_slice.rst``), so
the round now also routes again every unchanged net with a wire on M1 to M3
within 0.2 um of an added, resized or moved cell or a changed port. The last
scoreboard round (eco-5) routed 77 such nets besides the six changed ones::

   [INFO DRT-0199]   Number of violations = 686.
   [INFO DRT-0199]   Number of violations = 127.
   [INFO DRT-0199]   Number of violations = 98.
   [INFO DRT-0199]   Number of violations = 20.
   [INFO DRT-0199]   Number of violations = 20.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   eco_route: done in 20.4 minutes

A comparison of the NETS sections of both DEF files found 71 nets routed
differently and 3 new, and every other net unchanged. No signal wire lies
above M5. After routing the held nets get back their own wires and guides.

The closure stage in the final report then read::

   eco_close: start setup 15.7 ps, hold 6.4 ps
   eco_close: 0 cells swapped to a higher threshold on hold paths
   eco_close: final LVT 5944, RVT 6317, SLVT 6039

Results
-------

The whole ``make eco-dts_scoreboard`` (eco-5) took 23.5 minutes with 4
threads, of which the round itself took 20.4 minutes. Figures are from
``signoff run --only timing,electrical`` (5 minutes) on a copy of the
configuration that points at the ``eco`` variant. eco-4, with the same repairs
and only the six changed nets routed, had given +8.5 ps of setup and +8.6 ps of
hold with no slew miss.

.. list-table::
   :header-rows: 1

   * - Figure
     - base (final-1)
     - eco
   * - Slew over 320 ps at SS
     - 32 pins, worst 382.6 ps
     - none
   * - Slew over the limit at TT and FF
     - 25 pins each
     - none
   * - Setup slack, func, SS
     - +8.7 ps
     - +10.7 ps
   * - Hold slack, FF
     - +4.0 ps
     - +8.6 ps
   * - Setup slack, shift, SS
     - +4,471 ps
     - +4,471 ps
   * - Clock skew, latency
     - 46.0 ps, 325.7 ps
     - 45.9 ps, 326.1 ps
   * - Cells (without fill and taps)
     - 18,297
     - 18,300

Still open
----------

``signoff run --only drc`` (7 minutes) on eco-5 fails on corner-to-corner
spacing, in rules of which the base's last DRC run shows no marker::

   fail rule/M2.S.6: 26 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (60.37, 23.12) ... and 23 more; stock blocks have none
   fail rule/M3.S.6: 38 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (128.30, 55.95) ... and 35 more; stock blocks have none

The router ended without a marker. A match of each marker against the wires
of the final DEF (same layer, within 60 nm) put all 64 between a rerouted net
and a held one, and none between two held nets, so the router does not hold
corner spacing against the special wires that stand in for the held nets.
eco-4, with six nets rerouted, was not run through the deck. Until this is
mended (for example by one more detailed route of the rerouted nets with the
held wires as ordinary wires, or by holding them as obstructions on the
rerouted nets' layers), the round is not clean at DRC, and base stays the
scoreboard's layout.

The electrical check fails only because its pending row
(``dts_scoreboard:electrical:slew/*``) covers nothing on eco-5. The routing,
placement and grid checks were not run on eco-5, and neither was the whole
sign-off run. The gate-level simulation was not run on it.
