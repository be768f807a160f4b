# osmanthus-dts

osmanthus-dts is the decompress-to-tiled scatter engine of a console SoC. Four
decoder lanes deliver chunks of decompressed data as 128-bit credited beats.
The top divides each chunk's start offset by the surface's row pitch, steps the
beats into tiled virtual addresses, translates them in a 16-entry micro-TLB and
sends them to four staging slices. Each slice combines beats into 64-byte lines
in 128 slots and writes them out on its own AXI4 master. A scoreboard retires
the chunks in sequence order, up to four a cycle, as 64-bit completion records.
Software programs the surface descriptors over APB. The design is built in
ASAP7 for 1.125 GHz (888 ps), with four hardened `dts_slice` partitions, one
hardened `dts_scoreboard` and the top `osmanthus_dts`, and 26 SRAM macros.

![The routed top (final-6): the scoreboard in the north-west corner, the four slices along the south edge, and the top's own logic with the micro-TLB in the strip between them and the north edge](runs/osmanthus_dts-6_final.png)

The routed partitions are drawn in `runs/dts_slice-6_final.png` (eco-11) and
`runs/dts_scoreboard-6_final.png` (the scoreboard's base layout, final-2, from
which eco-10 differs by seven added cells and its rerouted wires).

The design is **not signed off** as a whole. The RTL was frozen at commit
a555cec and changed once after freeze, in the top's APB bridge at commit
f169177: CORE_READY reads low while the APB side is in reset, so a COMMAND
written in the first `pclk` cycle after a short `presetn` is refused with
`apb_pslverr` (bench `+test=short_presetn`, `runs/rtl-freeze.rst`). The
partitions do not contain the bridge. Both are signed off: the whole
`signoff run` of the slice's layout of record (eco-11) and of the
scoreboard's (eco-10), rebuilt from the committed files at commit 9623800,
each end in `SIGNOFF PASS` (28 passed).

The top's layout of record is final-6, the fourteenth build, on the RTL of
commit f169177 and the flow of commit a971388 (final-4's flow of commit
95540b4, with the detailed route stopped at its 39th iteration and a marker
stage before the final report). The detailed route ended on 2 markers on M2:
a short between lane 2's `g_lane[2].u_lane_bus/net13392` and lane 3's
`g_lane[3].u_lane_bus/_130_` at the pin `C` of lane 2's cell `_706_`, and a
spacing error between `pa_data[506]`'s via and slice 2's obstruction. The
final stage mends both on the routed database
(`runs/route-osmanthus_dts.rst`, "Marker stage (final-6)"): lane 3's
inverter `_621_`, which `_130_` crossed lane 2's logic to reach, moves next
to the registers that drive it, its two nets and `pa_data[506]` are routed
again with every other net held, wide guides and keep-outs on M2 and M4
along slice 2's west edge, and three more passes route the nets of the
corner conflicts that each pass leaves, until none is left.

final-6's whole sign-off run ends in `SIGNOFF OPEN` (25 passed; open: ir,
slack, clocks, electrical, each with its row in `signoff/pending`). It passes
routing and LVS, DRC (0 judged markers on 304 of 1,519 windows), the
macros' LEFs, gate-level simulation, equivalence, power, mutants, the
constraint checks, `levels` and the outline goals. It misses setup by
87.9 ps at SS (115 endpoints, in the micro-TLB's flush logic), hold by
8.0 ps at FF (14 endpoints, the port `m0_axi_bvalid` into slice 0), an
output budget by 16.8 ps, port skew (54.3 ps against 44.4 ps on 1 port
register), clock slew at TT (66.2 ps on 11 pins) and the slew limit on 20
pins. Its IR check reads 11.58% and 11.64% because the check feeds each
partition's current at one node (a `tool:` row); the project's stand-in,
with the partitions' current spread over their straps, reads 1.58% and
1.47% against 2%. Flat timing reads -88.2 ps and -17.0 ps. final-5, the
same route before the marker stage, failed `routing` and `lvs` on the two
markers and read the same figures otherwise, but for hold (-9.4 ps at FF on
15 endpoints). Against final-4 (the thirteenth build, on the RTL of a555cec:
setup -110.1 ps, hold -48.2 ps, output -50.7 ps, port skew 57.7 ps, flat
-143.7 ps and -67.6 ps) its setup, hold, output budget, port skew and flat
timing are better; its clock slew (66.2 against 64.9 ps) and worst slew pin
(497.0 against 412.8 ps) are worse. The top's ECO round has not run on
final-6.

Revision B, the late change to the slice's bank-pair arbiter, is specified,
tested at the ports and through probes on both revisions, and built as a
scripted ECO on revision A's routed slice. Revision B's slice is signed off
(rebuilt at commit 9623800, `SIGNOFF PASS`, 29 passed). Revision B's top is
final-6 with revision B's slices, so it carries the bridge change and the
marker stage too. Its whole run on final-6
(`signoff/osmanthus_dts_rev_b.toml`) ends in `SIGNOFF OPEN` (26 passed; open:
ir, slack, clocks, electrical, on the same rows): routing, LVS, DRC (0 judged
markers on 304 windows), `frozen`, equivalence, gate-level simulation and
`rtl` pass, and it misses setup by 87.9 ps, hold by 7.6 ps at FF and the
other limits as revision A's top does. Release 1.0 is not named.

## Targets and measured results

Figures come from the runs named in `runs/runs.csv` and from the whole sign-off
runs recorded in `runs/signoff.csv`, on the frozen RTL (commit a555cec) for
the partitions and on the RTL of commit f169177 for the top.
The slice's figures come from eco-11 and the scoreboard's from eco-10b, both
built on the flow of commit 271f4c3 with the ECO settings and sign-off
configuration of commit 9858c8b, and repeated by eco-11b and eco-10c, rebuilt
on the same partition flow and signed off against the limits of commit
11407a9. grt-6 is built on the flow of commit 271f4c3 and grt-7 on that of
commit 2df9a5f. The top's figures come from grt-13, route-9 and final-6, on the
RTL of commit f169177 and the flow of commit a971388, and its sign-off
figures from the whole run made on that flow; final-4's (RTL a555cec, flow
of commit 95540b4) are given where they compare. Every
figure that involves the SRAM macros rests on their typical-only Liberty
views, so it is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 25 ps uncertainty | 888 ps, no negative slack | scoreboard: setup +0.3 ps, hold +5.6 ps; slice: setup +1.2 ps, hold +5.2 ps; top: setup -87.9 ps at SS (115 of 28,747 endpoints, the micro-TLB's flush logic), hold -8.0 ps at FF (14 of 28,480 endpoints), output setup -16.8 ps on `scan_out[15]` (final-4: -110.1 ps, -48.2 ps and -50.7 ps) | signoff `slack` on eco-10, eco-11, final-6 |
| Flat timing across the hierarchy | no negative slack | setup -88.2 ps at SS (223 endpoints, the top's reset release into slice 3), hold -17.0 ps at FF (85 endpoints, slice 2's fence output into the top) (final-4: -143.7 ps and -67.6 ps) | `scripts/flat_sta.sh` on final-6 (`runs/route-osmanthus_dts.rst`) |
| Sustained rate, four lanes, 4 KiB chunks | 3,000 beats a kcycle or more | 3,264 | bench `+test=workload` on a555cec |
| Beat to bank write, no contention | 9 cycles at most | 8 cycles to AWVALID at the ports, which bounds the bank write at 7 | bench `+test=conflict` (line_to_aw_cycles) |
| Cells in all | about 112,000 | 200,637 at synthesis (slice 32,311 x 4, scoreboard 16,746, top 54,647) | synth-3, synth-3, signoff `size` on final-6 |
| SB_DEPTH | 128 or 256, nearest 112,000 cells | 128 | synth-1, synth-2 |
| SLVT share | 35% of cells at most | slice 11.0%, scoreboard 33.0%, top 23.5% (17,432 of 74,139 cells) | `scripts/slvt_share.tcl` on eco-11, eco-10b; the closure script's count on final-6 |
| Utilization | slice 52%, scoreboard 54% | 52.1%, 54.1% | `scripts/targets.sh` on eco-11, eco-10b |
| Outline | slice 1:2.5, scoreboard 2:1, top 1.6:1 | 84.941 x 209.113 um, 131.704 x 66.932 um, 480.384 x 300.240 um | `runs/rtl-freeze.rst` |
| Channels between partitions | 12 um at most | 11.827 um | `scripts/targets.sh` on final-1 |
| Retire pointer loop | one cycle | +81.2 ps | place-4 (`runs/named-paths.rst`) |
| Bank-pair arbiter to the macro pins | one cycle | +367.7 ps (estimate) | place-4 (`runs/named-paths.rst`) |
| Clock insertion and skew at the registers | top: spread within 44.4 ps, mean within 30 ps of the partitions', 550 ps or less, at SS | slice 367.8 ps mean, 41.9 ps skew at SS; scoreboard 334.0 ps and 57.2 ps at SS; top (final-6, sign-off `clocks`): port skew 54.3 ps at SS (1 of 4,832 port registers over, mean 579.3 ps), clock slew 66.2 ps at TT on 11 pins; the top's registers at 551.7 to 645.7 ps (mean 590.6 ps, spread 94.0 ps) against the partitions' registers' 616.3 ps mean (final-4: port skew 57.7 ps, registers 570.2 to 677.2 ps) | signoff on eco-11, eco-10, final-6; `scripts/targets.sh` on final-6 |
| Coverage | 90% of lines and branches | 99.83% and 99.59% at the top | signoff `coverage`, also in CI |
| Router markers | none | scoreboard 0, slice 0, top 0 after the final stage's marker passes (route-9 ended on 2 on M2: a short and a spacing error) | eco-10b, eco-11, final-6 |
| IR drop | partition 1%, top 2%, 3% per rail in all | scoreboard 0.55% (3.8 mV) at 14.5 mW, slice 0.63% (4.4 mV) at 47.7 mW, on the workload; top (final-6): the check reads 11.58% and 11.64% because it feeds each partition at one node (`tool:` row); the stand-in with each partition's current spread over its straps reads 1.58% on VDD and 1.47% on VSS (243.6 mW in all), 2.10% and 2.10% summed with the slice | signoff `ir` on eco-10, eco-11, final-6; `scripts/ir_spread.tcl` on final-6 (`runs/route-osmanthus_dts.rst`) |
| DRC, LVS, antennas | no error beyond a stock block's | both partitions: DRC 0 judged markers (the slice on 38 of 189 windows), LVS passes; the top: DRC 0 judged markers on 304 of its 1,519 windows, LVS passes; the kit has no antenna rules; the fakerams are LEF pins only | signoff on eco-10, eco-11, final-6 |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the
integration notes (`doc/integration.rst`), the review table
(`doc/design_review.rst`), both Murphi models (`doc/models.rst`), the full
frozen RTL, the self-checking bench with its reference model, coverage and
mutants above the bars, constraints for both modes at every level, scan swap
and stitch (scan outputs behind port buffers), floorplans and power grids,
every level routed to GDS (the top at final-6, on the changed RTL, with routing, DRC, LVS and the partition LEFs passing), both partitions signed off (the slice on eco-11,
the scoreboard on eco-10b), the partitions' views written from their layouts
of record with LEFs that are the same at every stage from placement on, the
gate-level bench at every level, the scan shift through every chain of every
level's final netlist (`runs/scan-shift-check.rst`; both partitions again on
eco-11 and eco-10b) and the four-state run. Review row V1 is settled by the
interface: a chunk takes the descriptor that its lane holds when its header
leaves the lane's header queue (`doc/interface.rst`, "Where requests meet"),
and the bench's `tlb` run checks both sides of that rule.

Open, each with its reason and figure in `signoff/pending` (the top's figures
are final-6's, from its whole run):

- The top's timing. final-6 misses setup by 87.9 ps at SS (115 endpoints,
  from `u_tlb/flush_seen[8]` to `u_tlb/flush_done`), hold by 8.0 ps at FF
  (14 endpoints, from the port `m0_axi_bvalid` into slice 0) and two scan
  outputs' budget by up to 16.8 ps. Flat timing reads -88.2 ps at SS (223
  endpoints, the top's `release_delay[0]` into slice 3's reset stage) and
  -17.0 ps at FF (85 endpoints, slice 2's fence output into the top's
  `fd_valid_q[2]`). The top's ECO round (`make eco-osmanthus_dts`) has not
  run on final-6.
- The top's clock tree. Port skew is 54.3 ps at SS, 52.3 ps at TT and
  52.2 ps at FF against 44.4 ps (1 port register over,
  `g_lane[2].u_lane_bus/credit[11]`), and clock slew 66.2 ps at TT on 11
  pins. The targets script fails the spread of the top's registers (94.0 ps)
  and their insertion (590.6 ps against 550 ps), and reads clock slew up to
  114.7 ps at TT on 14 pins on its own count. The register-tree nets that
  the split left whole and the partitions' trunk, with buffers up to 150 um
  apart, reach their loads at 175 to 269 ps of slew on global routes
  (`runs/route-osmanthus_dts.rst`, "Thirteenth build").
- The top's electrical limits: 20 pins over the 320 ps slew limit at SS
  (worst `g_lane[2].u_lane_bus/_514_/A` at 497.0 ps), 9 at TT and 7 at FF,
  among them slice 2's input `lb_addr[98]` at 137.3 ps against its 120 ps
  at FF.
- The top's IR drop, a `tool:` row: sign-off's check feeds each partition's
  current into the top's grid at one node and reads 11.58% and 11.64%; the stand-in
  (`scripts/ir_spread.tcl`) reproduces that with the solver's own model
  (11.71% and 11.68%) and reads 1.58% on VDD and 1.47% on VSS with each
  partition's current spread over its straps, within the top's 2%. The IR
  budget (`scripts/ir_budget.py` on the whole run's report) sums to 12.10% and 12.26% with the check's figures
  and fails; with the stand-in's it would be 2.10% and 2.10%.
- Revision B's top is final-6 with revision B's slices and shares its
  misses (its whole run: `SIGNOFF OPEN`, 26 passed; hold -7.6 ps at FF).
  Release 1.0 is not named.
- The divider does two non-restoring iterations a cycle, not the planned four,
  which missed 888 ps at SS. It skips the leading iterations that the operand
  lengths rule out, and the workload rate is met with it.
- The fakeram macros have no layout, so DRC and LVS see them as their LEF
  pins only.

## Run time

Measured on this machine (15 cores, 48 GB) for final-6, with other runs
beside most steps. The partitions' chains from their trees through their ECO
rounds and views took 1 hour 26 minutes (slice) and 1 hour 47 minutes
(scoreboard), side by side on 8 threads each. The top's synthesis, floorplan
and placement on the partitions' early views took 15 minutes on 6 threads,
and its tree stage 29 minutes on 8 threads. Its detailed route, stopped at
its 39th iteration, took 2 hours 17 minutes on 11 threads (peak 25.8 GB;
global route 8 minutes), and the final stage 28 minutes (its four marker
passes 15 of them, on 4 threads; the final report and the GDS on 8). The
top's whole sign-off run took 77 minutes on 8 cores (DRC 3,576 s), and
`make views` for both revisions' tops 9 minutes on 4 threads. Two whole runs of the top side by
side, or one beside flat timing, did not fit in the 48 GB: the kernel
stopped one of them out of memory each time, so the two tops' runs go one
after the other. Revision B's slice took 1 hour 27 minutes on 4 threads. Added
up along the critical path (the scoreboard, the top's tree to GDS, its views
and the two tops' whole runs one after the other), `make signoff` comes to
about 7 hours 50 minutes without the top's ECO round, over the 6-hour
target. It has not been timed as one run from a clean checkout.

## Revision B

Revision B changes only `dts_bank_arb` and the drain queue of the slice
(*osmanthus-dts design plan*, section Late change, and *osmanthus-dts
interface*, revision B). The RTL and bench changes are patches
(`eco/rev_b/rtl.patch`, `eco/rev_b/tb.patch`) that `make rev_b-rtl` and
`make rev_b-tb` apply to copies in `build/rev_b/`, so `rtl/` and `tb/` stay
revision A's. `make eco-rev_b-dts_slice` synthesizes the patched RTL and
patches revision A's routed slice (`flow/scripts/eco_rev_b.tcl`), and
`make signoff-rev_b-dts_slice` signs it off with `signoff/dts_slice_rev_b.toml`.

| Target | Specification | Revision A | Revision B | Run |
|---|---|---|---|---|
| Sustained rate, workload | 3,000 beats a kcycle or more | 3,295 | 3,230 | `scripts/streaming_latency.sh` (`runs/streaming-latency.rst`), commit 6dba42a |
| Starved drain, arbiter run, AW to WLAST | wins on its fifth arbitration (12 cycles at most) | 55 cycles | 12 cycles | same |
| Conflict eviction under a stream, AW to WLAST | goes ahead of new writes to its banks (4 cycles at most) | 10 cycles | 4 cycles | same |
| Quiet line, bank write | 9 cycles at most | 7 | 7 | same |
| Mutants on the change | caught | | 42 and 43 of 46 (ports, probes) | `scripts/rev_b_mutants.sh` |
| ECO size | 300 cells added plus moved at most | | 123 | `signoff run signoff/dts_slice_rev_b.toml` on eco-rev_b-3 (`runs/eco-rev_b-dts_slice.rst`), commit 08db2c8 |
| Setup and hold at SS and FF | no negative slack | +1.2 ps, +5.2 ps | +1.3 ps, +5.2 ps | same |
| Equivalence to the RTL | proved | pass | pass | same |
| Routing and DRC | none beyond a stock block's | pass | pass, no router marker and 0 judged DRC markers (38 of 189 windows) | same |

Revision B's slice is signed off. One clean run of `make
eco-rev_b-dts_slice` (1 hour 17 minutes on 4 threads) made the layout, and
its whole sign-off run ended in `SIGNOFF PASS dts_slice_rev_b: 29 passed`.
The same target rebuilt it on a new machine at commit 9623800 (1 hour 27 minutes on
4 threads beside other runs), with the same figures and again `SIGNOFF PASS`
(29 passed), and `make views-rev_b-dts_slice` wrote its views from that
layout. Revision B's RTL and bench copies are made again whenever `rtl/`,
`tb/` or a patch changes in content, so both carry the bridge change.
Revision B's top below is made on final-6.

`make views` built the hand-off views of both revisions at every level
(`build/views/rev_a` and `build/views/rev_b`), the tops' on final-6.
Revision B's top is final-6's database with the slices on revision B's
abstract and revision B's slice layout in its GDS
(`flow/scripts/rev_b_top.tcl`, `flow/scripts/replace_block_gds.py`). Its
whole run on final-6 (`signoff run signoff/osmanthus_dts_rev_b.toml -j 8
--record`, 74 minutes, DRC 4,102 s, made after revision A's top's run, since
two at once do not fit in memory) ends in `SIGNOFF OPEN osmanthus_dts_rev_b`
(26 passed; open: ir, slack, clocks, electrical). `frozen` passes (26 items:
the top's cells, wires, pins, outline and clock tree are revision A's), and
so do routing, LVS, DRC (0 judged markers on 304 of 1,519 windows),
equivalence, gate-level simulation and `rtl`. It reads setup -87.9 ps at
SS, hold -7.6 ps at FF (14 endpoints) and -0.9 ps at TT, output setup
-16.7 ps, the same port skew, clock slew and slew pins as revision A's top,
and 11.57% and 11.62% at the IR check. Release 1.0 is not named.

## Using the repository

You need the machine's EDA tools on `PATH` (OpenROAD with OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, KLayout) and the `signoff`
command, which is the project's sign-off: only `SIGNOFF PASS` from it counts as
signed off. `make model` also needs Rumur (`apt-get install rumur`).

| Command | What it does |
|---|---|
| `make test` | The checks that CI runs (`.ci/run` installs what they need and calls this): `signoff run --only lock,design,bench`, coverage and mutants at every level, the sequence-wrap run, the four-state run, the slice's flow through placement with its gates, the floorplan and scan target script, the SLVT count, the scan shift through the slice's chains, and `signoff run --early` at every level. About 20 minutes on 15 idle cores. |
| `make synth-LEVEL`, `floorplan-`, `place-`, `cts-`, `route-`, `final-` | One stage of one level (`dts_slice`, `dts_scoreboard`, `osmanthus_dts`), in `build/flow/LEVEL`. The top's detailed route stops at its 39th iteration, and its final stage first mends the route's 2 markers on the routed database (a cell moved, three nets routed again with every other net held, then the nets of any corner conflict) and then reports it. The top is synthesized and placed on the partitions' views from their clock trees (`make abstracts-early`), and given its tree, routed and reported on their final views (`make abstracts`); the LEFs of both are the same, since a partition's LEF obstructs its whole outline. |
| `make report-LEVEL` | The final report with its closure stage and the GDS again, on the routed database. |
| `make eco-LEVEL` | An ECO round on a routed partition (`flow/scripts/eco_route.tcl`): slew, port buffers, setup and hold repaired, written as the variant `eco` beside `base`. By default only the changed nets are routed again; with `ECO_REROUTE=all` the whole block is. The Makefile sets each partition's round (the slice's eco-11, the scoreboard's eco-10), whose variant is its layout of record (`flow/layout_variants`). The top's round (`make eco-osmanthus_dts`) is not part of `make signoff` or CI, because the top's layout of record is its base; it last ran on final-4, at commit 95540b4, and was stopped in its route. |
| `make signoff` | Every level to GDS and a whole `signoff run`, partitions first (each through its ECO round), then the project's own checks (`scripts/project_checks.sh`): outline and clock targets, SLVT share, scan shift through every chain, the four-state run, flat timing and the shared IR-drop budget. |
| `make views` | The hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF from the one extraction, copied for each corner, SDC per mode) of both revisions at every level in `build/views/REVISION/LEVEL`, from the layouts of record. |
| `make model` | Both Murphi models, about five minutes. |
| `make bench-wrap` | The sequence-wrap bench run alone. |
| `make targets-LEVEL`, `flat-timing`, `ir-budget`, `scan-shift-LEVEL`, `fourstate` | Single project checks (`runs/targets-check.rst`, `runs/flat-timing.rst`, `runs/scan-shift-check.rst`, `runs/fourstate-check.rst`). |
| `make check-floorplan-LEVEL`, `slvt-LEVEL`, `picture-LEVEL`, `bumps` | The floorplan and scan targets, the SLVT share, a layout picture, and the top's bump feed points. |
| `scripts/ir_spread.tcl` | The stand-in for the top's IR-drop check: the top's grid with each partition's current spread over its area (`runs/ir-top.rst`). |

`build/` may be a link to a folder outside the checkout. Every result can be
rebuilt from the committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | The RTL, one module per file. SRAMs, synchronizers and the reset synchronizer sit behind `dts_ram_*`, `dts_regfile_128x64`, `dts_sync` and `dts_reset_sync`. |
| `sim/` | Simulation models of the three SRAM macros. |
| `tb/` | The self-checking bench and its reference model (`dts_ref_pkg`). |
| `model/` | The Murphi models of the completion protocol and the slice's combine pipeline. |
| `constraints/` | SDC for each level, `func` and `shift`. |
| `flow/` | OpenROAD-flow-scripts configurations and the project's hooks: synthesis, floorplan, power grid, scan, placement gates, clock tree, closure, views. |
| `scripts/` | The project's own checks and the CI steps. |
| `signoff/` | Sign-off configuration for each level, the locked limits, the top's bump points and `pending`. |
| `tests/` | Inputs and benches of the project's own checks. |
| `doc/` | Specification, interface, integration notes, review table and model record. |
| `runs/` | The runs table and a record of each run that decided something. |
