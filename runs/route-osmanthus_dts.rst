Clock tree and global route of osmanthus_dts
============================================

The frozen top was placed and given its clock tree on the partitions' views
from their clock trees (``ABSTRACT_FROM=4_cts``), since the partitions were
still in detailed routing (run place-6, cts-1, grt-1, database kept in
``build/flow/top-attempt1``).

The tree
--------

The partitions' clock pins stay on the tree (only SRAM clock pins are taken
off), and the tree builder allows for the insertion delay in their views. It
hung the partitions about 250 ps ahead of the top's registers and added a chain
of 18 BUFx24 delay buffers to the register branch. A hold path into slice 1 at
FF shows the two arrivals::

   19.39  296.50 ^ u_slice1/clk (dts_slice)
   ...
    0.21  541.98 ^ g_lane[2].u_frontend/kept_tile_h[1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)

Setup repair after the tree ended at -109.1 ps on nine endpoints, all at the
scoreboard's ``cpl_ready`` pin from the top's ``cpl_ready`` port. Hold repair
started from 15,777 endpoints and -226.4 ps and left -104.0 ps on scan inputs
of top flops (``u_tlb/entry_valid[4]``, SI pin), where chains hop between
branches of the register tree.

Global route
------------

Global routing overflowed and was stopped at extra iteration 21. The
congestion reports put 285 of 401 overflowing edges at x 0 to 40 um and 318 at
y 220 to 240 um, the scoreboard's south-west corner, among the completion
record nets (``cpl_record``, 1,065 mentions) and the descriptor write data
(``dw_data``, 354). The scoreboard stood flush with the west edge, so the
output buffers of its 176 completion ports found no rows beside it and were
placed under it::

   buffers 176 y from 223.02 to 228.69, median 227.34   (scoreboard from y 231.12)

Every completion net then ran down from the scoreboard's west pins and back up
to its port.

Fix
---

The floorplan now leaves a 4.32 um strip of rows between the scoreboard and the
west edge, which keeps its east edge (137.3 um) west of slice 0's lane pins
(137.7 um). In the next placement (place-7) the buffers stand beside the
scoreboard, at y 231.4 to 277.6 um, and placed setup at SS is WNS 0.0 ps. The
flow SDC also gives ``scan_en`` ten core cycles and drops its check to the
pclk flops, which had drawn setup repair to the enable's tree (-363.8 ps at
the bridge's SE pins).

.. list-table::
   :header-rows: 1

   * - Run
     - Scoreboard
     - Completion buffers
     - Global route
   * - grt-1 (place-6)
     - flush with the west edge
     - under the scoreboard, y 223 to 229 um
     - 858 overflow at iteration 20, stopped
   * - place-7, cts-2, grt-2
     - 4.32 um strip of rows to the west
     - beside it, y 231 to 278 um
     - no overflow, 14.0% of tracks (M7 2.8%)

The second tree (cts-2) again left setup at the scoreboard's ``cpl_ready`` pin
(-73.7 ps, nine endpoints) and hold on scan inputs of top flops (-66.4 ps,
``g_lane[1].u_lane_bus/lb_data[48]``, SI pin) after repair.

The third tree
--------------

The second tree's registers spread from 392 to 557 ps at FF. The tree builder
had put the clock gates and the partition pins on one macro tree, clustered
four within 418 um (sink wires of 365 um on average), and matched the
partitions' insertion with 18 BUFx24 delay buffers ahead of the register
branch::

   [INFO CTS-0011]  Clock net "clk" for macros has 125 sinks.
   [INFO CTS-0101]  Average sink wire length 364.81 um

Global routing of that tree (grt-2) then read setup at -416.7 ps on 1,384
endpoints, on paths that met after the tree. One of them runs through a
placement buffer whose net spans 24 um and reads as 515 ps::

   24   22.4   91.8  515.3 2123.9 v g_lane[2].u_xlate/place9965/Y (BUFx5_ASAP7_75t_L)

Timing repair on those estimates went from -416.7 to -286.7 ps in its first 70
iterations. It was stopped there.

The third tree (cts-3, commit c488041) takes the partition pins off before the
tree is built, clusters the clock gates eight within 50 um, and gives the
partitions a buffered trunk of their own from the clk port. Delay buffers line
up each partition's mean insertion from its view with the registers' mean
arrival at SS::

   cts_attach: round 2, u_scoreboard registers at 688.4 ps at SS
   cts_attach: round 2, u_slice3 registers at 634.2 ps at SS
   cts_attach: round 2, top registers at 698.4 ps at SS, target 698.4 ps
   cts_attach: round 2, 3 delay buffers ahead of u_slice3

Global routing no longer repairs on its own estimates
(``SKIP_INCREMENTAL_REPAIR``). The closure stage works on extracted
parasitics.

.. list-table::
   :header-rows: 1

   * - Figure (after the tree's repair)
     - cts-2
     - cts-3
   * - Top registers at SS, min / mean / max
     - not measured
     - 644 / 698 / 752 ps
   * - Top registers at FF, min / max
     - 392 / 557 ps
     - 404 / 493 ps
   * - Partition registers at SS (pin plus view insertion)
     - not measured
     - 686 to 707 ps
   * - Setup at SS after repair
     - -73.7 ps, 9 endpoints
     - -19.8 ps, 5 endpoints (all at ``u_scoreboard/cpl_ready``)
   * - Hold endpoints before repair, worst
     - 15,586, -125.9 ps
     - 13,451, -111.7 ps
   * - Hold at FF after repair
     - -66.4 ps
     - -54.6 ps on scan inputs, TNS -2,153.8 ps

The hold misses left after repair are scan-input hops from a flop on the
register branch to a flop behind a clock gate, about 95 ps later at FF
(``g_lane[1].u_xlate/lookup_vpn[14]`` at 396 ps to
``g_lane[3].u_xlate/st_seq[11]`` at 492 ps). Hold repair stops there with
RSZ-0064.

Global and detailed route of the third tree
-------------------------------------------

Global routing of cts-3 (grt-3) ended without overflow, with 13.9% of the
tracks used and 1,034,725 um of wire::

   Total         10782536       1493925           13.86%             0 /  0 /  0

The layout of the tree stage (``runs/osmanthus_dts-4_cts.png``) shows why the
top routes slowly. Its cells sit in the north strip between the scoreboard and
x = 370 um and in a band along the slices' north edges, where every lane pin
of the slices and the scoreboard's ports land. The west column below the
scoreboard and the strip's east end hold almost nothing.

Detailed routing (route-3, 8 threads) began with 36,254 violations after its
first iteration, which took 80 minutes beside CI, mostly M2 end-of-line
keep-out, shorts and spacing on M2 to M4::

   [INFO DRT-0199]   Number of violations = 36254.
   eolKeepOut           0   7429      0   1717      0   2066      0    195      0    237      0      0
   Short                0   3511    161   1189     20   1101     34    206     15    179      0    199

Its second iteration ended at 7,562 violations after 113 minutes, and the
third was at 6,472 half-way through when this pass ended.

A trial at a lower placement density
------------------------------------

To spread the top's cells over more of the free core, a trial variant
(``FLOW_VARIANT=spread``, ``PLACE_DENSITY=0.35``, tree stage of commit
452ad9c with the hold mend) was placed from the same floorplan. Its placed
setup at SS read -36.2 ps (TNS -150.1 ps), against 0.0 ps at the default 0.6.
After its tree, setup repair stopped at -174.7 ps on 17 endpoints, the worst
at a clock-gate enable in lane 3's translation stage
(``g_lane[3].u_xlate/_1803_/ENA``), against -19.8 ps for cts-3. Hold repair
again stopped with RSZ-0064, and the tree stage's hold mend then placed 738 HB4
cells in three rounds with no pin refused for setup::

   hold_mend: round 1, 722 delay cells at pins under 10 ps of hold at FF
   hold_mend: round 2, 16 delay cells at pins under 10 ps of hold at FF
   hold_mend: 738 delay cells, 0 pins left for lack of setup slack

Its global and
detailed routes were not run in this pass, so its effect on routing is not
known yet.
