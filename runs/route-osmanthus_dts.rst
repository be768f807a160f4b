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

The M7 shorts of route-3
------------------------

Of route-3's shorts, 189 to 199 on M7 stayed through every iteration. They
all lay on top-level pins. The pin placer had put 634 pins on M7, 189 of them
inside the M7 reservation bands, which it does not see as obstructions, so no
route could reach them without a short. The vertical pins now go on M5 only
(``IO_PLACER_V = M5`` in ``flow/osmanthus_dts.mk``). A placement with that
setting had no pin on M7.

Placement density and global-route capacity
-------------------------------------------

Two placements of the same floorplan with M5 pins, at the platform's density
of 0.6 and at 0.45, were taken through the tree and into global routing, both
on 6 threads. Their databases were lost with the machine they ran on, so only
the figures seen in their logs remain:

.. list-table::
   :header-rows: 1

   * - Figure
     - density 0.6
     - density 0.45
   * - Placed setup at SS
     - WNS 0.0 ps
     - WNS 0.0 ps
   * - Top registers at SS, mean
     - 708.9 ps
     - 701.4 ps
   * - Setup after the tree's repair
     - -11.45 ps (``u_slice1/m_axi_awready``)
     - -11.18 ps (``u_slice0/m_axi_wready``)
   * - Hold mend
     - 525 delay cells, 15 pins refused
     - 568 delay cells
   * - Global route at the platform's 0.25 adjustment
     - about 26 gcells over after 30 extra iterations, stopped
     - 9 to 14 gcells over after 30 extra iterations and a restart (GRT-0273), not finished

The overflow lay in the horizontal traffic between the west column (the APB,
TLB and scan pins and about 270 hold cells in the 11 um channel) and the north
strip, through the channel between the scoreboard and slice 0 and across
slice 0 on M6. At 0.6 the north strip's cells packed at its west end; at 0.45
they spread over its length. The upper layers carry little elsewhere, so
``flow/scripts/grt_top.tcl`` now leaves M4 to M7 an adjustment of 0.10 and
keeps 0.25 on M2 and M3 for pin access, and the flow places at 0.45.

Fourth build on a new machine
-----------------------------

Every level was rebuilt from the committed files on a new machine. The
scoreboard (6 threads) and the slice (7 threads) went through in parallel,
writing views at each stage, and the top followed on 4 threads through global
route and 8 for detailed route.

The first attempt failed in the tree stage. The top had been synthesized,
floorplanned and placed while the slice's only views came from its floorplan,
whose LEF has no pin shapes, since a partition's pins are placed with its
cells. The top's database keeps the LEF masters that it read, so at the tree
stage the slices' clock pins had no position. The partition trunk then got a
single buffer, the slices' registers read 1.7 to 2.2 ns at SS, and the
delay chains that were to line them up could not be legalized::

   cts_attach: partition clock trunk of 1 buffers
   cts_attach: round 1, u_slice3 registers at 2170.6 ps at SS
   cts_attach: round 1, 68 delay buffers ahead of the register tree
   [ERROR DPL-0036] Detailed placement failed.

The top was built again from its synthesized netlist (``1_synth`` onwards) on
the partitions' views from their trees (``ABSTRACT_FROM=4_cts``), which have
their pins. The Makefile now says that the floorplan's views serve the top's
synthesis and early check only.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - place-8 (density 0.45, 4 threads)
     - placed setup at SS WNS 0.0 ps
   * - cts-4
     - trunk of 6 buffers; top registers at 780.0 ps at SS, partitions 721.7 to 780.2 ps (views from the partitions' trees)
   * - cts-4, setup repair
     - 208 endpoints, ended at -44.6 ps on 26 (``g_lane[2].u_xlate/_1803_/ENA``), RSZ-0062
   * - cts-4, hold repair
     - 13,629 endpoints at -100.6 ps before repair, RSZ-0064; hold mend 611 delay cells, 48 pins refused for lack of setup slack
   * - grt-4 (4 threads, 45 minutes)
     - one gcell over after 30 extra iterations; 36 track units over after layer assignment (M4 21, M6 14, M5 1); 12.7% of tracks used, 1,007,601 um

The overflow went from 264 gcells at extra iteration 5 to 89 at 10, 4 at 15
and one from 20 on::

   violation type: Vertical congestion
   	srcs: net:g_lane\[3\].u_xlate/net13525
   	comment: capacity:0 usage:1 overflow:1
   	bbox = (129.3900, 230.8500) - (129.9600, 231.4200) on Layer -

That gcell straddles the scoreboard's south edge, where the macro takes every
vertical track, and the net reaches one of its pins there. Global routing
stops with GRT-0116 on any overflow, so the top's flow now passes
``-allow_congestion`` and leaves the rest to the detailed router. Taking the
database that the failing run wrote (``5_1_grt-failed.odb``) as the global
route did not serve: it holds no routes, and detailed routing stopped at once
(``Global routing failed``). Global routing was therefore run again with the
flag (grt-5, 4 threads, 33 minutes). Its 2D route kept the same gcell over at
extra iteration 30, and its final report after layer assignment had none::

   M6             2137099        216908           10.15%             0 /  0 /  0
   M7             2091237         40123            1.92%             0 /  0 /  0
   Total         12078259       1500588           12.42%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 992901 um

The antenna check after it found no net or pin violation.

Against the tree stage's own repair, a timing report on the tree's database
with the scoreboard's final views and the slice's views from its tree read
setup at -197.3 ps (``u_scoreboard/cpl_ready``) and -123.6 ps between top
registers of lane 1's FIFO, with hold TNS -29.6 ns at FF. That report read the
written SDC, not the flow's own after-tree constraints, and mixed the
partitions' views, so it is no sign-off figure; it says that the tree was
lined up to views whose insertion the routed partitions no longer have. The
closure stage on the routed top works on the final views.

Detailed route of the fourth build
----------------------------------

Detailed routing (route-4, 11 threads) reached 15,547 violations half-way
through its first iteration in 26 minutes, with 16.4 GB in use. The kernel
then killed it for lack of memory, while both partitions' sign-off runs and
two ECO rounds ran beside it::

   Out of memory: Killed process 2977 (openroad.bin) total-vm:18322488kB, anon-rss:17591096kB

It was started again from the same global route on 11 threads. The slice's
final view puts its registers at 381.9 ps at SS (mean of its clock-tree arcs),
against 417.8 ps in the view from its tree that cts-4 lined up to, so the
slices now clock about 36 ps earlier than the top's registers. Timing of the
routed top is therefore to be judged on the final views, in the closure stage
and in sign-off.

The restarted route's first iteration ended after 53 minutes (beside CI) at
29,687 violations, against 36,254 for route-3. Shorts on M7 fell from 199 to
2, which bears out the move of the pins to M5. Most of the rest are end-of-line
keep-out, rechecks and shorts on M2, as in route-3::

   [INFO DRT-0199]   Number of violations = 29687.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0   2994    126    855     17   1382     49    217     20    158      4      2
   eolKeepOut           0   6564      0   1082      0   1548      0    177      0     51      0      0
   [INFO DRT-0267] cpu time = 08:36:10, elapsed time = 00:53:16, memory = 17911.67 (MB), peak = 20211.43 (MB)

The route was still in its second iteration when the pass ended. In the next
pass it was started once more from the same global route, on 12 threads with
nothing else of size beside it, and ran to the end in 3 hours 52 minutes at a
peak of 22.3 GB. The first iteration repeated the 29,687 violations exactly.

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8 (stubborn tiles)
   * - Violations
     - 29,687
     - 5,279
     - 3,644
     - 180
     - 62
     - 32
     - 18
     - 18
     - 0
   * - Minutes
     - 41
     - 65
     - 49
     - 25
     - 6
     - 10
     - 5
     - 4
     - 20

The 18 violations that stood through iterations 6 and 7 lay at the
scoreboard's south edge, among the ``dw_data`` pins at x 120 um and the APB
bridge's staging registers and a supply strap at x 111 to 127 um, which is the
gcell that global routing had left over::

   violation type: Short
   	srcs: net:dw_data\[196\] net:dw_data\[250\]
   	bbox = (120.5950, 231.0300) - (120.7310, 231.0480) on Layer M2
   violation type: Short
   	srcs: net:dw_data\[7\] net:VDD
   	bbox = (127.0080, 227.0830) - (127.0170, 227.0870) on Layer M3

The stubborn-tiles iteration cleared them::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   Total wire length = 860282 um.
   Total number of vias = 804336.

Final report and GDS (final-1)
------------------------------

The closure stage ran on the routed top with the partitions' final views
(the slice's final-3, the scoreboard's eco-10)::

   eco_close: start setup -415.7 ps, hold -267.8 ps
   eco_close: 3509 cells swapped to a higher threshold on hold paths
   eco_close: after the hold swaps setup -415.6 ps, hold -266.4 ps
   eco_close: round 4 swapped 34 cells on setup paths
   eco_close: after the setup swaps setup -415.6 ps, hold -266.4 ps
   eco_close: 527 pins over their slew limit, 171 drivers swapped to SLVT
   eco_close: slew swaps undone, setup -1757.4 ps against -415.6 ps before them
   eco_close: after the slew swaps setup -1757.3 ps, hold -266.4 ps

The 440 setup swaps in four rounds did not move the worst slack, because the
worst paths are set by the clock tree (below). The slew step's figure of
-1,757 ps stayed after every one of its swaps had been undone, so it comes from
the session's timing after the step's own slew report, not from the database.
Its cause was not found. Sign-off, in fresh sessions, read setup at -415.6 ps
on that database. A first attempt at this stage, before the undo step, was
stopped, and the stage was run again (``do-6_report do-gds``, 12 threads).

The worst setup path runs from a register behind lane 2's translation clock
gates to the enable of another of its clock gates. The launching register's
clock arrives 576 ps after the gate's own::

   1059.9 1059.9   clock network delay (propagated)
          1059.9 ^ g_lane[2].u_xlate/stage_valid$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
   ...
    484.4 1372.4   clock network delay (propagated)
          1394.4 ^ g_lane[2].u_xlate/_1803_/CLK (ICGx1_ASAP7_75t_R)
          -415.7   slack (VIOLATED)

The worst hold path runs from the scoreboard into the top's ``retire_seq_q``,
whose clock arrives at 772.8 ps at FF against 225.7 ps at the scoreboard's
clock pin::

    225.7  225.7   clock network delay (propagated)
    242.1  467.8 v u_scoreboard/retire_seq[15] (dts_scoreboard)
          520.4   data arrival time
    772.8  772.8   clock network delay (propagated)
          -267.8   slack (VIOLATED)

``scripts/targets.sh`` on final-1 puts the top's own registers between 400.0
and 1,015.8 ps at SS (mean 812.8 ps, skew 615.8 ps over 11,907 registers), and
the partitions' clock pins at 400.0 to 472.0 ps. The tree stage had the
registers at about 780 ps with the setup miss at the same clock-gate enable at
-44.6 ps, on placement estimates. The spread at the registers is the tree's,
and the late register of the worst path sits behind a clock gate. How the
spread divides between gated and free branches has not been measured. A new tree, with the gated
branches balanced against the free ones and the partitions' clock pins lined
up to their final views, is the next step for the top.

Sign-off (final-1)
------------------

The top's first whole run (``signoff run signoff/osmanthus_dts.toml -j 8
--record``, with ``patience = 3``) was stopped in its DRC by the end of a pass,
and a second one, on the same layout and configuration (commit 3790771), ran
to its end in 1 hour 54 minutes, 1 hour 53 minutes of it DRC::

   FAIL  drc          3 of 4 items passed, 6796 s
           fail pending/*: nothing fails under the pending row osmanthus_dts:drc: remove the row
           note: the deck ran on 304 of the die's 1519 windows; --seed draws others
           note: 118978 markers lie in 21 rules that stock blocks break too, and are not judged
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row osmanthus_dts:record: remove the row
   SIGNOFF FAIL osmanthus_dts (not signed off): 20 passed; failed: drc, record; open: size, macros, ir, lvs, slack, clocks, electrical, levels

DRC found no judged marker, and the run wrote its row to ``runs/signoff.csv``.
The two failures are the pending rows that the first run's end had left for
those two checks, so every real miss of the run is on the pending list, and
the verdict would be OPEN without the two rows, which are now removed. The
checks that passed: lock, design, bench, coverage, mutants, gatesim, equiv,
rtl, placement, structure, crossings, grid, routing, power, parasitics,
corners, sdc, constrained, exceptions, drc and goals. The open ones, each in
``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup -415.6 ps at SS (1,647 endpoints), hold -266.4 ps at FF (3,367
       endpoints), output hold -33.9 ps at FF
   * - clocks
     - port skew 152.0 ps at SS against 44.4 ps (3,438 of 4,832 port
       registers), clock slew 250.3 ps at TT against 60 ps (228 pins)
   * - electrical
     - slew over 320 ps on 533 pins at SS (worst 737.8 ps), capacitance over
       its limit on 35 pins (worst 115.0 fF against 92.16 fF)
   * - ir
     - 18.70% (130.9 mV) on VSS and 16.73% (117 mV) on VDD against 2%, worst
       at slice 3's middle, at 231.2 mW in all
   * - lvs
     - 3 shorts: ``apb_pwdata[30]`` to ``clknet_1_0_0_clk_regs``,
       ``delaynet_40_clk`` and ``delaynet_41_clk``; ``bus_data[456]`` to
       ``net12440``; ``net11343`` to ``net12447``
   * - macros
     - each partition's final LEF differs from the one from its clock tree, on
       which the top was built, in 11 items, the first the implant layers'
       obstructions
   * - size
     - 50,651 cells against 42,000

The detailed router reported no violation, so the three shorts are to be
found in the GDS, where the partitions' own layouts are merged in. Three of
the nets end on slice pins (``lb_addr[11]``, ``lb_addr[13]``,
``lb_data[456]``), and the partitions that the top was built on differ from
the final ones where it matters. The pins are the same in both (all 1,117 of
the slice compared), but the obstructions on M1 to M5 have grown. The slice's
LEF from its clock tree obstructs x = 0.540 to 84.120 um of a slice 84.941 um
wide, the final one up to 84.413 um; the scoreboard's obstructs y = 0 to
65.633 um of 66.932 um, the final one up to 66.245 um. The top's router could
use M1 to M5 in those strips along the slices' east edges and the
scoreboard's north edge, where the final layouts have metal of their own, so
the top's wires meet the partitions' there in the merged GDS. Which strip each
short lies in was not located. The next build places the top on the final
views, which also settles the macros check.

In the first run the structure and crossings checks had failed on the
configuration, not the design: ``apb_pready``, which is always high by the
interface, was not listed as a constant output, the burst fields' entry named
partition outputs that the top does not drive, and the crossings named the APB
reset and the core-ready level by nets rather than by the synchronizers'
registers, and the command registers where the held copies now cross. The
mended configuration (commit f0dfea9) passed both in the second run.

The mutants check passed at its bar, with three survivors noted: the echo
synchronizer's output stuck at 0, a slice drain's ``push_cleared`` stuck at 0,
and ``access_valid`` stuck at 1 in the APB error term. The bench now catches
the second (``runs/mutants-ci.rst``, "Streamed lines on the top").

The ir check of the second run reads far more than the first run's 4.08% over
the scoreboard, on the same database and configuration. Its worst points are
the middles of the four slices (109.7 to 130.9 mV on VSS), and the scoreboard
reads 28.9 mV. The solver's branch currents (``ir/VSS.current.csv``) show
where the slices' current enters the top's grid: inside slice 3, every
segment that carries over 1 mA lies between y = 106.7 and 110.6 um, on the M6
strap across the slice's middle and the M7 and M8 straps above it, with up to
13.9 mA in one M8 segment. A slice's current (about 68 mA at the 47.7 mW of
its own run) is thus fed in along one row, not over the length of the 17 M5
straps that form each of its supply pins.
The scoreboard's own worst point reads 28.9 mV here, and the first run's
worst, over the scoreboard, read 28.6 mV, so the two runs differ in the
slices' current. In this run the ir step gave each slice 47.7 mW and the
scoreboard 14.5 mW, their own runs' figures (``ir/VSS.tcl``), while the power
check's table lists the five partitions at 0 W. How far the row feed differs from a slice's real draw, and
why the first run showed no drop at the slices, has not been worked out; the
figure stands in ``signoff/pending`` as printed.

The tree of final-1, net by net
-------------------------------

The routed tree was read net by net at SS on final-1's own parasitics
(``6_final.spef``), with the partitions' final views. At the placement of
cts-4, 129 clock gates drive 11,441 of the top's 11,907 registers, and one
gate's registers spread over up to 351 by 41 um (``g_lane[3].u_xlate/_1803_``,
192 registers, five levels of tree below the gate). The gates' outputs arrive
between 236 and 950 ps and the register leaves between 282 and 1,067 ps.

The clock slews come from long nets with few loads on resistive wire. The
worst, ``clknet_2_1_0_clk_regs``, is a BUFx24 driving 11 leaf buffers spread
over 130.7 um (half-perimeter); routed, it is 283.8 um long (109 um on M4,
99 um on M5, 68 um on M7, the rest lower) and reaches its loads at 540.8 ps.
Leaf nets of the gates' own trees ran partly on M2 and M3, at 36 to 46
ohm/um against 12 to 20 ohm/um on M4 to M7.

Fifth build (tree5): split clock gates
--------------------------------------

The fifth build starts again from the synthesis netlist (``FLOW_VARIANT=tree5``)
on the partitions' final views, so the top now has their final LEFs. Its flow
changes:

- Each clock gate with more than 32 registers, or with registers spread over
  more than 40 um (width plus height), gets a copy per region, with the same enable, test
  enable and clock, at the middle of its registers (``CTS_GATE_SPLIT`` in
  ``cts_prepare.tcl``). The enables are buffered again, and the copies placed.
- The tree builder clusters sinks within 30 um and puts a buffer every 50 um
  along its trunks (``-sink_clustering_max_diameter 30
  -distance_between_buffers 50``).
- Global route keeps clock nets on M4 to M7 (``set_routing_layers -clock``).
- Slew and capacitance are repaired with 30% and 20% margins at placement, and
  once more after the tree (``CTS_REPAIR_DESIGN``), since the worst slew pin of
  final-1 sat on a net routed 303.5 um over an extent of about 120 um.

The tree stage split 103 gates into 666 copies::

   cts_prepare: 103 clock gates split into regions of at most 32 registers within 40 um, 666 copies added

Global route (6 threads) ended without overflow after 19 extra iterations,
with 1,008,975 um of wire. The registers' clock arrivals and the worst slacks
were read at SS on global-route parasitics, by the same script for tree5 and
for the base's grt-5 (the routes that final-1 was detailed from):

.. list-table::
   :header-rows: 1

   * - At SS, global-route parasitics
     - grt-5 (base)
     - grt on tree5
   * - Registers of clk
     - 800 to 1,086 ps
     - 825 to 1,031 ps
   * - Setup, worst
     - -362.7 ps
     - -296.6 ps
   * - Hold, worst
     - -188.1 ps
     - -44.7 ps

The worst setup path now runs from lane 2's bus registers into slice 3's
``lb_addr[83]``, through a BUFx5 whose net reads 347.9 ps. The late registers
are the free registers' own tree (``clk_regs``, about 1,000 ps), which the
tree builder had lined up with the gated branches on placement estimates
behind eight BUFx24 delay buffers, and the APB bridge's gated registers
(about 1,030 ps).

Global route with the flow's own repair (``SKIP_INCREMENTAL_REPAIR=0``) on
tree5 found 813 slew violations at the 30% margin and added 506 buffers in 26
minutes, and then stopped, because three of the new buffers could not be
legalized::

   [INFO DPL-0035]  wire25214
   [INFO DPL-0035]  g_lane\[1\].u_xlate/wire24768
   [INFO DPL-0035]  g_lane\[1\].u_xlate/wire24748
   [ERROR DPL-0036] Detailed placement failed.

So the stage keeps its repair off.

Sixth build (tree6): balance on global-route parasitics
-------------------------------------------------------

tree6 takes tree5's tree (its ``4_cts.odb``) and adds a balance step ahead of
the stage's own global route (``clock_balance.tcl``, ``CLOCK_BALANCE_PASSES``
in ``grt_top.tcl``). The step routes once, reads every register's clock
arrival at SS on those parasitics, and walks the tree from the root. A branch
whose registers are on average more than 15 ps late loses the single-load
buffers of its delay chain, and a branch more than 15 ps early gets BUFx24
stages ahead of it, 25 ps each. Each partition counts as one register, at its
clock pin's arrival plus the insertion of its view. The stage's global route
then routes the changed tree::

   clock_balance: 11907 registers below clk, 798.7 to 1031.2 ps, mean 898.2 ps
   clock_balance: 33 buffers taken out of delay chains, 54 buffers added ahead of early branches

A first try of the step routed with 10 congestion iterations. The router then
began to drop the tree's spacing rule net by net and had not finished after
half an hour, so the step routes with the stage's 30.

Global route ended without overflow (17 extra iterations, 996,401 um). Read as
before, at SS on global-route parasitics:

.. list-table::
   :header-rows: 1

   * - At SS, global-route parasitics
     - grt-5 (base)
     - tree5
     - tree6
   * - Registers of clk
     - 800 to 1,086 ps
     - 825 to 1,031 ps
     - 875 to 1,032 ps, 11,617 of 11,902 within 875 to 950 ps
   * - Partition clock pins
     - 434 to 477 ps
     - 459 to 512 ps
     - 532 to 578 ps
   * - Setup, worst
     - -362.7 ps
     - -296.6 ps
     - -245.0 ps
   * - Hold, worst
     - -188.1 ps
     - -44.7 ps
     - -26.4 ps
   * - Hold at FF, worst
     - -266.4 ps
     - not read
     - -67.7 ps

The hold figure at FF on grt-5 is the one that sign-off later read on
final-1 (-266.4 ps, ``retire_seq_q`` behind the scoreboard), so hold judged at
global route has held up. On tree6 the scoreboard's paths no longer lead;
the worst hold paths at FF end on registers of the late leaf below
(``u_tlb/entry_valid``, ``u_apb_bridge/state``).

The registers above 1,000 ps include the TLB's handshake registers and the
core reset synchronizer, on the free registers' tree. Their leaf buffer,
``clkbuf_leaf_29_clk_regs``, drives 30 registers over a net that reads
177.5 ps, against about 30 ps for a typical leaf. The step moves whole
branches by whole buffers, so a slow leaf stays slow; splitting such leaves is
the next step for the tree. Setup is not near met, and most of what
is left is on the long nets from the lanes' bus registers into the slices'
inputs, which the closure stage has to buffer on extracted parasitics. On the
same parasitics 158 pins are over the 320 ps slew limit at SS (worst
``place11168/A`` at 773.8 ps, among them the test enables of two clock-gate
copies of lane 0's bus) and none over its capacitance limit. Detailed
route of tree6 (14 threads) started at 02:57 and had not ended when this pass
ended, so none of its figures is judged here.

What tree6 leaves for the next build
------------------------------------

The paths read on tree6's global route point at three causes that a routed
database cannot fix by swaps alone:

- The enables of split clock gates. A gate's enable now reaches all its
  copies, up to 350 um apart, and the worst gated path ends on such an enable
  behind a 13-load net that reads 203.7 ps (``wire14197`` to
  ``g_lane[0].u_xlate/_1803__region15``).
- Slow leaves. ``clkbuf_leaf_29_clk_regs`` and its like drive about 30
  registers over nets that read up to 177.5 ps, against about 30 ps for most
  leaves.
- Long nets from the lanes' bus registers into the slices' inputs, on which the
  placement buffers sit too far apart for the routed lengths.

A trial on tree6's routes, outside the flow, split the eight leaves whose
registers read more than 40 ps beyond the median leaf (29.4 ps), routed
again, balanced and routed once more, in one session without pin access. The
last route left 1,001 pins without a route (``EST-0026``), so its figures are
not sound, and the split is not in the flow:

.. list-table::
   :header-rows: 1

   * - At SS, global-route parasitics
     - tree6
     - leaves split
     - split and balanced
   * - Registers of clk
     - 878.0 to 1,031.8 ps
     - 859.0 to 996.3 ps
     - 881.0 to 1,070.4 ps
   * - Within 44.4 ps of their mean
     - 11,733 of 11,902
     - 11,536
     - 11,791
   * - Setup, worst
     - -245.0 ps
     - -279.8 ps
     - -239.1 ps
   * - Hold, worst
     - -26.4 ps
     - -28.9 ps
     - -82.4 ps

Detailed route of tree6 ended its first iteration with 29,754 violations, as
grt-5's had with 29,687.

Seventh build (grt-6): the current flow on a new machine
--------------------------------------------------------

The machine that held tree6 was replaced before its detailed route ended, and
every level was built again from the committed files. The top was built on the
flow of commit 271f4c3, which adds to tree6's:

- partition LEFs that obstruct M1 to M5 over the whole outline. The LEFs
  written from the partitions' clock trees and from their layouts of record
  (eco-11, eco-10b) compare equal byte for byte, so the top's placement is made
  on the final LEFs, which removes the cause of final-1's three LVS shorts;
- the top's synthesis, placement and tree on the partitions' views from their
  clock trees (``TOP_VIEWS=early``), and global route on their final views,
  so the top no longer waits for the partitions' routing;
- a repeater at most 120 um apart on every signal net in the repair after the
  tree (``CTS_MAX_WIRE_LENGTH``), against the long lane-bus nets of tree6;
- M8 and M9 straps at 10.8 um (``runs/ir-top.rst``).

The tree stage, from the log::

   cts_prepare: 103 clock gates split into regions of at most 32 registers within 40 um, 669 copies added
   cts_attach: round 1, top registers at 497.1 ps at SS, target 810.0 ps
   cts_attach: round 1, 13 delay buffers ahead of the register tree
   [INFO RSZ-0038] Inserted 1284 buffers in 809 nets.
   hold_mend: 776 delay cells, 436 pins left for lack of setup slack

The early views put the slices' registers 64 ps later at SS than their final
views do (the slice's slow view: 373 to 465 ps of insertion from its tree,
324 to 385 ps from eco-11), since the tree's estimates use the platform's
51 ohm/um for clock wires. The balance at global route reads the final views
and moved the partitions' branches with the rest::

   clock_balance: 11907 registers below clk, 798.1 to 1116.9 ps, mean 954.6 ps
   clock_balance: 64 buffers taken out of delay chains, 56 buffers added ahead of early branches

Global route ended without overflow (12.74% of the derated resources). Read at
SS and FF on its parasitics (``build/diag`` scripts, not in the flow):

.. list-table::
   :header-rows: 1

   * - Global-route parasitics
     - tree6
     - grt-6
   * - Setup, worst (SS)
     - -245.0 ps
     - -262.0 ps (TNS -62.8 ns)
   * - Hold, worst
     - -26.4 ps at SS, -67.7 ps at FF
     - -32.9 ps at SS, -51.2 ps at FF
   * - Registers of clk and pclk at SS
     - 878 to 1,032 ps (clk)
     - median 959.4 ps, 99th percentile 1,025.0 ps, latest 1,063.9 ps
   * - Partition clock pins at SS
     - 532 to 578 ps
     - 572 to 615 ps

The same stage on the early views (variant ``egrt``) read setup -207.9 ps and
hold -87.6 ps at FF, its hold misses at the slices' inputs from the top's ports,
where those views put the slices' registers 64 ps late; it serves only as a
comparison.

The worst setup path runs from lane 1's bus register ``lb_addr[23]`` to slice
3's pin ``lb_addr[57]``, across most of the die's width::

   998.5  clock network delay (propagated)
   INVx4_ASAP7_75t_R   g_lane[1].u_lane_bus/_523_/Y    62.1 fF, 157.3 ps slew
   BUFx6f_ASAP7_75t_L  place12077/Y                    302.9 ps (with the wire before it)
   BUFx6f_ASAP7_75t_L  place12076/Y, place12075/Y
   u_slice3/lb_addr[57]                                252.9 ps slew
   512.6  clock network delay at u_slice3/clk (early, SS)

So the placement buffers still sit too far apart for the routed length, and
the 5% derate on about 950 ps of insertion on both sides costs close to
100 ps of the 888 ps cycle, since the partitions' branch leaves the tree at
its root and shares almost nothing with the registers'. The top's own tree
takes about 500 ps at SS before its delay buffers, so a shorter top tree is
worth as much as any repair of the data paths. Next on the top: repair on
global-route parasitics ahead of detailed routing, the clock-gate enables
(``g_lane[0].u_xlate/_1803__region15`` at -191.2 ps), then detailed route and
the closure stage.

A repair on grt-6's global-route parasitics, run by hand from its database
(``build/diag``, not in the flow), showed what such a step can give and where
it stops. ``repair_design -max_wire_length 120`` on those parasitics took setup
at SS from -262.0 to -243.6 ps. The ``repair_timing`` that followed, inside
``global_route -start_incremental``, stopped on the router's error
GRT-0229, which reported an edge usage of 65535 (that session's log was lost
with the machine, so its line is not quoted here). So the repair on routed estimates runs outside the incremental mode, and the
stage routes again afterwards (``GRT_REPAIR`` in ``grt_top.tcl``).

Eighth build (grt-7): the clock distribution from the floorplan
---------------------------------------------------------------

grt-6 put the top's registers about 955 ps after the clock port at SS. The
partitions' trunk ran about 430 um from the west edge to slice 3 and reached
the slices' pins at 572 to 615 ps, so 13 delay buffers went ahead of the
register tree to wait for them. This build changes the distribution, not the
logic (``doc/plan.rst``, *The top's clock distribution*):

- the clock port on the north edge at x = 215.9 um, midway between the
  scoreboard's clock pin (x = 6.9 um) and slice 3's (x = 425.0 um);
- the partitions' trunk from a buffer at the port, down to the row of
  partition pins and east and west along it, in SLVT BUFx24 at most 150 um
  apart, with the register tree hung on the foot of the drop;
- SLVT buffers in the register tree;
- the lane bus registers of all four lanes held in a band 24 um high above the
  middle two slices (740 registers), where each bit's branches to the four
  slices balance;
- the tree built on the partitions' final views (eco-11b, eco-10c), so the
  line-up is made against the insertion that sign-off sees (slice 354.7 ps,
  scoreboard 338.7 ps at SS, the midpoints of their views' clock-tree arcs);
- slew, capacitance and setup repaired on global-route parasitics before the
  stage's own route (``GRT_REPAIR``).

Tree trials
~~~~~~~~~~~

On the same placement, the tree was first built alone (``CTS_TRIAL=1``, no
repair) with the partitions' views from their clock trees, and read with
placement estimates at SS (``build/diag`` scripts). The clock gates were split
as in grt-6, more coarsely, or not at all:

.. list-table::
   :header-rows: 1

   * - Trial
     - Clock gates
     - Gates and copies
     - Tree alone, mean
     - Registers after the line-up, 5th to 95th percentile
   * - c1
     - groups of 32 within 40 um
     - 908
     - 378.7 ps
     - 666.2 to 697.7 ps
   * - c5
     - groups of 64 within 60 um
     - 521
     - 392.2 ps
     - 632.6 to 686.7 ps
   * - c4
     - groups of 128 within 80 um
     - 334
     - 397.6 ps
     - 619.2 to 688.0 ps
   * - c2
     - not split, each gate at the middle of its registers
     - 129
     - 407.8 ps
     - 649.8 to 700.9 ps

The unsplit gates came out both later and wider: a whole gate drives a local
tree of several levels over registers spread across a lane (the TLB's
registers ranged from 612.7 to 724.3 ps in c2), where the copies replace the
upper levels of that tree. ``-balance_levels`` made no difference to c2. The
flow keeps the split of 32 registers within 40 um. Two earlier trials with the
full repair after the tree (tree-a unsplit, tree-b split, both with LVT tree
buffers and 100 um trunk stages) were stopped in their repair, after
tree-a's hold repair had found 14,112 endpoints under its 10 ps margin.

The trunk itself, read on c1 (100 um stages): about 19 ps from the port to the
first buffer's input and 40 to 45 ps a stage after it, 216 ps to slice 3's pin
and 218 ps to the scoreboard's. With stages of at most 150 um (c4 and c5) the
pins came to 215 to 269 ps, against 245 to 288 ps in c1.

The tree stage
~~~~~~~~~~~~~~

The build's tree stage, on the final views, from the log::

   cts_prepare: 108 clock gates split into regions of at most 32 registers within 40 um, 800 copies added
   cts_attach: partition clock trunk of 6 buffers
   cts_attach: round 1, top registers at 399.3 ps at SS, target 586.9 ps
   cts_attach: round 1, 8 delay buffers ahead of the register tree
   cts_attach: round 2, top registers at 583.5 ps at SS, target 583.5 ps
   [INFO RSZ-0038] Inserted 1722 buffers in 999 nets.
   [INFO RSZ-0032] Inserted 28 hold buffers.
   hold_mend: 259 delay cells, 0 pins left for lack of setup slack

grt-6's tree stage needed 13 delay buffers ahead of the register tree and 776
delay cells for hold. ``scripts/targets.sh`` on the tree's database with
placement estimates (``ESTIMATE_PARASITICS=placement``)::

   INFO SS registers: insertion min 562.2 mean 595.0 max 692.0 ps, skew 129.8 ps over 11902
   INFO SS partition clock pins: spread 17.9 ps, mean 236.5 ps, 358.4 ps before the mean of the top's own registers
   FAIL top's registers spread 129.8 ps at SS, at most 44.4 ps
   PASS top's register mean 595.0 ps within 30 ps of the partitions' register mean 588.1 ps at SS
   FAIL top's register insertion 595.0 ps at SS, at most 550 ps
   PASS clock slew at TT at most 60 ps on 13163 clock pins (worst 54.5 ps at g_lane[1].u_lane_bus/_720__region1/CLK, 0 over)

The partitions' trunk sets the insertion. Their pins see about 237 ps, and
their own trees another 339 to 355 ps, so the top's registers are lined up at
about 590 ps, 40 ps above the target, even though their own tree takes about
400 ps.

At global route
~~~~~~~~~~~~~~~

The stage's own global route (balance, repair on its parasitics, route again)
was still in its first route after 85 minutes, with 30 congestion iterations.
To judge the tree before it ends, the tree's database was routed once by hand
with five congestion iterations (``build/diag``, not in the flow; it ended
with congestion, as grt-6's first route had) and read with the targets script
on its parasitics (``ESTIMATE_PARASITICS=grt``). These figures are before the
balance and before any repair on routed parasitics::

   INFO SS registers: insertion min 614.0 mean 657.3 max 765.1 ps, skew 151.1 ps over 11902
   INFO SS partition clock pins: spread 56.6 ps, mean 278.7 ps, 378.6 ps before the mean of the top's own registers
   FAIL top's registers spread 151.1 ps at SS, at most 44.4 ps
   PASS top's register mean 657.3 ps within 30 ps of the partitions' register mean 630.2 ps at SS
   FAIL top's register insertion 657.3 ps at SS, at most 550 ps
   FAIL clock slew at TT at most 60 ps on 13163 clock pins (worst 135.4 ps at g_lane[3].u_lane_bus/_720_/CLK, 21 over)

.. list-table::
   :header-rows: 1

   * - Global-route parasitics, SS
     - grt-6 (end of stage)
     - grt-7 (quick route, no balance or repair)
   * - Top's registers
     - median 959.4 ps, latest 1,063.9 ps
     - 614.0 to 765.1 ps, mean 657.3 ps
   * - Partition clock pins
     - 572 to 615 ps
     - 247.2 to 303.8 ps
   * - Partitions' registers (pin plus view)
     - 
     - 601.9 to 655.9 ps, mean 630.2 ps
   * - Setup, worst
     - -262.0 ps
     - -415.9 ps (TNS -38.9 ns)
   * - Hold at FF, worst
     - -51.2 ps
     - -80.2 ps, on scan inputs of lane bus registers in the band

Global routing puts 40 to 60 ps on the tree over the placement estimates (the
partition pins' mean from 237 to 279 ps, the registers' from 595 to 657 ps), so the trunk to the farthest partitions sets an insertion about
100 ps over the 550 ps target, and the line-up, lined up on placement
estimates, leaves the top's registers 27 ps after the partitions'. The
spread, 151 ps before the balance, is the balance's to take in.

The worst setup path is no longer on the lane bus. It runs from lane 2's
translation stage to the shared micro-TLB and back, through a placement buffer
at the end of a long wire::

   707.3  clock network delay (propagated)
   INVx3_ASAP7_75t_SL   g_lane[2].u_xlate/_0936_/Y   77.5 fF, 184.7 ps slew
   BUFx6f_ASAP7_75t_L   u_tlb/place14599/Y           383.5 ps
   AO21x1_ASAP7_75t_SL  g_lane[2].u_xlate/_1048_/Y   37.9 fF, 424.8 ps slew
   641.9  clock network delay at the capture register
   -415.9 slack

Such wires are what the repair on global-route parasitics is for, and the
stage's result decides whether it suffices. Two causes are open: the trunk's
insertion at global route, and the length of the wires that the lane bus band
adds, since the tree trial c6 reached 1.33 million um of global route (tree5:
1.01 million) and its stage's route took 49 minutes and ended with 14 gcells
over, on which the flow's last incremental route stopped (GRT-0116). Its six
overflowing gcells lay on slice 0's west edge and by the scoreboard's south
edge, where earlier builds had theirs, and none in the band.
