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

![The routed top (final-2): the scoreboard in the north-west corner, the four slices along the south edge, and the top's own logic with the micro-TLB in the strip between them and the north edge](runs/osmanthus_dts-6_final.png)

The routed partitions are drawn in `runs/dts_slice-6_final.png` (eco-11) and
`runs/dts_scoreboard-6_final.png` (the scoreboard's base layout, final-2, from
which eco-10 differs by seven added cells and its rerouted wires).

The design is **not signed off** as a whole. The RTL is frozen at commit
a555cec (`runs/rtl-freeze.rst`). Both partitions are signed off: the whole
`signoff run` of the slice's layout of record (eco-11, an ECO round with two
hold buffers on its rebuild final-4) and of the scoreboard's (eco-10) each end
in `SIGNOFF PASS`, and did so again when both were rebuilt from the committed
files on a new machine (eco-11b and eco-10c, with the same figures and the
limits' outline goals). The top's layout is final-2 (flow of commit c6907ce,
built on this machine), the first top of the current flow routed in detail.
Its micro-TLB entries are held among the lanes for global placement, which
took setup at global route from -914.8 ps (grt-9) to -59.2 ps, and its
detailed route ended clean in 46.6 minutes. Its whole sign-off run (1 hour 32 minutes)
passes DRC, LVS, the macros' LEFs, levels and the outline goals, and misses
setup by 81.4 ps at SS and hold by 102.4 ps at FF, port skew by 102.0 ps
against 44.4 ps and clock slew by 65.5 ps against 60 ps at TT on 6 pins,
with 12 pins over the slew limit. Flat
timing reads -98.0 ps and -129.5 ps. An ECO round on it (hold buffers and
setup repair, eco-1 of the top) was stopped unfinished in its route (`runs/route-osmanthus_dts.rst`, "Eleventh build").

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
commit 2df9a5f. The top's figures come from grt-10, route-6 and final-2, on the flow of commit c6907ce, and its sign-off figures from runs made on commit ccabfe0; older top figures come from route-5 and final-1, on the
flow of commit b12be7f (its whole sign-off run ran on commit 3790771). Every
figure that involves the SRAM macros rests on their typical-only Liberty
views, so it is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 25 ps uncertainty | 888 ps, no negative slack | scoreboard: setup +0.3 ps, hold +5.6 ps; slice: setup +1.2 ps, hold +5.2 ps; top: setup -81.4 ps at SS (268 of 28,702 endpoints), hold -102.4 ps at FF (503 of 28,435 endpoints), output setup -16.2 ps on one scan output | signoff `slack` on eco-10b, eco-11, final-2 |
| Flat timing across the hierarchy | no negative slack | setup -98.0 ps at SS (797 endpoints), hold -129.5 ps at FF (930 endpoints) | `scripts/flat_sta.sh` on final-2 (`runs/flat-timing.rst`) |
| Sustained rate, four lanes, 4 KiB chunks | 3,000 beats a kcycle or more | 3,264 | bench `+test=workload` on a555cec |
| Beat to bank write, no contention | 9 cycles at most | 8 cycles to AWVALID at the ports, which bounds the bank write at 7 | bench `+test=conflict` (line_to_aw_cycles) |
| Cells in all | about 112,000 | 200,651 at synthesis (slice 32,311 x 4, scoreboard 16,746, top 54,661) | synth-3, synth-3, synth-4 |
| SB_DEPTH | 128 or 256, nearest 112,000 cells | 128 | synth-1, synth-2 |
| SLVT share | 35% of cells at most | slice 11.0%, scoreboard 33.0%, top 23.4% (16,747 of 71,501 cells) | `scripts/slvt_share.tcl` on eco-11, eco-10b; the final report's count on final-2 |
| Utilization | slice 52%, scoreboard 54% | 52.1%, 54.1% | `scripts/targets.sh` on eco-11, eco-10b |
| Outline | slice 1:2.5, scoreboard 2:1, top 1.6:1 | 84.941 x 209.113 um, 131.704 x 66.932 um, 480.384 x 300.240 um | `runs/rtl-freeze.rst` |
| Channels between partitions | 12 um at most | 11.827 um | `scripts/targets.sh` on final-1 |
| Retire pointer loop | one cycle | +81.2 ps | place-4 (`runs/named-paths.rst`) |
| Bank-pair arbiter to the macro pins | one cycle | +367.7 ps (estimate) | place-4 (`runs/named-paths.rst`) |
| Clock insertion and skew at the registers | top: spread within 44.4 ps, mean within 30 ps of the partitions', 550 ps or less, at SS | slice 367.8 ps mean, 41.9 ps skew at SS; scoreboard 334.0 ps and 57.2 ps at SS; top (final-2, sign-off `clocks`): port skew 102.0 ps at SS (41 of 4,832 port registers over, mean 575.8 ps), clock slew 65.5 ps at TT on 6 pins; the top's registers on final-2 at 551.7 to 710.7 ps (mean 587.2 ps, spread 159.0 ps) against the partitions' registers' 609.6 ps mean, clock slew at TT up to 206.4 ps at a gate copy's clock pin; at its tree (cts-11, placement estimates) the top's registers arrive at 542.2 to 611.3 ps (mean 568.6 ps), and on the stage's global routes at 561.8 to 704.9 ps (mean 602.5 ps, 11,373 of 11,902 between 570 and 630 ps), the partitions' clock pins at 262.0 ps mean | signoff on eco-11, eco-10b, final-2; `scripts/targets.sh` on cts-11, grt-10, final-2 |
| Coverage | 90% of lines and branches | 99.83% and 99.59% at the top | signoff `coverage`, also in CI |
| Router markers | none | scoreboard 0, slice 0, top 0 | eco-10b, eco-11, route-6 |
| IR drop | partition 1%, top 2%, 3% per rail in all | scoreboard 0.55% (3.8 mV) at 14.5 mW, slice 0.63% (4.4 mV) at 47.7 mW, on the workload; top 13.88% on VSS and 13.06% on VDD (final-2), most of it because the check's solver feeds each partition's whole current in at one node (a `tool:` row); with that current spread over the partitions and the top's own 71,501 cells at their workload power (241.6 mW in all), the stand-in reads 3.73% on VDD | signoff `ir` on eco-10b, eco-11, final-2; `scripts/ir_spread.tcl` on final-2 (`runs/ir-top.rst`) |
| DRC, LVS, antennas | no error beyond a stock block's | both partitions: DRC 0 judged markers (the slice on 38 of 189 windows); the top 0 judged markers on 304 of its 1,519 windows (final-2); LVS passes at every level, the top's included (final-2); the kit has no antenna rules; the fakerams are LEF pins only | signoff on eco-10b, eco-11, final-1, final-2 |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the
integration notes (`doc/integration.rst`), the review table
(`doc/design_review.rst`), both Murphi models (`doc/models.rst`), the full
frozen RTL, the self-checking bench with its reference model, coverage and
mutants above the bars, constraints for both modes at every level, scan swap
and stitch (scan outputs behind port buffers), floorplans and power grids,
every level routed to GDS (the top's current flow at final-2, clean at detailed route, with its LVS, partition LEFs and levels check passing), both partitions signed off (the slice on eco-11,
the scoreboard on eco-10b), the partitions' views written from their layouts
of record with LEFs that are the same at every stage from placement on, the
gate-level bench at every level, the scan shift through every chain of every
level's final netlist (`runs/scan-shift-check.rst`; both partitions again on
eco-11 and eco-10b) and the four-state run. Review row V1 is settled by the
interface: a chunk takes the descriptor that its lane holds when its header
leaves the lane's header queue (`doc/interface.rst`, "Where requests meet"),
and the bench's `tlb` run checks both sides of that rule.

Open, each with its reason and figure in `signoff/pending` (the top's figures
are final-2's, from its whole run):

- The top's timing. final-2 misses setup by 81.4 ps at SS (268 endpoints,
  the lookups through the micro-TLB and the lanes' dividers) and hold by
  102.4 ps at FF (503 endpoints, partition outputs into top registers over
  short wires). One scan output misses its functional-mode budget by
  16.2 ps. Flat timing reads -98.0 ps (the lane bus into slice 0) and
  -129.5 ps (slice 1's fence and credit outputs into the top). The top's ECO
  round (`make eco-osmanthus_dts`: port buffers, slew, setup and hold repair,
  the changed nets routed again) reached setup -45.3 ps and hold -51.5 ps on
  its own timing before its route. Its route of 14,943 nets on 3 threads
  left 28,071 violations after its first iteration (95 minutes) and was
  stopped unfinished.
- The top's clock tree. Sign-off's port skew is 102.0 ps at SS against
  44.4 ps (41 of 4,832 port registers over) and clock slew 65.5 ps at TT on
  6 pins. The targets script still fails the spread of the top's registers
  (143.0 ps on global routes) and their insertion (602.5 ps against 550 ps).
- The top's electrical limits: 12 pins over the 320 ps slew limit at SS
  (worst 374.6 ps), and one scan input without a port buffer.
- The top's IR drop, a `tool:` row. Sign-off's check reads 13.88% on VSS and
  13.06% on VDD on final-2 against 2%, because its solver feeds each
  partition's whole current into the top's grid at one node.
  `scripts/ir_spread.tcl` stands in, with that current spread over each
  partition and the top's own cells at their workload power: 3.73% on VDD
  and 3.37% on VSS, worst at the clock trunk above slice 2, so the grid over
  the north strip must still change (`runs/ir-top.rst`).
- The IR budget (`scripts/ir_budget.py`): 13.57% on VDD and 14.51% on VSS
  summed over the levels against 3%, almost all of it the top's figure from
  the tool row above.
- The divider does two non-restoring iterations a cycle, not the planned four,
  which missed 888 ps at SS. It skips the leading iterations that the operand
  lengths rule out, and the workload rate is met with it.
- The fakeram macros have no layout, so DRC and LVS see them as their LEF
  pins only.

## Run time

On this machine (15 cores), measured on the rebuild of grt-9 and on final-2:
the slice's chain from synthesis to its ECO round and views took 1 hour 22
minutes and the scoreboard's 1 hour 40 minutes, side by side on 8 threads;
their whole sign-off runs took 28.5 and 14.1 minutes on 3 cores. The top's
synthesis and floorplan take about 7 minutes and its placement 7 minutes on
the partitions' early views. From the partitions' final views, on 6 threads,
the tree stage took 8.6 minutes and the four sessions of the repair on
global-route parasitics 29 minutes, the route stage's global route 9.5
minutes and, on 11 threads, the detailed route 46.6 minutes; the final
report and GDS took 14 minutes on 12 threads. The top's whole sign-off run
took 1 hour 32 minutes on 8 cores, 80 minutes of it DRC. Revision B's
slice took 1 hour 17 minutes and its sign-off run 20 minutes, on 4 threads.
Added up along the critical path (the scoreboard, then the top's tree to
GDS and its whole run), `make signoff` comes to about 5 hours 30 minutes
before the top's ECO round, whose first run on 3 threads took 95 minutes for
its first routing iteration and did not finish, so the whole is likely near
7 hours,
over the 6 hours that it must take. It has not been timed as one run from a
clean checkout.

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
(`signoff/osmanthus_dts_rev_b.toml`) exist. Revision A's top is routed
(final-2) but not signed off, and its ECO round had not ended, so neither
top's views have been written, revision B's top has not been built on the
revision B slice views, and release 1.0 is not named.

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
