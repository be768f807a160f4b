Global route of dts_slice
=========================

The slice's first global route (grt-1, on place-4) did not converge: every
overflowing edge lay within 10 um of the north edge, under the 732 lane-bus
pins. This record follows the pin zone through three more placements.

Lane pin zone of 35%
--------------------

With ``LANE_PIN_SHARE`` at 0.35 the lane pins had 29 um of the north edge,
one track apart. Global routing ran its 30 extra iterations twice (the second
time without the clock's spacing rule) and was stopped. The congestion report
of iteration 25 put all 301 overflowing edges at y 200 to 209 um and x 50 to
75 um, horizontal congestion on M2 and M4 among ``lb_data`` nets.

Lane pin zone of 60%
--------------------

The zone was widened to the east 60% of the edge (51 um), which still clears
the scoreboard at the top (slice 0's zone starts at 137.7 um, the scoreboard
ends at 133.0 um). A placement blockage with a density limit of 50% covers the
top 8.64 um under the zone during global placement. The detailed placer then
stopped on its own row check, which counted the tap and edge cells under the
blockage::

   [WARNING DPL-0004] Placed in rows check failed (65).
   [ERROR DPL-0033] detailed placement checks failed.

``release_blockages.tcl`` now removes the partial blockage ahead of detailed
placement. The clock tree (cts-3) left hold at -4.6 ps before global routing.
Global routing (grt-2) then ended with 63 overflowing edges and failed::

   M3              495506        230355           46.49%             0 /  4 / 28
   M5              364519         55288           15.17%             0 /  3 / 33
   Total          1584443        451654           28.51%             2 /  7 / 63
   [ERROR GRT-0116] Global routing finished with congestion.

The slice as a whole used 29% of its tracks, and the overflow sat at x 30 to
40 um, the west end of the zone. A third route (grt-3) lowered the layer
adjustment in a 13 um band under the north edge. It made the overflow worse
(357 at iteration 20 against 62), because a region adjustment reduces capacity
on top of the layer's, and was stopped.

Pins three tracks apart
-----------------------

A count of the lane pins of the placed database in 5 um bins showed the cause:
the pin placer had put 243 of them between x 35 and 40 um and none east of
65 um, next to the queue logic that they feed. With a minimum distance of three
tracks (``PLACE_PINS_ARGS`` of the slice) the zone holds 472 M3 and 354 M5
places for 732 pins, and the placer spread them evenly, 80 or 81 pins in each
5 um bin from 35 to 80 um.

.. list-table::
   :header-rows: 1

   * - Run
     - Lane pins
     - Overflow at the end
     - Result
   * - grt-1 (place-4)
     - 35%, one track
     - not converged
     - stopped
   * - grt-2 (place-6)
     - 60%, one track
     - 63 edges (M3 28, M4 2, M5 33)
     - failed
   * - grt-3 (place-6)
     - 60%, one track, lower capacity under the edge
     - 357 at iteration 20
     - stopped
   * - grt-4 (place-7)
     - 60%, three tracks
     - 0, 29.0% of tracks used
     - passed, setup +0.009 ps at SS after repair

Clock tree, detailed route and closure
--------------------------------------

The slice was then taken to GDS from place-7 (run final-1).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Clock tree (cts-4)
     - 13,308 hold endpoints repaired (+8.8% area), setup +0.2 ps, hold +0.85 ps
   * - Global route (grt-4)
     - no overflow, 29.0% of tracks, setup +0.009 ps, hold +10.0 ps after 363 buffers
   * - Detailed route (route-1)
     - 12,334 markers after the first pass, 1,488 after the second, none after the
       last, 144 minutes on 7 threads beside two other runs
   * - Closure, extracted (final-1)
     - start: setup -0.5 ps, hold -1.6 ps; SLVT 4,688 of 42,743 cells (11.0%), so
       no swap; 103 cells one threshold up on hold paths; end: setup -0.5 ps,
       hold 0.0 ps

The slice's clock tree ran before ``cts_attach.tcl`` took the spacing rule off
the clock port's net, and its detailed route still ended without a marker.

Rebuild on a new machine (final-2)
----------------------------------

The slice was built again from the committed files, through every stage in one
pass on 7 threads beside the scoreboard and the top (3 hours 27 minutes to its
views from the final database). Up to the clock tree it repeated final-1
exactly (13,308 hold endpoints repaired, setup +0.2 ps, hold +0.85 ps). Global
route's repair then differed (242 hold buffers against 363), and the layouts
part from there.

.. list-table::
   :header-rows: 1

   * - Figure
     - final-1
     - final-2
   * - Cells placed
     - 42,743
     - 42,710
   * - Global route
     - no overflow, 29.0% of tracks
     - no overflow, 28.9% of tracks, 15 minutes
   * - Detailed route
     - 12,334 markers after the first pass, none after the last, 144 minutes
     - 13,057 markers after the first pass, 1,531 after the second, none after the last, 156 minutes
   * - Closure (extracted), start and end
     - setup -0.5 / -0.5 ps, hold -1.6 / 0.0 ps
     - setup -14.1 / -14.1 ps, hold -4.9 / +0.7 ps; no SLVT swap (4,685 of 42,710), 34 cells up on hold paths
   * - Sign-off setup at SS
     - -5.1 ps, 2 endpoints
     - -14.1 ps, ``g_lane[3].u_queue/issue_ptr[0]`` to ``s2_data[118]``, 6 of 19,228 endpoints
   * - Sign-off hold at FF
     - -0.015 ps, 1 endpoint
     - met
   * - Slew over 320 ps
     - none
     - 34 pins at SS, 11 at TT, 40 at FF, worst 337.6 ps at SS
   * - Scan outputs without a port buffer
     - 4
     - 4

The setup miss and the slew misses stand in ``signoff/pending`` under final-2.

Closure swaps on the routed slice (final-3)
-------------------------------------------

The closure stage (``flow/scripts/eco_close.tcl``) swapped cells to a lower
threshold only to keep the SLVT share, and to a higher one on hold paths. It
now also swaps the cells of every path that misses setup to SLVT, in up to four
rounds, and the drivers of pins over their slew limit. Each swap keeps the
footprint, so the routing stays, and it is kept only while the cell's hold
slack keeps its 10 ps margin and the block's worst setup slack gets no worse.
The final report was run again on the routed, filled database of final-2
(``make report-dts_slice``)::

   eco_close: after the hold swaps setup -14.1 ps, hold 0.7 ps
   eco_close: round 1 swapped 17 cells on setup paths
   eco_close: after the setup swaps setup 0.0 ps, hold 0.7 ps
   eco_close: 40 pins over their slew limit, 0 drivers swapped to SLVT
   eco_close: final LVT 15048, RVT 22963, SLVT 4699

Every driver of the 40 slew pins either has no SLVT twin or would lose its hold
margin, so no slew swap was kept. The step that undoes a whole step's swaps
when setup ends worse was added after this run, and would not have acted,
since both steps left setup as good as or better than before.

.. list-table::
   :header-rows: 1

   * - Figure
     - final-2
     - final-3
   * - Sign-off setup at SS
     - -14.1 ps, 6 of 19,228 endpoints
     - +0.02 ps
   * - Sign-off hold at FF
     - +1.8 ps
     - +1.8 ps
   * - Slew over 320 ps
     - 34 pins at SS, 11 at TT, 40 at FF, worst 337.6 ps at SS
     - 12 pins at SS, 11 at TT, 40 at FF, worst 335.7 ps at FF
   * - SLVT share
     - 11.0%
     - 11.0%

The whole run on final-3 (``signoff run signoff/dts_slice.toml -j 3 --record``)
left only the electrical check open, on slew and on the scan outputs' port
buffers::

   SIGNOFF OPEN dts_slice (not signed off): 26 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup is met by 0.02 ps, which leaves no margin for flat timing. The views were written again from final-3 for
the top.
