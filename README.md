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

![The routed top (final-3): the scoreboard in the north-west corner, the four slices along the south edge, and the top's own logic with the micro-TLB in the strip between them and the north edge](runs/osmanthus_dts-6_final.png)

The routed partitions are drawn in `runs/dts_slice-6_final.png` (eco-11) and
`runs/dts_scoreboard-6_final.png` (the scoreboard's base layout, final-2, from
which eco-10 differs by seven added cells and its rerouted wires).

The design is **not signed off** as a whole. The RTL is frozen at commit
a555cec (`runs/rtl-freeze.rst`). Both partitions are signed off: the whole
`signoff run` of the slice's layout of record (eco-11) and of the
scoreboard's (eco-10), rebuilt from the committed files, each end in
`SIGNOFF PASS` (28 passed, run again on this machine on the flow of commit
653785b). The top's layout of record is final-3 (flow of commit 7d516a8).
Its whole sign-off run (65 minutes on 8 cores) passes DRC (0 judged markers
on 304 of 1,519 windows), LVS, routing, the outline goals, the macros' LEFs,
gate-level simulation and equivalence, and misses setup by 89.9 ps at SS
(184 endpoints), hold by 16.6 ps at FF (45 endpoints), port skew by 0.8 ps at
SS (45.2 ps against 44.4 ps on 5 port registers), clock slew by 2.75 ps at
TT on 5 pins, IR drop (3.35% against 2% with the top's own cells alone) and
the slew limit on 5 pins. Its `levels` check, which failed in that run
because the rebuilt partitions had no whole runs yet, passes now that they
have (`signoff run --only levels -D top=final3`). Flat timing reads -198.6 ps
(one lane bus bit into slice 0) and -22.1 ps.

The committed flow has moved on from final-3's, each change with its cause
and trial in `runs/route-osmanthus_dts.rst` ("Thirteenth build"): the power
grid of the IR trials (1.61% and 1.53% on the placed top), split wide
branches of the top's register tree (register spread at the first global
route 72.2 ps against 99.6 ps on the same placement), and a 120 ps slew limit
on the data inputs of the partitions' timing views, which the top's repairs
now meet (at final-3, 1,133 partition input pins saw more than 200 ps at SS,
which neither the top's repair nor its timing saw and which caused the flat
timing miss). The top built on it (grt-12) ends its tree stage at -40.4 ps of
setup and -30.6 ps of hold on global routes (grt-11: -41.6 and -74.8 ps); its
detailed route had not ended when this was written (see "What is closed and
what is open"), so it has no final report or sign-off run yet. Because the
partitions' views now carry the input limit, a new sign-off run of final-3
would judge its partition input pins against it; that run was not made.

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
commit 2df9a5f. The top's figures come from grt-11, route-7 and final-3, on the flow of
commit 7d516a8, and its sign-off figures from the whole run made on that
commit; final-2's (flow of commit c6907ce) are given where they compare. Every
figure that involves the SRAM macros rests on their typical-only Liberty
views, so it is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 25 ps uncertainty | 888 ps, no negative slack | scoreboard: setup +0.3 ps, hold +5.6 ps; slice: setup +1.2 ps, hold +5.2 ps; top: setup -89.9 ps at SS (184 of 28,706 endpoints, a lane divider), hold -16.6 ps at FF (45 of 28,439 endpoints), output setup -4.1 ps on `tlb_req_vpn[8]` (final-2: -81.4 ps and -102.4 ps) | signoff `slack` on eco-10b, eco-11, final-3 |
| Flat timing across the hierarchy | no negative slack | setup -198.6 ps at SS (1,223 endpoints, worst one lane bus bit into slice 0), hold -22.1 ps at FF (1,820 endpoints) | `scripts/flat_sta.sh` on final-3 (`runs/flat-timing.rst`) |
| Sustained rate, four lanes, 4 KiB chunks | 3,000 beats a kcycle or more | 3,264 | bench `+test=workload` on a555cec |
| Beat to bank write, no contention | 9 cycles at most | 8 cycles to AWVALID at the ports, which bounds the bank write at 7 | bench `+test=conflict` (line_to_aw_cycles) |
| Cells in all | about 112,000 | 200,651 at synthesis (slice 32,311 x 4, scoreboard 16,746, top 54,661) | synth-3, synth-3, synth-4 |
| SB_DEPTH | 128 or 256, nearest 112,000 cells | 128 | synth-1, synth-2 |
| SLVT share | 35% of cells at most | slice 11.0%, scoreboard 33.0%, top 24.6% (17,699 of 71,995 cells) | `scripts/slvt_share.tcl` on eco-11, eco-10b; the final report's count on final-3 |
| Utilization | slice 52%, scoreboard 54% | 52.1%, 54.1% | `scripts/targets.sh` on eco-11, eco-10b |
| Outline | slice 1:2.5, scoreboard 2:1, top 1.6:1 | 84.941 x 209.113 um, 131.704 x 66.932 um, 480.384 x 300.240 um | `runs/rtl-freeze.rst` |
| Channels between partitions | 12 um at most | 11.827 um | `scripts/targets.sh` on final-1 |
| Retire pointer loop | one cycle | +81.2 ps | place-4 (`runs/named-paths.rst`) |
| Bank-pair arbiter to the macro pins | one cycle | +367.7 ps (estimate) | place-4 (`runs/named-paths.rst`) |
| Clock insertion and skew at the registers | top: spread within 44.4 ps, mean within 30 ps of the partitions', 550 ps or less, at SS | slice 367.8 ps mean, 41.9 ps skew at SS; scoreboard 334.0 ps and 57.2 ps at SS; top (final-3, sign-off `clocks`): port skew 45.2 ps at SS (5 of 4,832 port registers over, mean 586.5 ps), clock slew 62.75 ps at TT on 5 pins; the top's registers on final-3 at 558.8 to 656.3 ps (mean 598.0 ps, spread 97.5 ps) against the partitions' registers' 592.5 ps mean; on the stage's global routes (grt-11) 574.0 to 663.8 ps (final-2: port skew 102.0 ps, registers 551.7 to 710.7 ps) | signoff on eco-11, eco-10b, final-3; `scripts/targets.sh` on grt-11, final-3 |
| Coverage | 90% of lines and branches | 99.83% and 99.59% at the top | signoff `coverage`, also in CI |
| Router markers | none | scoreboard 0, slice 0, top 0 | eco-10b, eco-11, route-7 |
| IR drop | partition 1%, top 2%, 3% per rail in all | scoreboard 0.55% (3.8 mV) at 14.5 mW, slice 0.63% (4.4 mV) at 47.7 mW, on the workload; top 3.35% on VDD and 3.09% on VSS (final-3) with its own cells alone (36.0 mW), since the check gives the partitions no current; with the partitions' 205.3 mW spread over their areas the stand-in reads 3.70% and 3.37%; a denser grid measured 1.61% and 1.53% on the placed top and is not yet in the flow | signoff `ir` on eco-10b, eco-11, final-3; `scripts/ir_spread.tcl` on final-3 and on placement trials (`runs/ir-top.rst`) |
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
are final-3's, from its whole run):

- The top's timing. final-3 misses setup by 89.9 ps at SS (184 endpoints,
  the lanes' dividers and the lookups through the micro-TLB) and hold by
  16.6 ps at FF (45 endpoints, where a hold buffer would break setup). One
  translation output misses its budget by 4.1 ps. Flat timing reads
  -198.6 ps, from one lane bus bit whose last top wire reaches slice 0's
  pin at 356 ps of slew, and -22.1 ps for hold; the views' input slew limit
  in the committed flow addresses its cause and is not yet signed off. The
  top's ECO round (`make eco-osmanthus_dts`, now the whole block routed again
  on 10 threads) has not run on final-3 or on the thirteenth build.
- The top's clock tree. Port skew is 45.2 ps at SS, 50.1 ps at TT and
  54.7 ps at FF against 44.4 ps (5 to 9 port registers over), and clock
  slew 62.75 ps at TT on 5 pins (final-3). The targets script fails the
  spread of the top's registers (97.5 ps) and their insertion (598.0 ps
  against 550 ps). The split of wide tree nets narrowed the spread at the
  first global route but not through the repairs and the second route of
  grt-12 (105.9 ps, clock slew 98.1 ps at TT on global routes), where the
  partitions' trunk, with buffers up to 150 um apart, reaches its first
  trunk buffers at 228 to 269 ps of slew. A 75 um trunk cut those slews
  below 90 ps but made the whole tree about 45 ps later; closer buffers on
  the junction's two long segments only are the next trial
  (`runs/route-osmanthus_dts.rst`, "Thirteenth build").
- The top's electrical limits: 5 pins over the 320 ps slew limit at SS
  (worst 344.6 ps) and 3 at FF (final-3).
- The top's IR drop: 3.35% on VDD and 3.09% on VSS against 2% on final-3,
  with the top's own cells alone; the stand-in (`scripts/ir_spread.tcl`),
  which adds the partitions' current spread over their areas, reads 3.70%
  and 3.37%. The grid that measured 1.61% and 1.53% on the placed top
  (`runs/ir-top.rst`) is in the committed flow (commit d3c2fa3) and built
  into the thirteenth build, which has not yet been judged.
- The thirteenth build's detailed route. At its 16th iteration it held 7
  violations (5 shorts with the supply rails and between signals on M2 to M4
  above the slices around x = 343 to 348 um, y = 229 to 234 um, where the
  lane bus band meets the denser M5 straps and the new M6 pair) and had not
  converged when this was written.
- The IR budget (`scripts/ir_budget.py`), not yet summed on final-3.
- The divider does two non-restoring iterations a cycle, not the planned four,
  which missed 888 ps at SS. It skips the leading iterations that the operand
  lengths rule out, and the workload rate is met with it.
- The fakeram macros have no layout, so DRC and LVS see them as their LEF
  pins only.

## Run time

Measured on this machine (15 cores, 48 GB) for final-3, with other runs
beside each step. The slice's chain from synthesis to its ECO round and
views took 1 hour 25 minutes and the scoreboard's 1 hour 46 minutes, side by
side on 8 threads each. The top's synthesis, floorplan and placement on the
partitions' early views took 8 minutes on 6 threads. From the partitions'
final views, the tree stage with its repairs on global routes took about
46 minutes on 6 threads, the stage route's global route 8.8 minutes and, on
11 threads, the detailed route 51.5 minutes; the final report took 9 minutes
and the GDS 1 minute. Revision B's slice took 1 hour 17 minutes on 4
threads, and `make views` for both revisions about 20 minutes on 4 threads.
The top's whole sign-off run took 1 hour 32 minutes on 8 cores for final-2,
80 minutes of it DRC. Added up along the critical path (the scoreboard, the
top's tree to GDS, its views and the two tops' whole runs side by side),
`make signoff` comes to about 5 hours 40 minutes without the top's ECO
round, which has not yet run to its end. It has not been timed as one run
from a clean checkout.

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
its whole sign-off run ended in `SIGNOFF PASS dts_slice_rev_b: 29 passed`;
the slice was rebuilt by the same target for final-3's views.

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
| `make synth-LEVEL`, `floorplan-`, `place-`, `cts-`, `route-`, `final-` | One stage of one level (`dts_slice`, `dts_scoreboard`, `osmanthus_dts`), in `build/flow/LEVEL`. The top is synthesized and placed on the partitions' views from their clock trees (`make abstracts-early`), and given its tree, routed and reported on their final views (`make abstracts`); the LEFs of both are the same, since a partition's LEF obstructs its whole outline. |
| `make report-LEVEL` | The final report with its closure stage and the GDS again, on the routed database. |
| `make eco-LEVEL` | An ECO round on a routed partition (`flow/scripts/eco_route.tcl`): slew, port buffers, setup and hold repaired, written as the variant `eco` beside `base`. By default only the changed nets are routed again; with `ECO_REROUTE=all` the whole block is. The Makefile sets each partition's round (the slice's eco-11, the scoreboard's eco-10), whose variant is its layout of record (`flow/layout_variants`). |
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
