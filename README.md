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

![The top after its clock tree (cts-4): the scoreboard in the north-west corner, the four slices along the south edge, and the lane front-ends, the TLB and the hold cells in the north strip and the west column](runs/osmanthus_dts-4_cts.png)

The routed partitions are drawn in `runs/dts_slice-6_final.png` and
`runs/dts_scoreboard-6_final.png`.

The design is **not signed off**. The RTL is frozen at commit a555cec
(`runs/rtl-freeze.rst`). Every level was rebuilt from the committed files in
one pass on a new machine (commit b27678d for the partitions, 56e25e8 for the
top's global route). Both partitions are routed to GDS with no router marker
and have had a whole `signoff run` in both modes (final-2), whose remaining
misses stand in `signoff/pending`. The top has its clock tree (cts-4) and a
global route without overflow (grt-5). Its detailed route was killed once when the
machine ran out of memory and, started again, was in its second iteration when
this pass ended, so it has no GDS or whole sign-off run yet.

## Targets and measured results

Figures come from the runs named in `runs/runs.csv` and from the whole sign-off
runs recorded in `runs/signoff.csv`, all on the frozen RTL (commit a555cec).
The partitions' figures come from final-2, built on the flow of commit
b27678d; the top's from place-8, cts-4 and grt-5 on that of 56e25e8. Every
figure that involves the SRAM macros rests on their typical-only Liberty views,
so it is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 25 ps uncertainty | 888 ps, no negative slack | scoreboard: setup -2.6 ps at SS (1 of 5,216 endpoints), hold -1.3 ps at FF (1 endpoint); slice: setup -14.1 ps at SS (6 of 19,228 endpoints), hold +1.8 ps at FF; top: setup -44.6 ps after the tree's repair, on placement estimates; not routed | signoff `slack` on final-2; cts-4 of the top |
| Sustained rate, four lanes, 4 KiB chunks | 3,000 beats a kcycle or more | 3,264 | bench `+test=workload` on a555cec |
| Beat to bank write, no contention | 9 cycles at most | 8 cycles to AWVALID at the ports, which bounds the bank write at 7 | bench `+test=conflict` (line_to_aw_cycles) |
| Cells in all | about 112,000 | 200,651 at synthesis (slice 32,311 x 4, scoreboard 16,746, top 54,661) | synth-3, synth-3, synth-4 |
| SB_DEPTH | 128 or 256, nearest 112,000 cells | 128 | synth-1, synth-2 |
| SLVT share | 35% of cells at most | slice 11.0%, scoreboard 33.0% (after the closure stage's swaps) | final-2 (`flow/scripts/eco_close.tcl`, `scripts/slvt_share.tcl`) |
| Utilization | slice 52%, scoreboard 54% | 52.1%, 54.1% placed | final-2 (`scripts/targets.sh`) |
| Outline | slice 1:2.5, scoreboard 2:1, top 1.6:1 | 84.941 x 209.113 um, 131.704 x 66.932 um, 480.384 x 300.240 um | `runs/rtl-freeze.rst` |
| Channels between partitions | 12 um at most | 11.827 um | top floorplan of a555cec |
| Retire pointer loop | one cycle | +81.2 ps | place-4 (`runs/named-paths.rst`) |
| Bank-pair arbiter to the macro pins | one cycle | +367.7 ps (estimate) | place-4 (`runs/named-paths.rst`) |
| Clock insertion and skew at the registers, routed | no target in the plan | slice 385.5 ps mean, 67.9 ps skew at SS (228.1 and 55.3 ps at FF); scoreboard 336.5 and 65.1 ps at SS (197.8 and 61.5 ps at FF) | `scripts/targets.sh` on final-2 |
| Coverage | 90% of lines and branches | 99.83% and 99.59% at the top | signoff `coverage`, also in CI |
| Router markers | none | scoreboard 0, slice 0 | final-2 |
| IR drop | partition 1%, top 2%, 3% per rail in all | scoreboard 0.55% (3.8 mV) at 14.5 mW, slice 0.46% (3.2 mV) at 47.7 mW, on the workload; top: not yet run | signoff `ir` on final-2 |
| DRC, LVS, antennas | no error beyond a stock block's | both partitions: DRC 0 judged markers (10,398 and 14,282 in rules that stock blocks break too, not judged), LVS passes; the kit has no antenna rules; the fakerams are LEF pins only | signoff on final-2 |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the
integration notes (`doc/integration.rst`), the review table
(`doc/design_review.rst`), both Murphi models (`doc/models.rst`), the full
frozen RTL, the self-checking bench with its reference model, coverage and
mutants above the bars, constraints for both modes at every level, scan swap
and stitch, floorplans and power grids, placement at every level, both
partitions routed to GDS with their views written from the routed databases,
the gate-level bench at both partitions, and the scan shift through every
chain of both routed partitions (`runs/scan-shift-check.rst`). Review row V1
is settled by the interface: a chunk takes the descriptor that its lane holds when its header
leaves the lane's header queue (`doc/interface.rst`, "Where requests meet"),
and the bench's `tlb` run checks both sides of that rule.

Open, each with its reason and figure in `signoff/pending`:

- The top. It was placed at density 0.45 with its vertical pins on M5 only
  (on M7, 189 pins fell inside the reserved bands and could not be routed),
  and its tree (cts-4) was lined up with the partitions' views from their
  clock trees, since the partitions were still routing. Setup after the tree's
  repair misses by 44.6 ps at a clock-gate enable in lane 2's translation
  stage, and hold repair left 48 pins that had no setup slack for a delay
  cell. Global route (grt-5) has no overflow after layer assignment, with one
  gcell over in its 2D route at the scoreboard's south pins, which the flow
  allows. The slice's final view puts its registers 36 ps earlier than the
  view that the tree was lined up to. Detailed routing was killed once when the
  machine ran out of memory; started again, its first iteration ended at
  29,687 violations (199 M7 shorts of the earlier build down to 2), and it was
  still in its second iteration when these figures were taken. GDS, the whole sign-off run, flat timing, the IR
  budget sum and the scan shift on the final top are not done
  (`runs/route-osmanthus_dts.rst`).
- The partitions' remaining misses (final-2): the scoreboard's 2.6 ps setup
  and 1.3 ps hold misses on one endpoint each, its port skew of 46.4 ps on one
  register against 44.4 ps, and 26 to 31 pins over the 320 ps slew limit; the
  slice's 14.1 ps setup miss on six endpoints, 11 to 40 pins over the slew
  limit, and its scan outputs without a port buffer. The ECO stage
  (`make eco-LEVEL`, `runs/eco-*.rst`) is meant to clear them on the routed
  databases; base stays the layout of both until a round is clean.
- The top's size check: its own logic is 54,661 cells at synthesis, above 1.5
  times the 28,000 of its limits file. Every level came out above the plan's
  estimates, mostly in the lane FIFOs and pipeline registers of the four lane
  front-ends and in the slices' input queues.
- The divider does two non-restoring iterations a cycle, not the planned four,
  which missed 888 ps at SS. It skips the leading iterations that the operand
  lengths rule out, and the workload rate is met with it.
- The fakeram macros have no layout, so DRC and LVS see them as their LEF
  pins only.

## Using the repository

You need the machine's EDA tools on `PATH` (OpenROAD with OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, KLayout) and the `signoff`
command, which is the project's sign-off: only `SIGNOFF PASS` from it counts as
signed off. `make model` also needs Rumur (`apt-get install rumur`).

| Command | What it does |
|---|---|
| `make test` | The checks that CI runs (`.ci/run` installs what they need and calls this): `signoff run --only lock,design,bench`, coverage and mutants at every level, the sequence-wrap run, the four-state run, the slice's flow through placement with its gates, the floorplan and scan target script, the SLVT count, the scan shift through the slice's chains, and `signoff run --early` at every level. About 20 minutes on 15 idle cores. |
| `make synth-LEVEL`, `floorplan-`, `place-`, `cts-`, `route-`, `final-` | One stage of one level (`dts_slice`, `dts_scoreboard`, `osmanthus_dts`), in `build/flow/LEVEL`. The top reads the partitions' abstracts (`make abstracts`). |
| `make report-LEVEL` | The final report with its closure stage and the GDS again, on the routed database. |
| `make eco-LEVEL` | An ECO round on a routed partition (`flow/scripts/eco_route.tcl`): slew, port buffers, setup and hold repaired, only the changed nets routed again, written as the variant `eco` beside `base`. |
| `make signoff` | Every level to GDS and a whole `signoff run`, partitions first, then the project's own checks (`scripts/project_checks.sh`): outline and clock targets, SLVT share, scan shift through every chain, the four-state run, flat timing and the shared IR-drop budget. |
| `make views` | The top's hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) in `build/views`. |
| `make model` | Both Murphi models, about five minutes. |
| `make bench-wrap` | The sequence-wrap bench run alone. |
| `make targets-LEVEL`, `flat-timing`, `ir-budget`, `scan-shift-LEVEL`, `fourstate` | Single project checks (`runs/targets-check.rst`, `runs/flat-timing.rst`, `runs/scan-shift-check.rst`, `runs/fourstate-check.rst`). |
| `make check-floorplan-LEVEL`, `slvt-LEVEL`, `picture-LEVEL`, `bumps` | The floorplan and scan targets, the SLVT share, a layout picture, and the top's bump feed points. |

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
