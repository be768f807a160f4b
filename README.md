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

![The routed top (final-1): the scoreboard in the north-west corner, the four slices along the south edge, and the top's own logic in the strip between them and the north edge](runs/osmanthus_dts-6_final.png)

The routed partitions are drawn in `runs/dts_slice-6_final.png` (eco-11) and
`runs/dts_scoreboard-6_final.png` (the scoreboard's base layout, final-2, from
which eco-10 differs by seven added cells and its rerouted wires).

The design is **not signed off** as a whole. The RTL is frozen at commit
a555cec (`runs/rtl-freeze.rst`). Both partitions are signed off: the whole
`signoff run` of the slice's layout of record (eco-11, an ECO round with two
hold buffers on its rebuild final-4) and of the scoreboard's (eco-10) each end
in `SIGNOFF PASS`, and did so again when both were rebuilt from the committed
files on a new machine (eco-11b and eco-10c, with the same figures and the
limits' outline goals). The top's last routed layout is final-1, whose whole
run ran to its end with every miss in `signoff/pending`: it misses timing by
hundreds of picoseconds, because its own registers' clock arrivals spread over
616 ps at SS. Its clock distribution has since been designed from the
floorplan (clock port on the north edge, partitions' trunk from there, tree
lined up with the partitions' final views). The latest top, grt-9 (built on
this machine on the flow of commit bdecf38), carries the repair on
global-route parasitics as a scripted end of the tree stage and routes
without overflow, but misses setup at SS by 914.8 ps at global route,
because the micro-TLB was placed in the west column, about 170 um from the
lanes' lookups. A trial with the TLB among the lanes (tlbn) reached -99.7 ps
after the repair. No top of the current flow has been routed in detail
(`runs/route-osmanthus_dts.rst`, "Tenth build").

Revision B, the late change to the slice's bank-pair arbiter, is specified,
tested at the ports and through probes on both revisions, and built as a
scripted ECO on revision A's routed slice. Revision B's slice is signed off
on one clean run of the committed scripts, and revision B's top is not built
(see "Revision B" below).

## Targets and measured results

Figures come from the runs named in `runs/runs.csv` and from the whole sign-off
runs recorded in `runs/signoff.csv`, all on the frozen RTL (commit a555cec).
The slice's figures come from eco-11 and the scoreboard's from eco-10b, both
built on the flow of commit 271f4c3 with the ECO settings and sign-off
configuration of commit 9858c8b, and repeated by eco-11b and eco-10c, rebuilt
on the same partition flow and signed off against the limits of commit
11407a9. grt-6 is built on the flow of commit 271f4c3 and grt-7 on that of
commit 2df9a5f. The top's other figures come from route-5 and final-1, on the
flow of commit b12be7f (its whole sign-off run ran on commit 3790771). Every
figure that involves the SRAM macros rests on their typical-only Liberty
views, so it is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 25 ps uncertainty | 888 ps, no negative slack | scoreboard: setup +0.3 ps, hold +5.6 ps; slice: setup +1.2 ps, hold +5.2 ps; top: setup -415.6 ps at SS (1,647 of 28,047 endpoints), hold -266.4 ps at FF (3,367 endpoints) | signoff `slack` on eco-10b, eco-11, final-1 |
| Flat timing across the hierarchy | no negative slack | setup -783.4 ps at SS (12,995 endpoints), hold -299.7 ps at FF (3,928 endpoints) | `scripts/flat_sta.sh` on final-1 (`runs/flat-timing.rst`) |
| Sustained rate, four lanes, 4 KiB chunks | 3,000 beats a kcycle or more | 3,264 | bench `+test=workload` on a555cec |
| Beat to bank write, no contention | 9 cycles at most | 8 cycles to AWVALID at the ports, which bounds the bank write at 7 | bench `+test=conflict` (line_to_aw_cycles) |
| Cells in all | about 112,000 | 200,651 at synthesis (slice 32,311 x 4, scoreboard 16,746, top 54,661) | synth-3, synth-3, synth-4 |
| SB_DEPTH | 128 or 256, nearest 112,000 cells | 128 | synth-1, synth-2 |
| SLVT share | 35% of cells at most | slice 11.0%, scoreboard 33.0%, top 18.2% | `scripts/slvt_share.tcl` on eco-11, eco-10b, final-1 |
| Utilization | slice 52%, scoreboard 54% | 52.1%, 54.1% | `scripts/targets.sh` on eco-11, eco-10b |
| Outline | slice 1:2.5, scoreboard 2:1, top 1.6:1 | 84.941 x 209.113 um, 131.704 x 66.932 um, 480.384 x 300.240 um | `runs/rtl-freeze.rst` |
| Channels between partitions | 12 um at most | 11.827 um | `scripts/targets.sh` on final-1 |
| Retire pointer loop | one cycle | +81.2 ps | place-4 (`runs/named-paths.rst`) |
| Bank-pair arbiter to the macro pins | one cycle | +367.7 ps (estimate) | place-4 (`runs/named-paths.rst`) |
| Clock insertion and skew at the registers | top: spread within 44.4 ps, mean within 30 ps of the partitions', 550 ps or less, at SS | slice 367.8 ps mean, 41.9 ps skew at SS; scoreboard 334.0 ps and 57.2 ps at SS; top's own registers 812.8 ps mean, 615.8 ps skew at SS, with the partitions' clock pins at 427.7 ps mean; grt-9 at its tree (placement estimates): top's registers 550.6 to 634.1 ps (mean 582.9 ps), partitions' registers 561.0 ps mean; at global route: 584.7 to 775.5 ps (mean 625.2 ps), partitions' 616.0 ps, clock slew at TT up to 407.6 ps on 11 pins of the TLB's gate copies | `scripts/targets.sh` on eco-11, eco-10b, final-1, cts-10, grt-9 |
| Coverage | 90% of lines and branches | 99.83% and 99.59% at the top | signoff `coverage`, also in CI |
| Router markers | none | scoreboard 0, slice 0, top 0 | eco-10b, eco-11, route-5 |
| IR drop | partition 1%, top 2%, 3% per rail in all | scoreboard 0.55% (3.8 mV) at 14.5 mW, slice 0.63% (4.4 mV) at 47.7 mW, on the workload; top 18.70% on VSS and 16.73% on VDD at 231.2 mW (final-1), most of it because the check's solver feeds each partition's whole current in at one node (a `tool:` row); with that current spread over the partitions, the partitions' current alone drops 3.52% on final-1's grid and 1.84% on the new grid with M8 and M9 three times as dense, the top's own cells not included | signoff `ir` on eco-10b, eco-11, final-1; `scripts/ir_spread.tcl` (`runs/ir-top.rst`) |
| DRC, LVS, antennas | no error beyond a stock block's | both partitions and the top: DRC 0 judged markers (the slice on 38 of 189 windows, the top on 304 of its 1,519); LVS passes on both partitions and finds 3 shorts at the top; the kit has no antenna rules; the fakerams are LEF pins only | signoff on eco-10b, eco-11, final-1 |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the
integration notes (`doc/integration.rst`), the review table
(`doc/design_review.rst`), both Murphi models (`doc/models.rst`), the full
frozen RTL, the self-checking bench with its reference model, coverage and
mutants above the bars, constraints for both modes at every level, scan swap
and stitch (scan outputs behind port buffers), floorplans and power grids,
every level routed to GDS, both partitions signed off (the slice on eco-11,
the scoreboard on eco-10b), the partitions' views written from their layouts
of record with LEFs that are the same at every stage from placement on, the
gate-level bench at every level, the scan shift through every chain of every
level's final netlist (`runs/scan-shift-check.rst`; both partitions again on
eco-11 and eco-10b) and the four-state run. Review row V1 is settled by the
interface: a chunk takes the descriptor that its lane holds when its header
leaves the lane's header queue (`doc/interface.rst`, "Where requests meet"),
and the bench's `tlb` run checks both sides of that rule.

Open, each with its reason and figure in `signoff/pending` (the top's figures
are final-1's, its last whole run):

- The top's timing and clock tree. grt-9, the latest top, misses setup at SS by 914.8 ps at global route (the lanes' lookups into a TLB placed in the west column; `runs/route-osmanthus_dts.rst`, "Tenth build"). final-1 misses setup by 415.6 ps at SS and
  hold by 266.4 ps at FF, and flat timing shows the same; port skew is 152.0
  ps against 44.4 ps and clock slew 250.3 ps against 60 ps. grt-6 (clock
  gates split by region, the partitions' trunk from the west edge) reached
  global route with setup -262.0 ps at SS and hold -51.2 ps at FF, its
  registers at about 955 ps of insertion. grt-7 moves the clock port to the
  north edge and builds the partitions' trunk from there (`doc/plan.rst`,
  "The top's clock distribution"). At its tree, on placement estimates at SS,
  the top's registers arrive at 595.0 ps mean (562.2 to 692.0 ps) and the
  partitions' registers at 588.1 ps mean, with 28 hold buffers and 259 delay
  cells where grt-6 needed 776. The targets script passes the mean and the
  clock slew (54.5 ps at TT) and fails the spread (129.8 ps against 44.4 ps)
  and the insertion (595.0 ps against 550 ps), which the trunk to the
  farthest partition pins sets. Routed once by hand before the balance
  (grt-7q), the registers arrive at 614.0 to 765.1 ps at SS and the
  partitions' registers at 630.2 ps mean, setup misses by 415.9 ps on a long
  wire from lane 2's translation stage to the shared TLB, and clock slew at
  TT reaches 135.4 ps. The flow's own global route of grt-7, with the
  balance and the repair on routed parasitics, had not ended when these
  figures were written.
- The lane bus registers now stand in a band above the middle slices. That
  splits the long lane-bus paths in two, but adds the wires from each lane to
  the band: the tree trial c6 reached 1.33 million um of global route
  (tree5, the lane bus registers with their lanes: 1.01 million), its
  stage's global route took 49 minutes and ended with 14 gcells over, and
  the flow's last incremental route stopped on that (GRT-0116). Whether the band stays is decided at grt-7's global
  route.
- The top's electrical limits at final-1: 533 pins over the 320 ps slew limit
  at SS (worst 737.8 ps) and 35 over their capacitance limit.
- The top's LVS at final-1: 3 shorts, where the top's routes used strips that
  the old partition LEFs left open. The LEFs now obstruct the whole outline,
  and the macros' LEF check should pass on a top built on them; neither has
  been judged on a new top yet.
- The top's IR drop, a `tool:` row. Sign-off's check read 18.70% on VSS and
  16.73% on VDD at final-1 against 2%, because its solver feeds each
  partition's whole current into the top's grid at one node near its centre.
  `scripts/ir_spread.tcl` stands in, with that current spread over each
  partition: the partitions' current alone drops 3.52% on final-1's grid and
  1.84% on the current grid, whose M8 and M9 straps are three times as dense.
  The top's own cells are not in those figures, since no routed top of the
  current grid exists yet (`runs/ir-top.rst`).
- The top's outline goals (die area and aspect) have not been judged by a
  whole run, since the top has no routed database of the current flow. Its
  floorplan is 480.384 x 300.240 um (144,231 um2 against at most 144,300,
  aspect 1.600). The size check passes since the planned size was corrected
  to 52,000 cells (`signoff run --only size`, 50,651 cells).
- The top's `levels` check, which failed at final-1 while the slice's run was
  open; the slice now passes, and the top has not been run again.
- The divider does two non-restoring iterations a cycle, not the planned four,
  which missed 888 ps at SS. It skips the leading iterations that the operand
  lengths rule out, and the workload rate is met with it.
- The fakeram macros have no layout, so DRC and LVS see them as their LEF
  pins only.

## Run time

On this machine (15 cores, 8 threads a run), measured on the rebuild of
grt-9: the slice's chain from synthesis to its ECO round and views took 1
hour 22 minutes and the scoreboard's 1 hour 40 minutes, side by side; their
whole sign-off runs took 28.5 and 14.1 minutes on 3 cores. The top's
synthesis and placement took 14 minutes on the partitions' early views, its
tree stage 12.5 minutes, the four sessions of the repair on global-route
parasitics about 75 minutes (two routes of 17 to 23 minutes each), and the
route stage's global route 21 minutes. The top's detailed route, which took
3 hours 52 minutes on 12 threads for final-1, has not been run on the current
flow, so the whole of `make signoff` has not been timed.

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
`make views` (`views.mk`) and the revision B top's configuration
(`signoff/osmanthus_dts_rev_b.toml`) exist, but no routed top exists for
either revision, so neither top's views nor release 1.0 are built.

## Using the repository

You need the machine's EDA tools on `PATH` (OpenROAD with OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, KLayout) and the `signoff`
command, which is the project's sign-off: only `SIGNOFF PASS` from it counts as
signed off. `make model` also needs Rumur (`apt-get install rumur`).

| Command | What it does |
|---|---|
| `make test` | The checks that CI runs (`.ci/run` installs what they need and calls this): `signoff run --only lock,design,bench`, coverage and mutants at every level, the sequence-wrap run, the four-state run, the slice's flow through placement with its gates, the floorplan and scan target script, the SLVT count, the scan shift through the slice's chains, and `signoff run --early` at every level. About 20 minutes on 15 idle cores. |
| `make synth-LEVEL`, `floorplan-`, `place-`, `cts-`, `route-`, `final-` | One stage of one level (`dts_slice`, `dts_scoreboard`, `osmanthus_dts`), in `build/flow/LEVEL`. The top is synthesized and placed on the partitions' views from their clock trees (`make abstracts-early`), and given its tree, routed and reported on their final views (`make abstracts`); the LEFs of both are the same, since a partition's LEF obstructs its whole outline. |
| `make report-LEVEL` | The final report with its closure stage and the GDS again, on the routed database. |
| `make eco-LEVEL` | An ECO round on a routed partition (`flow/scripts/eco_route.tcl`): slew, port buffers, setup and hold repaired, written as the variant `eco` beside `base`. By default only the changed nets are routed again; with `ECO_REROUTE=all` the whole block is. The Makefile sets each partition's round (the slice's eco-11, the scoreboard's eco-10), whose variant is its layout of record (`flow/layout_variants`). |
| `make signoff` | Every level to GDS and a whole `signoff run`, partitions first (each through its ECO round), then the project's own checks (`scripts/project_checks.sh`): outline and clock targets, SLVT share, scan shift through every chain, the four-state run, flat timing and the shared IR-drop budget. |
| `make views` | The top's hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) in `build/views`. |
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
