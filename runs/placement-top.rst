First placement of the top
==========================

The top was synthesized and placed on the placed abstracts of both partitions
(``SB_DEPTH`` 256 at the time). The outline came out at 498.1 x 311.0 um (1.6:1),
because the partitions are larger than planned: the slice is 86.0 x 211.7 um and
the scoreboard 146.9 x 74.5 um. The west column is 115.6 um wide. The floorplan
check passed: pins on their edges, partitions fixed on the grid, no cell in a
keep-out, chains 20 to 23 on ``clk`` (2,774, 2,774, 2,774 and 2,771 flops) and
chain 24 on ``pclk`` (317 flops).

::

   Placed timing: placed setup at SS: WNS -2758.2 ps, TNS -6746656.7 ps
   Startpoint: cpl_ready (input port clocked by clk)
   Endpoint: u_scoreboard (rising edge-triggered flip-flop clocked by clk)
                        -2780.3 -1917.3   macro clock tree delay

The figure is not a timing result. ``write_timing_model`` had written
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of 2,780 to 5,116 ps into
the partition views, because before the partition's own tree it times the bare
clock net, about 3,500 sinks behind the port's BUFx2 driver. Clearing the port
driver with ``set_drive 0`` and ``set_ideal_network`` changed nothing, since
OpenSTA keeps the driving cell.

The fix is in ``flow/scripts/abstract.tcl``: the two insertion arcs are removed
from each view after it is written, and the pin arcs, which are relative to an
ideal internal clock, stay. A standalone run of that step on the scoreboard's
slow view removed exactly the two groups (1,551 timing groups before, 1,549
after). The top has not been placed again on corrected views, so no placed top
timing is available yet. Its worst paths other than the partition pins were
within 1.1 ps of closure (``scan_en`` to ``u_apb_bridge/staging``, a flow-only
path because scan_en is held by case analysis in both sign-off modes).
