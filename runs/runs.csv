run,level,stage,cells,area_um2,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,record
synth-1,dts_slice,synthesis,32362,8023,,,,,,,synthesis-counts.rst
synth-1,dts_scoreboard,synthesis,24972,5319,,,,,,,synthesis-counts.rst
synth-1,osmanthus_dts,synthesis,49828,47768,,,,,,,synthesis-counts.rst
place-1,dts_scoreboard,placement,25957,,52.1,0.0,0.0,,,,placement-first.rst
place-2,dts_scoreboard,placement,25967,,53.9,0.0,0.0,,,,placement-first.rst
place-1,dts_slice,placement,35775,,,-166.4,-62824.2,,,,placement-first.rst
place-2,dts_slice,placement,35085,,50.8,-90.6,-14534.6,,,,placement-first.rst
place-1,osmanthus_dts,placement,64434,,60.6,-2758.2,-6746656.7,,,,placement-top.rst
synth-2,dts_slice,synthesis,32218,8054,,,,,,,placement-sb128.rst
synth-2,dts_scoreboard,synthesis,16819,4326,,,,,,,placement-sb128.rst
place-3,dts_scoreboard,placement,17489,,,0.0,0.0,,,,placement-sb128.rst
place-3,dts_slice,placement,34778,,51.6,0.0,0.0,,,,placement-sb128.rst
place-4,dts_scoreboard,placement,17483,,53.8,0.0,0.0,,,,placement-sb128.rst
place-4,dts_slice,placement,34796,,52.1,0.0,0.0,,,,placement-sb128.rst
synth-2,osmanthus_dts,synthesis,52417,46800,,,,,,,placement-sb128.rst
place-2,osmanthus_dts,placement,64840,,,-138.0,-8005.3,,,,placement-top-sb128.rst
place-3,osmanthus_dts,placement,64858,,,-20.3,-40.6,,,,placement-top-sb128.rst
synth-3,osmanthus_dts,synthesis,51958,46808,,,,,,,placement-top-4.rst
place-4,osmanthus_dts,placement,64558,,62.0,-12.6,-36.7,,,,placement-top-4.rst
cts-2,dts_scoreboard,clock tree,,,,15.1,0.0,9.8,,,cts-route-dts_scoreboard.rst
grt-1,dts_scoreboard,global route,,,,-3.9,-23.0,8.9,0,,cts-route-dts_scoreboard.rst
cts-2,dts_slice,clock tree,,,,-1.1,-1.6,-23.4,,,cts-route-dts_slice.rst
grt-1,dts_slice,global route (stopped),,,,,,,not converged,,cts-route-dts_slice.rst
place-5,osmanthus_dts,placement,64646,,62.0,-21.9,-88.9,,,,placement-top-4.rst
synth-3,dts_slice,synthesis,32311,8059,,,,,,,route-dts_slice.rst
synth-3,dts_scoreboard,synthesis,16746,4324,,,,,,,route-dts_scoreboard.rst
place-5,dts_slice,placement (failed DPL-0033),,,,,,,,,route-dts_slice.rst
place-6,dts_slice,placement,,,,,,,,,route-dts_slice.rst
cts-3,dts_slice,clock tree,,,,,,-4.6,,,route-dts_slice.rst
grt-2,dts_slice,global route (failed GRT-0116),,,,,,,63,,route-dts_slice.rst
grt-3,dts_slice,global route (stopped),,,,,,,357 at iteration 20,,route-dts_slice.rst
place-7,dts_slice,placement,,,52.1,0.0,0.0,,,,route-dts_slice.rst
cts-4,dts_slice,clock tree,,,,0.2,,0.8,,,route-dts_slice.rst
grt-4,dts_slice,global route,,,,0.0,,10.0,0,,route-dts_slice.rst
route-1,dts_slice,detailed route,,,,,,,,0,route-dts_slice.rst
final-1,dts_slice,sign-off (whole run),42743,,52.1,-5.1,-5.6,-0.015,,0,route-dts_slice.rst
place-5,dts_scoreboard,placement,,,54.1,,,,,,route-dts_scoreboard.rst
cts-3,dts_scoreboard,clock tree,,,,,,8.4,,,route-dts_scoreboard.rst
route-1,dts_scoreboard,detailed route,,,,,,,,2,route-dts_scoreboard.rst
cts-4,dts_scoreboard,clock tree,,,,,,8.4,,,route-dts_scoreboard.rst
grt-3,dts_scoreboard,global route,,,,0.9,,10.0,0,,route-dts_scoreboard.rst
route-2,dts_scoreboard,detailed route,,,,,,,,0,route-dts_scoreboard.rst
final-1,dts_scoreboard,sign-off (whole run),18297,,54.1,8.7,0.0,4.0,,0,route-dts_scoreboard.rst
synth-4,osmanthus_dts,synthesis,54661,52853,,,,,,,rtl-freeze.rst
place-6,osmanthus_dts,placement (partition views from their trees),,,,,,,,,route-osmanthus_dts.rst
cts-1,osmanthus_dts,clock tree,,,,-109.1,-828.5,-104.0,,,route-osmanthus_dts.rst
grt-1,osmanthus_dts,global route (stopped),,,,,,,858 at iteration 20,,route-osmanthus_dts.rst
place-7,osmanthus_dts,placement,67442,,,0.0,0.0,,,,route-osmanthus_dts.rst
cts-2,osmanthus_dts,clock tree,,,,-73.7,-446.8,-66.4,,,route-osmanthus_dts.rst
grt-2,osmanthus_dts,global route,,,,,,,0,,route-osmanthus_dts.rst
cts-3,osmanthus_dts,clock tree,,,,-19.8,-44.2,-54.6,,,route-osmanthus_dts.rst
grt-3,osmanthus_dts,global route,,,,,,,0,,route-osmanthus_dts.rst
eco-5,dts_scoreboard,ECO round (eco variant),18300,,,10.7,,8.6,,64 (M2.S.6 and M3.S.6),eco-dts_scoreboard.rst
eco-4,dts_slice,ECO round (eco variant),,,,-4.6,,5.6,,2 router markers,eco-dts_slice.rst
final-2,dts_scoreboard,sign-off (whole run; rebuild in one pass),18350,,57.6,-2.6,-2.6,-1.3,0,0,route-dts_scoreboard.rst
place-8,osmanthus_dts,placement (attempt on floorplan views without pins; failed at the tree stage DPL-0036),,,,,,,,,route-osmanthus_dts.rst
place-8,osmanthus_dts,placement (density 0.45),,,,0.0,0.0,,,,route-osmanthus_dts.rst
cts-4,osmanthus_dts,clock tree (partition views from their trees),69405,,,-44.6,-217.4,,,,route-osmanthus_dts.rst
grt-4,osmanthus_dts,global route (failed GRT-0116),,,,,,,36 track units (1 gcell in 2D),,route-osmanthus_dts.rst
grt-5,osmanthus_dts,global route (-allow_congestion),,,,,,,0,,route-osmanthus_dts.rst
final-2,dts_slice,sign-off (whole run; rebuild in one pass),42710,,52.1,-14.1,-28.4,1.8,0,0,route-dts_slice.rst
route-4,osmanthus_dts,detailed route (killed by the kernel out of memory half-way through the first iteration),,,,,,,,15547 at 50% of iteration 1,route-osmanthus_dts.rst
eco-6,dts_scoreboard,ECO round (stopped in pass 2 on DRT-0218),,,,,,,,,eco-dts_scoreboard.rst
eco-7,dts_scoreboard,ECO round (first pass kept; clock leaf move),18357,,,10.5,0.0,5.6,,29 (M2.S.6 and M3.S.6) and 6 router markers,eco-dts_scoreboard.rst
eco-8,dts_scoreboard,ECO passes 2 and 3 on eco-7 (stopped in pass 4),,,,,,,,111 corner pairs found by the round after pass 3,eco-dts_scoreboard.rst
eco-9,dts_slice,ECO round on final-2 (stopped in the first routing pass),,,,,,,,5245 router markers after the first iteration,eco-dts_slice.rst
route-4,osmanthus_dts,detailed route (restarted; in iteration 2 when the pass ended),,,,,,,,29687 after iteration 1,route-osmanthus_dts.rst
eco-10,dts_scoreboard,ECO round (whole block routed again; clock leaf move and leaf buffer swap),18357,,,2.7,0.0,5.2,,0 and 0 router markers,eco-dts_scoreboard.rst
route-5,osmanthus_dts,detailed route from grt-5 to the end (12 threads),,,,,,,,0 after iteration 8 (29687 after iteration 0),route-osmanthus_dts.rst
final-3,dts_slice,final report again with the closure stage's setup and slew swaps; sign-off (whole run),42710,,52.1,0.02,0.0,1.8,0,0,route-dts_slice.rst
final-1,osmanthus_dts,final report and GDS on route-5; sign-off (whole run; the first stopped in DRC and the second ran to its end),69405,,,-415.6,-71820,-266.4,0,0 router markers; 0 judged DRC markers on 304 windows; 3 LVS shorts,route-osmanthus_dts.rst
tree5-cts,osmanthus_dts,clock tree with clock gates split by region (FLOW_VARIANT=tree5; setup and hold at SS on placement estimates),,,,-107.7,,0.8,,,route-osmanthus_dts.rst
tree5-grt,osmanthus_dts,global route of tree5 (setup and hold at SS on global-route parasitics),,,,-296.6,,-44.7,0,,route-osmanthus_dts.rst
tree5-grt-repair,osmanthus_dts,global route of tree5 with the flow's repair (failed: DPL-0036 on three new buffers),,,,,,,,,route-osmanthus_dts.rst
tree6-grt,osmanthus_dts,global route of tree5's tree after the clock balance (setup and hold at SS on global-route parasitics),,,,-245.0,,-26.4,0,,route-osmanthus_dts.rst
tree6-grt-ff,osmanthus_dts,global route of tree6 read at FF (hold; setup at FF +61.4 ps),,,,61.4,,-67.7,0,,route-osmanthus_dts.rst
final-4,dts_slice,rebuild from synthesis with scan-out port buffers and a 10% slew margin; final report (closure stage) and sign-off,42692,6849.7,52.1,1.2,,-3.5,0,0,route-dts_slice.rst
eco-11,dts_slice,ECO round on final-4 (two hold buffers on a scan hop; changed nets routed again); sign-off SIGNOFF PASS,42694,6849.9,52.1,1.2,,5.2,,0 router markers,eco-dts_slice.rst
eco-10b,dts_scoreboard,eco-10's round rebuilt from synthesis on a new machine (round and report; then the clock leaf swap); sign-off SIGNOFF PASS,18357,2511.2,,0.3,,5.6,,0,eco-dts_scoreboard.rst
grt-6,osmanthus_dts,global route of the current flow on the final partition views (setup at SS and hold at FF on global-route parasitics),,,,-262.0,-62821,-51.2,0,,route-osmanthus_dts.rst
eco-11b,dts_slice,eco-11 rebuilt from synthesis on a new machine (same figures); sign-off SIGNOFF PASS with the outline goals (die area 17762 um2; aspect 2.46),42694,6849.9,52.1,1.2,,5.2,,0,eco-dts_slice.rst
eco-10c,dts_scoreboard,eco-10b rebuilt from synthesis on a new machine (same figures); sign-off SIGNOFF PASS with the outline goals (die area 8815 um2; aspect 1.97),18357,2511.2,,0.3,,5.6,,0,eco-dts_scoreboard.rst
c1,osmanthus_dts,tree trial: gates split 32 within 40 um; tree alone 378.7 ps; registers 666.2 to 697.7 ps (5th to 95th percentile) at SS on placement estimates,,,,,,,,,route-osmanthus_dts.rst
c2,osmanthus_dts,tree trial: gates not split; tree alone 407.8 ps; registers 649.8 to 700.9 ps at SS on placement estimates,,,,,,,,,route-osmanthus_dts.rst
c4,osmanthus_dts,tree trial: gates split 128 within 80 um; tree alone 397.6 ps; registers 619.2 to 688.0 ps at SS on placement estimates,,,,,,,,,route-osmanthus_dts.rst
c5,osmanthus_dts,tree trial: gates split 64 within 60 um; tree alone 392.2 ps; registers 632.6 to 686.7 ps at SS on placement estimates,,,,,,,,,route-osmanthus_dts.rst
c6,osmanthus_dts,tree trial through global route (failed: GRT-0116 in the flow's last incremental route; 14 gcells over; 1334994 um),,,,,,,14,,route-osmanthus_dts.rst
cts-7,osmanthus_dts,tree stage of grt-7 on the final views (registers 595.0 ps mean and partitions' registers 588.1 ps at SS on placement estimates; 28 hold buffers and 259 delay cells),,,,,,,,,route-osmanthus_dts.rst
grt-7q,osmanthus_dts,cts-7 routed once by hand (5 congestion iterations; no balance or repair): setup at SS and hold at FF on global-route parasitics,,,,-415.9,-38855,-80.2,,,route-osmanthus_dts.rst
grt-8,osmanthus_dts,clock balance on cts-7's global routes (registers 596.4 to 914.0 ps at SS; repair after it stopped with EST-0104),,,,-577.6,,,,,route-osmanthus_dts.rst
r8-repair,osmanthus_dts,repair on global-route parasitics in its own session (2635 buffers by repair_design; 784 by repair_timing),,,,-95.6,-3190,,,,route-osmanthus_dts.rst
r8,osmanthus_dts,global route of the repaired tree (1293864 um; 2003 gcells over),,,,,,,2958,,route-osmanthus_dts.rst
t1,osmanthus_dts,tree trial: trunk stages at most 100 um (same insertion on placement estimates),,,,,,,,,route-osmanthus_dts.rst
p9,osmanthus_dts,placement trial: one site of detailed-placement padding (failed the padding check in the lane bus band),,,,,,,,,route-osmanthus_dts.rst
eco-11c,dts_slice,eco-11 rebuilt from synthesis on a new machine (chain 1 h 22 min on 8 threads; same figures); sign-off SIGNOFF PASS (28.5 min on 3 cores),42694,6849.9,52.1,1.2,,5.2,,0,eco-dts_slice.rst
eco-10d,dts_scoreboard,eco-10b rebuilt from synthesis on a new machine (chain 1 h 40 min on 8 threads; same figures); sign-off SIGNOFF PASS (14.1 min on 3 cores),18357,2511.2,,0.3,,5.6,,0,eco-dts_scoreboard.rst
trial1,osmanthus_dts,tree stage on the early views (4 threads) and its repair: first route with 10 iterations (1191570 um); both repairs in one session stopped on GRT-0229; in four sessions -227.8 ps on the congested routes,,,,-388.2,-44693,,1697,,route-osmanthus_dts.rst
grt30,osmanthus_dts,trial1's tree routed with 30 congestion iterations (no overflow at the 28th; 1234927 um; 23 min on 4 threads),,,,,,,0,,route-osmanthus_dts.rst
cts-8,osmanthus_dts,tree stage (registers 550.1 to 633.7 ps mean 582.4 at SS on placement estimates; partitions 579.0),,,,,,,,,route-osmanthus_dts.rst
cts-9,osmanthus_dts,tree stage with the trunk legalized before the line-up (registers mean 582.0 ps; spread 83.6 ps; 404 hold buffers and 213 delay cells),,,,,,,,,route-osmanthus_dts.rst
iso1,osmanthus_dts,tree trial with each partition pin behind its own trunk buffer (first round lined up at 565.6 ps against 586.7),,,,,,,,,route-osmanthus_dts.rst
cts-10,osmanthus_dts,tree stage of grt-9 (registers 550.6 to 634.1 ps mean 582.9; partitions 561.0; 493 hold buffers and 231 delay cells),,,,,,,,,route-osmanthus_dts.rst
grt-9a,osmanthus_dts,first route of cts-10 (30 iterations; 1233941 um; 22.8 min on 8 threads),,,,-742.5,-59805,,0,,route-osmanthus_dts.rst
grt-9b,osmanthus_dts,repair_design on grt-9a's routes (870 buffers in 721 nets; edited nets estimated),,,,-492.9,-43546,,,,route-osmanthus_dts.rst
grt-9c,osmanthus_dts,second route after repair_design (1254213 um; 17.4 min),,,,-1070.1,-76875,,0,,route-osmanthus_dts.rst
grt-9d,osmanthus_dts,repair_timing on grt-9c's routes (366 buffers inserted; 112 removed; 3801 resized),,,,-542.7,-39321,,,,route-osmanthus_dts.rst
tlbn,osmanthus_dts,placement trial with the refill pins on the north edge beside the scoreboard (TLB centre moves from x 91 y 203 to x 205 y 269 um; placed WNS -144.6 ps in lane 3's divider against -107.0 ps on lane to TLB lookups),,,,-144.6,-6309,,,,route-osmanthus_dts.rst
grt-9,osmanthus_dts,stage global route of the repaired tree (1254682 um; 21.1 min); registers 584.7 to 775.5 ps mean 625.2 at SS; clock slew 407.6 ps at TT,,,,-914.8,,,0,,route-osmanthus_dts.rst
tlbn-grt,osmanthus_dts,tlbn through the tree stage and the repair (4 threads): first route -225.6 ps; after repair_timing -99.7 ps estimated; stage route (1131145 um; 4.7 min),,,,-146.8,,,0,,route-osmanthus_dts.rst
eco-rev_b-2,dts_slice,revision B ECO (proved patch; placement-estimated repair; held wires as obstructions; two repair sessions); sign-off SIGNOFF FAIL on routing and drc only,42768,6859,,1.3,,5.2,,13 corner pairs (routing); 4 judged DRC markers,eco-rev_b-dts_slice.rst
seed1-place,osmanthus_dts,placement with the TLB's 912 entry registers fixed in the north strip for global placement (TLB centre x 246.8 y 264.3 um; worst lane divider),,,,-127.4,-4614,,,,route-osmanthus_dts.rst
seed2-place,osmanthus_dts,seed1 with cell padding of 2 sites in global and 1 in detailed placement (lanes spread into the channels between slices),,,,-339.0,-29294,,,,route-osmanthus_dts.rst
seed3,osmanthus_dts,seed1 with 1 site of padding in detailed placement; stage route stopped on DPL-0033 (6 padding violations of repair buffers),,,,-31.7,-498,,,,route-osmanthus_dts.rst
cts-11,osmanthus_dts,tree of seed1 (8.6 min; 33 hold buffers); registers 542.2 to 611.3 ps mean 568.6 at SS on placement estimates; clock slew 71.4 ps at TT,,,,,,,,,route-osmanthus_dts.rst
grt-10,osmanthus_dts,seed1's repair on global-route parasitics: first route -208.6 ps (1045472 um); repair_timing -16.4 ps TNS -85 ps; stage route (1044470 um; 9.5 min) registers 561.8 to 704.9 ps mean 602.5 at SS; clock slew 128.4 ps at TT,,,,-59.2,,,0,,route-osmanthus_dts.rst
eco-rev_b-3,dts_slice,revision B ECO in one clean make eco-rev_b-dts_slice (round and three repair sessions; 77 min on 4 threads; router peak 16.5 GB); sign-off SIGNOFF PASS,42768,6859,,1.3,,5.2,,0 (routing); 0 judged DRC markers,eco-rev_b-dts_slice.rst
route-6,osmanthus_dts,detailed route of grt-10 (11 threads; 46.6 min; peak 23.9 GB; 28563 violations at the first iteration),,,,,,,,0,route-osmanthus_dts.rst
final-2,osmanthus_dts,final report and GDS of route-6 (14 min; threshold swaps only); flow timing with the partitions' final views,,,,-81.4,,-102.4,,0,route-osmanthus_dts.rst
flat-2,osmanthus_dts,scripts/flat_sta.sh on final-2 with slice eco-11 and scoreboard eco-10 (setup SS; hold FF),,,,-98.0,-22824,-129.5,,,flat-timing.rst
signoff-final-2,osmanthus_dts,whole signoff run of final-2 (-j 8; 1 h 32 min); drc levels and goals pass; slack clocks electrical ir open,,,,-81.4,-6457,-102.4,,,route-osmanthus_dts.rst
eco-1,osmanthus_dts,ECO round on final-2 (3 threads): 156 port buffers; 2624 cells added; repair on extraction before its route; route stopped in its second iteration (28071 violations after the first; 95 min),,,,-45.3,,-51.5,,,route-osmanthus_dts.rst
ir-grid-1,osmanthus_dts,IR grid trials on the placed top (scripts/ir_spread.tcl; TT default-activity power scaled to 36.3 mW for the top's own cells); committed grid 4.16%/4.08%; M8/M9 every 5.4 um + M6 pair at the north strip's foot + M5 every 2.7 um 1.61%/1.53%; global route of both grids without overflow,,,,,,,,,ir-top.rst
grt-11,osmanthus_dts,tree stage with hold repair on global routes (6 threads; 274 hold buffers: -100.8 to -74.8 ps) and the stage route's global route (1040527 um); timing on its routes,,,,-68.7,-3166,-24.9,0,,route-osmanthus_dts.rst
route-7,osmanthus_dts,detailed route of grt-11 (11 threads beside other runs; 51.5 min; peak 24.2 GB; 27646 violations at the first iteration),,,,,,,,0,route-osmanthus_dts.rst
final-3,osmanthus_dts,final report and GDS of route-7 (threshold swaps only); sign-off timing,,,,-89.9,-3993,-16.6,,0,route-osmanthus_dts.rst
flat-3,osmanthus_dts,scripts/flat_sta.sh on final-3 with slice eco-11 and scoreboard eco-10 (setup SS; hold FF),,,,-198.6,-37994,-22.1,,,flat-timing.rst
views-1,osmanthus_dts,make views of both revisions at every level on final-3 (4 threads; about 20 min) with revision B's top built from final-3,,,,,,,,,eco-rev_b-dts_slice.rst
signoff-rev_b-top-1,osmanthus_dts,partial run of signoff/osmanthus_dts_rev_b.toml (frozen slack clocks electrical goals; 17 min): frozen passes; timing as revision A's top,,,,-89.9,-3994,-16.6,,,eco-rev_b-dts_slice.rst
tree-trials-13,osmanthus_dts,tree trials on the new grid's placement at the first global route (4 threads; targets.sh at SS/TT): flow's tree spread 99.6 ps; treeB (trunk 75 um + split) 86.2 ps; treeC (split) 72.2 ps; treeE (trunk 75 um + two-pass split at the widest gap) 131.1 ps,,,,,,,,,route-osmanthus_dts.rst
grt-12,osmanthus_dts,tree stage with the new grid + split tree + 120 ps view input slew limits (8 threads; 41 min); 476 hold buffers; the stage route's global route (1067709 um); timing on its routes at the end of the repairs,,,,-40.4,-422,-30.6,0,,route-osmanthus_dts.rst
route-8,osmanthus_dts,detailed route of grt-12 (11 threads beside trials and CI; 1 h 45 min; 29 iterations; peak 25.6 GB; 38354 violations at the first iteration),,,,,,,,0,route-osmanthus_dts.rst
final-4,osmanthus_dts,final report and GDS of route-8 (threshold swaps only; 11 min on 12 threads); flow timing at the closure script's start,,,,-110.1,,-48.2,,0,route-osmanthus_dts.rst
flat-4,osmanthus_dts,scripts/flat_sta.sh on final-4 with slice eco-11 and scoreboard eco-10 (setup SS; hold FF),,,,-143.7,-25774,-67.6,,,route-osmanthus_dts.rst
eco-2,osmanthus_dts,ECO round on final-4 (lowest priority beside the sign-off run): 156 port buffers; 477 cells added; 337 resized; edits reached setup -92.2 ps and hold -0.1 ps on the extraction; whole-block route stopped in its first iteration to free the cores for the sign-off run,,,,-92.2,,-0.1,,,route-osmanthus_dts.rst
signoff-slice-13,dts_slice,whole signoff run of eco-11 as rebuilt (4 cores; beside the scoreboard's): SIGNOFF PASS 28 passed,,,,1.2,,5.2,,0,route-osmanthus_dts.rst
signoff-scoreboard-13,dts_scoreboard,whole signoff run of eco-10 as rebuilt (4 cores; beside the slice's): SIGNOFF PASS 28 passed,,,,0.3,,5.6,,0,route-osmanthus_dts.rst
signoff-top-4,osmanthus_dts,whole signoff run of final-4 (8 cores; 65 min; DRC 3676 s on 304 of 1519 windows): SIGNOFF OPEN 25 passed; open ir (tool: one-node model 11.58%/11.64%) slack clocks electrical; levels and goals pass,,,,-110.1,-4581,-48.2,,0,route-osmanthus_dts.rst
signoff-slice-14,dts_slice,whole signoff run of eco-11 rebuilt on a new machine from commit 9623800 (3 cores; beside the scoreboard's chain and revision B's slice round): SIGNOFF PASS 28 passed,,,,1.2,,5.2,,0,rtl-freeze.rst
signoff-scoreboard-14,dts_scoreboard,whole signoff run of eco-10 rebuilt on a new machine from commit 9623800 (3 cores; beside the top's tree stage): SIGNOFF PASS 28 passed,,,,0.3,,5.6,,0,rtl-freeze.rst
signoff-rev_b-slice-14,dts_slice,whole signoff run of revision B's slice (make eco-rev_b-dts_slice rebuilt on a new machine from commit 9623800; 4 cores): SIGNOFF PASS 29 passed; 123 cells touched,,,,1.3,,5.2,,0,eco-rev_b-dts_slice.rst
place-9,osmanthus_dts,synthesis floorplan and placement of the fourteenth build on RTL f169177 (6 threads; 15 min; ideal clocks),,,,-22.5,,,,,route-osmanthus_dts.rst
grt-13,osmanthus_dts,tree stage of the fourteenth build (8 threads; 29 min); 571 buffers by repair_design; 111 by repair_timing; 71 hold buffers; timing on its routes at the end of the repairs,,,,0.0,,-23.8,,,route-osmanthus_dts.rst
route-9,osmanthus_dts,detailed route of grt-13 stopped at its 39th iteration (11 threads; 2 h 17 min; peak 25.8 GB; 37979 violations at the first iteration; same markers as two earlier routes of the same global route),,,,,,,,2,route-osmanthus_dts.rst
markers-1,osmanthus_dts,route-9's markers routed again with every other net held (eco_route.tcl passes 2 to 4; 12 threads; 15 min): 2 then 5 then 23 markers; and once with a keep-out at the spacing marker: the same 2; not kept,,,,,,,,23,route-osmanthus_dts.rst
final-5,osmanthus_dts,final report and GDS of route-9 (threshold swaps only; 9 min on 12 threads); flow timing at the closure script's start,,,,-88.0,,-3.9,,2,route-osmanthus_dts.rst
flat-5,osmanthus_dts,scripts/flat_sta.sh on final-5 with slice eco-11 and scoreboard eco-10 (setup SS; hold FF),,,,-88.2,-4344,-17.0,,,route-osmanthus_dts.rst
signoff-top-5,osmanthus_dts,whole signoff run of final-5 (7 cores; 75 min; DRC 4504 s on 304 of 1519 windows; beside revision B's top's run): SIGNOFF FAIL 23 passed; failed routing lvs (route-9's 2 markers; 1 short); open ir (tool: one-node model 11.58%/11.64%) slack clocks electrical; levels and goals pass,,,,-88.0,-2490,-9.4,,2,route-osmanthus_dts.rst
markers-2,osmanthus_dts,marker trials on route-9's database (eco_route.tcl later passes; 4 threads; 3 to 10 min each): own guides; 21 neighbours freed; guides widened to M5-M7 with keep-outs (2 to 188 markers left); _621_ moved and _130_ bus_data[452] pa_data[506] routed with wide guides and M2/M4 keep-outs along slice 2's west edge: 0 markers; taken,,,,,,,,0,route-osmanthus_dts.rst
final-6,osmanthus_dts,marker stage on route-9 (passes 2 to 5 on 4 threads; 15 min; 0 router markers and 0 corner conflicts after pass 5) then final report and GDS (28 min in all); flow timing at the closure script's start,,,,-87.9,,-3.9,,0,route-osmanthus_dts.rst
flat-6,osmanthus_dts,scripts/flat_sta.sh on final-6 with slice eco-11 and scoreboard eco-10 (setup SS; hold FF; 85 hold endpoints),,,,-88.2,-4340,-17.0,,,route-osmanthus_dts.rst
signoff-top-6,osmanthus_dts,whole signoff run of final-6 (8 cores; 77 min; DRC 3576 s on 304 of 1519 windows; alone): SIGNOFF OPEN 25 passed; routing lvs drc levels goals pass; open ir (tool: one-node model 11.58%/11.64%) slack clocks electrical,,,,-87.9,-2490,-8.0,,0,route-osmanthus_dts.rst
signoff-top-rev_b-6,osmanthus_dts_rev_b,whole signoff run of revision B's top on final-6 (8 cores; 74 min; DRC 4102 s on 304 of 1519 windows; alone): SIGNOFF OPEN 26 passed; frozen routing lvs drc pass; open ir slack clocks electrical,,,,-87.9,-2490,-7.6,,0,route-osmanthus_dts.rst
