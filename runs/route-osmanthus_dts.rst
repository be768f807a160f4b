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
``g_lane[1].u_lane_bus/lb_data[48]``, SI pin) after repair. Its detailed
route, GDS and whole sign-off run are not yet done.
