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

![The routed top (final-4): the scoreboard in the north-west corner, the four slices along the south edge, and the top's own logic with the micro-TLB in the strip between them and the north edge](runs/osmanthus_dts-6_final.png)

The routed partitions are drawn in `runs/dts_slice-6_final.png` (eco-11) and
`runs/dts_scoreboard-6_final.png` (the scoreboard's base layout, final-2, from
which eco-10 differs by seven added cells and its rerouted wires).

The design is **not signed off** as a whole. The RTL was frozen at commit
a555cec and changed once after freeze, in the top's APB bridge at commit
f169177: CORE_READY now reads low while the APB side is in reset, so a
COMMAND written in the first `pclk` cycle after a short `presetn` is refused
with `apb_pslverr` instead of being acknowledged and dropped (bench
`+test=short_presetn`, `runs/rtl-freeze.rst`). The partitions do not contain
the bridge. Both are signed off: the whole `signoff run` of the slice's layout
of record (eco-11) and of the scoreboard's (eco-10), rebuilt from the
committed files on a new machine at commit 9623800, each end in
`SIGNOFF PASS` (28 passed, same figures as before).

The top is being built again on the changed RTL (the fourteenth build, on
final-4's flow, `runs/route-osmanthus_dts.rst`, "Fourteenth build"): its
placement and tree stage are done. Its detailed route, run twice to the same
markers at each iteration, holds 2 markers on M2 from its 37th iteration
on; its stubborn-tiles iterations after that took 22 to 24 minutes each,
and the 53rd had run over an hour when this README was committed, with the
route still running. The top's
final stage now routes again the nets that the remaining markers name, with
every other net held, before the final report (commit 38bc65a); on the top
that step has not yet run. Until the build and its whole runs for both
revisions are made, no routed top carries the bridge change, and the
figures below are final-4's, whose RTL is that of a555cec.

final-4, the top's last routed build, was built on the flow of commit 95540b4
with a denser power grid, split wide branches in its register tree and a
120 ps slew limit on the partitions' view inputs (`runs/route-osmanthus_dts.rst`,
"Thirteenth build"). Its whole sign-off run passes LVS, routing, the
macros' LEFs, gate-level simulation, equivalence, power and the constraint
checks, DRC (0 judged markers on 304 of 1,519 windows), `levels` and the
outline goals, and ends in `SIGNOFF OPEN` (25 passed; open: ir, slack,
clocks, electrical, each with its row in `signoff/pending`). It misses
setup by 110.1 ps at SS (176 endpoints, a lane divider), hold by 48.2 ps at
FF (67 endpoints, slice 0's fence outputs into the top), an output budget
by 50.7 ps, port skew (57.7 ps against 44.4 ps on 4 port registers), clock
slew at TT (64.9 ps on 9 pins) and the slew limit on 21 pins. Its IR check
reads 11.6% because the check feeds each partition's current at one node
(a `tool:` row); the project's stand-in, with the partitions' current spread
over their straps, reads 1.51% and 1.41% against 2%. final-3, the top before
it (flow of commit 7d516a8), missed setup by 89.9 ps, hold by 16.6 ps and
port skew by 0.8 ps, so the thirteenth build's changes gave the grid its
margin and the flat setup 55 ps, but lost on the top's own timing and
clock (below). Flat timing reads -143.7 ps and -67.6 ps (final-3: -198.6 ps
and -22.1 ps). The top's ECO round has not yet routed a database.

Revision B, the late change to the slice's bank-pair arbiter, is specified,
tested at the ports and through probes on both revisions, and built as a
scripted ECO on revision A's routed slice. Revision B's slice is signed off
(rebuilt at commit 9623800, `SIGNOFF PASS`, 29 passed). Revision B's top is
revision A's top with revision B's slices, so it carries the bridge change
too; it waits for the fourteenth build, and its whole run has not been made
(see "Revision B" below).

## Targets and measured results

Figures come from the runs named in `runs/runs.csv` and from the whole sign-off
runs recorded in `runs/signoff.csv`, all on the frozen RTL (commit a555cec).
The slice's figures come from eco-11 and the scoreboard's from eco-10b, both
built on the flow of commit 271f4c3 with the ECO settings and sign-off
configuration of commit 9858c8b, and repeated by eco-11b and eco-10c, rebuilt
on the same partition flow and signed off against the limits of commit
11407a9. grt-6 is built on the flow of commit 271f4c3 and grt-7 on that of
commit 2df9a5f. The top's figures come from grt-12, route-8 and final-4, on the flow of
commit 95540b4, and its sign-off figures from the whole run made on that
commit; final-3's (flow of commit 7d516a8) are given where they compare. Every
figure that involves the SRAM macros rests on their typical-only Liberty
views, so it is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 25 ps uncertainty | 888 ps, no negative slack | scoreboard: setup +0.3 ps, hold +5.6 ps; slice: setup +1.2 ps, hold +5.2 ps; top: setup -110.1 ps at SS (176 of 28,706 endpoints, a lane divider), hold -48.2 ps at FF (67 of 28,439 endpoints), output setup -50.7 ps on `tlb_req_vpn[6]` (final-3: -89.9 ps, -16.6 ps and -4.1 ps) | signoff `slack` on eco-10, eco-11 (this session's runs), final-4 |
| Flat timing across the hierarchy | no negative slack | setup -143.7 ps at SS (736 endpoints, worst one lane bus bit into slice 0), hold -67.6 ps at FF (2,309 endpoints, slice 0 into the top) (final-3: -198.6 ps and -22.1 ps) | `scripts/flat_sta.sh` on final-4 (`runs/route-osmanthus_dts.rst`) |
| Sustained rate, four lanes, 4 KiB chunks | 3,000 beats a kcycle or more | 3,264 | bench `+test=workload` on a555cec |
| Beat to bank write, no contention | 9 cycles at most | 8 cycles to AWVALID at the ports, which bounds the bank write at 7 | bench `+test=conflict` (line_to_aw_cycles) |
| Cells in all | about 112,000 | 200,651 at synthesis (slice 32,311 x 4, scoreboard 16,746, top 54,661) | synth-3, synth-3, synth-4 |
| SB_DEPTH | 128 or 256, nearest 112,000 cells | 128 | synth-1, synth-2 |
| SLVT share | 35% of cells at most | slice 11.0%, scoreboard 33.0%, top 24.1% (17,840 of 74,124 cells) | `scripts/slvt_share.tcl` on eco-11, eco-10b; the closure script's count on final-4 |
| Utilization | slice 52%, scoreboard 54% | 52.1%, 54.1% | `scripts/targets.sh` on eco-11, eco-10b |
| Outline | slice 1:2.5, scoreboard 2:1, top 1.6:1 | 84.941 x 209.113 um, 131.704 x 66.932 um, 480.384 x 300.240 um | `runs/rtl-freeze.rst` |
| Channels between partitions | 12 um at most | 11.827 um | `scripts/targets.sh` on final-1 |
| Retire pointer loop | one cycle | +81.2 ps | place-4 (`runs/named-paths.rst`) |
| Bank-pair arbiter to the macro pins | one cycle | +367.7 ps (estimate) | place-4 (`runs/named-paths.rst`) |
| Clock insertion and skew at the registers | top: spread within 44.4 ps, mean within 30 ps of the partitions', 550 ps or less, at SS | slice 367.8 ps mean, 41.9 ps skew at SS; scoreboard 334.0 ps and 57.2 ps at SS; top (final-4, sign-off `clocks`): port skew 57.7 ps at SS (4 of 4,832 port registers over, mean 601.7 ps), clock slew 64.9 ps at TT on 9 pins; the top's registers at 570.2 to 677.2 ps (mean 613.1 ps, spread 107.0 ps) against the partitions' registers' 601.1 ps mean (final-3: port skew 45.2 ps, registers 558.8 to 656.3 ps) | signoff on eco-11, eco-10, final-4; `scripts/targets.sh` on final-4 |
| Coverage | 90% of lines and branches | 99.83% and 99.59% at the top | signoff `coverage`, also in CI |
| Router markers | none | scoreboard 0, slice 0, top 0 | eco-10b, eco-11, route-8 |
| IR drop | partition 1%, top 2%, 3% per rail in all | scoreboard 0.55% (3.8 mV) at 14.5 mW, slice 0.63% (4.4 mV) at 47.7 mW, on the workload; top (final-4): the check reads 11.58% and 11.64% because it feeds each partition at one node (`tool:` row); the stand-in with each partition's current spread over its straps reads 1.51% on VDD and 1.41% on VSS (242.3 mW in all), 2.03% and 2.04% summed with the slice (final-3 on the former grid: 3.70% and 3.37%) | signoff `ir` on eco-10, eco-11, final-4; `scripts/ir_spread.tcl` on final-4 (`runs/ir-top.rst`) |
| DRC, LVS, antennas | no error beyond a stock block's | both partitions: DRC 0 judged markers (the slice on 38 of 189 windows); the top 0 judged markers on 304 of its 1,519 windows; LVS passes at every level, the top's included; the kit has no antenna rules; the fakerams are LEF pins only | signoff on eco-10, eco-11, final-4 |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the
integration notes (`doc/integration.rst`), the review table
(`doc/design_review.rst`), both Murphi models (`doc/models.rst`), the full
frozen RTL, the self-checking bench with its reference model, coverage and
mutants above the bars, constraints for both modes at every level, scan swap
and stitch (scan outputs behind port buffers), floorplans and power grids,
every level routed to GDS (the top's current flow at final-4, clean at detailed route, with its LVS, routing and partition LEFs passing), both partitions signed off (the slice on eco-11,
the scoreboard on eco-10b), the partitions' views written from their layouts
of record with LEFs that are the same at every stage from placement on, the
gate-level bench at every level, the scan shift through every chain of every
level's final netlist (`runs/scan-shift-check.rst`; both partitions again on
eco-11 and eco-10b) and the four-state run. Review row V1 is settled by the
interface: a chunk takes the descriptor that its lane holds when its header
leaves the lane's header queue (`doc/interface.rst`, "Where requests meet"),
and the bench's `tlb` run checks both sides of that rule.

Open, each with its reason and figure in `signoff/pending` (the top's figures
are final-4's, from its whole run):

- The APB bridge change (commit f169177) in a routed top. The top's
  fourteenth build on the changed RTL and the whole sign-off runs of both
  revisions' tops on it are not finished: its detailed route was still
  running, at 2 markers, and the final stage's marker passes have not run
  on the top.

- The top's timing. final-4 misses setup by 110.1 ps at SS (176 endpoints,
  the lanes' dividers first), hold by 48.2 ps at FF (67 endpoints, slice 0's
  fence outputs into the top's registers) and three translation outputs'
  budget by up to 50.7 ps. Flat timing reads -143.7 ps and -67.6 ps. Both
  flat misses turn on slice 0's registers, which flat timing clocks about
  117 ps earlier than the top's tree expected from the slice's view; that
  difference has not been read. The top's ECO round (`make
  eco-osmanthus_dts`, the whole block routed again on 10 threads) reached
  -92.2 ps and -0.1 ps on the extraction and 13 slew misses, and was stopped
  in its first routing iteration to free the cores for the sign-off run.
- The top's clock tree. Port skew is 57.7 ps at SS, 60.6 ps at TT and
  63.1 ps at FF against 44.4 ps (4 port registers over), and clock slew
  64.9 ps at TT on 9 pins. The targets script fails the spread of the top's
  registers (107.0 ps) and their insertion (613.1 ps against 550 ps). The
  split of wide tree nets narrowed the spread at the first global route but
  not through the repairs and the second route; the register-tree nets that
  it left whole and the partitions' trunk, with buffers up to 150 um apart,
  still reach their loads at 175 to 269 ps of slew on global routes
  (`runs/route-osmanthus_dts.rst`, "Thirteenth build").
- The top's electrical limits: 21 pins over the 320 ps slew limit at SS
  (worst 412.8 ps), 9 at TT and 10 at FF.
- The top's IR drop, a `tool:` row: sign-off's check feeds each partition's
  current into the top's grid at one node and reads 11.58% and 11.64%; the
  stand-in (`scripts/ir_spread.tcl`) reproduces that with the solver's own
  model and reads 1.51% and 1.41% with each partition's current spread over
  its straps, within the top's 2%. The IR budget (`scripts/ir_budget.py` on
  the whole run's report) sums to 12.10% and 12.26% with the check's figures
  and fails; with the stand-in's it would be 2.03% and 2.04%.
- final-4 against final-3: the new grid and the flat lane-bus slews
  improved, while the top's setup, hold, output budget, port skew, clock
  slew and slew limit all read worse. The input slew limit added about 4,000
  buffers at the tree stage, the detailed route took 1 hour 45 minutes
  against 51.5 minutes, and which of the three changes cost the top's own
  timing has not been separated.
- Revision B's top waits for the fourteenth build, and its whole run has not
  been made; release 1.0 is not named.
- The divider does two non-restoring iterations a cycle, not the planned four,
  which missed 888 ps at SS. It skips the leading iterations that the operand
  lengths rule out, and the workload rate is met with it.
- The fakeram macros have no layout, so DRC and LVS see them as their LEF
  pins only.

## Run time

Measured on this machine (15 cores, 48 GB) for final-4, with other runs
beside each step. The slice's chain from synthesis to its ECO round and
views took 1 hour 25 minutes and the scoreboard's 1 hour 46 minutes, side by
side on 8 threads each (for final-3; the partitions were not rebuilt for
final-4). The top's floorplan and placement on the partitions' early views
took 8 minutes on 6 threads. From the partitions' final views, the tree
stage with its repairs on global routes took 41 minutes on 8 threads, and
the route stage 1 hour 58 minutes on 11 threads (global route 4.6 minutes,
detailed route 1 hour 45 minutes, against 51.5 minutes for final-3); the
final report and the GDS took 11 minutes. The top's whole sign-off run took
65 minutes on 8 cores, 61 of them DRC, beside the ECO round at the lowest
priority. Revision B's slice took 1 hour 17 minutes
on 4 threads, and `make views` for both revisions about 20 minutes on 4
threads. Added up along the critical path (the scoreboard, the top's tree to
GDS, its views and the two tops' whole runs side by side), `make signoff`
comes to about 6 hours 10 minutes without the top's ECO round, over the
6-hour target. The fourteenth build's detailed route took longer than
final-4's: 2 hours 50 minutes on 11 threads to reach 2 markers at its 37th
iteration, then 22 minutes to over an hour for each stubborn-tiles
iteration, so the critical path is longer still on the changed RTL. It has not been timed as one run from a clean checkout.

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
Revision B's top below was last made on final-3 and waits for the top's
fourteenth build.

`make views` built the hand-off views of both revisions at every level on
final-3 (`build/views/rev_a` and `build/views/rev_b`). Revision B's top is
final-3's database with the slices on revision B's abstract and revision
B's slice layout in its GDS (`flow/scripts/rev_b_top.tcl`,
`flow/scripts/replace_block_gds.py`). A partial run of its configuration
(`signoff run signoff/osmanthus_dts_rev_b.toml --only
frozen,slack,clocks,electrical,goals`) passes `frozen` (26 items: the top's
cells, wires, pins, outline and clock tree are revision A's) and the ECO's
size goal (0 top cells touched), and reads the same setup, hold, clock and
slew figures as revision A's top, whose misses it shares. Its whole run has
not been made, and release 1.0 is not named.

## Using the repository

You need the machine's EDA tools on `PATH` (OpenROAD with OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, KLayout) and the `signoff`
command, which is the project's sign-off: only `SIGNOFF PASS` from it counts as
signed off. `make model` also needs Rumur (`apt-get install rumur`).

| Command | What it does |
|---|---|
| `make test` | The checks that CI runs (`.ci/run` installs what they need and calls this): `signoff run --only lock,design,bench`, coverage and mutants at every level, the sequence-wrap run, the four-state run, the slice's flow through placement with its gates, the floorplan and scan target script, the SLVT count, the scan shift through the slice's chains, and `signoff run --early` at every level. About 20 minutes on 15 idle cores. |
| `make synth-LEVEL`, `floorplan-`, `place-`, `cts-`, `route-`, `final-` | One stage of one level (`dts_slice`, `dts_scoreboard`, `osmanthus_dts`), in `build/flow/LEVEL`. The top's final stage first routes again, with every other net held, the nets that the detailed route's remaining markers name. The top is synthesized and placed on the partitions' views from their clock trees (`make abstracts-early`), and given its tree, routed and reported on their final views (`make abstracts`); the LEFs of both are the same, since a partition's LEF obstructs its whole outline. |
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
