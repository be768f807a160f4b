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

![Placed top: the scoreboard in the north-west corner, the four slices along the south edge, and the lane front-ends and TLB in the north strip](runs/osmanthus_dts-3_place.png)

The design is **not signed off**. It is placed at every level, within the
placed timing target, and its bench passes in CI. Both partitions have a first
clock tree, and the scoreboard is globally routed with no overflow; routing,
GDS and the whole `signoff` runs are the next work.

## Targets and measured results

Figures come from the runs named in `runs/runs.csv`. The partitions' runs are
on the RTL of commit 894ba92, and the top's place-5 and the bench figures on
that of 46e17ef. Between them, 7c86e0f rewrote constructs that Icarus rejects
(each edited module was proved equal to its earlier form), and 46e17ef
registers the slice select at L2. Timing at placement uses ideal clocks,
and every figure that involves the SRAM macros rests on their typical-only
Liberty views, so it is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 25 ps uncertainty | 888 ps, placed WNS no worse than -44 ps | scoreboard +38.5 ps, slice +14.0 ps, top -21.9 ps | place-4, place-4, place-5 |
| Sustained rate, four lanes, 4 KiB chunks | 3,000 beats a kcycle or more | 3,320 | bench `+test=workload` |
| Beat to bank write, no contention | 9 cycles at most | 8 cycles to AWVALID at the ports, which bounds the bank write at 7 | bench `+test=conflict` (line_to_aw_cycles) |
| Cells in all | about 112,000 | 197,649 at synthesis (slice 32,218 x 4, scoreboard 16,819, top 51,958) | synth-2, synth-3 of the top |
| SB_DEPTH | 128 or 256, nearest 112,000 cells | 128 | synth-1, synth-2 |
| SLVT share | 35% of cells at most | slice 14.3%, scoreboard 37.9% (over), top 24.4% | `make slvt-LEVEL` on place-4, place-4, place-5 |
| Utilization | slice 52%, scoreboard 54% | 52.1%, 53.8% (top 62.0%) | place-4 |
| Outline | slice 1:2.5, scoreboard 2:1, top 1.6:1 | 84.9 x 209.1 um, 131.8 x 67.0 um, 480.4 x 300.2 um | place-4 |
| Retire pointer loop | one cycle | +81.2 ps | place-4 (`runs/named-paths.rst`) |
| Bank-pair arbiter to the macro pins | one cycle | +367.7 ps (estimate) | place-4 (`runs/named-paths.rst`) |
| Hold at FF after the clock tree | no negative slack | scoreboard +9.8 ps, slice -23.4 ps | cts-2 |
| IR drop, DRC, LVS, channel widths | see `doc/plan.rst` | not yet run | |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`), both Murphi models (`doc/models.rst`), the full
RTL, the self-checking bench with its reference model (ten runs in the sign-off
list and the sequence-wrap run beside it), mutants at every level above the
bars, constraints for both modes at every level, scan swap and stitch,
floorplans and power grids, and placement within the timing target at every
level.

Open, each with its reason in `signoff/pending`:

- Routing, fill and GDS at every level, and with them every check that
  needs a final netlist or layout. The scoreboard reached global route at
  -3.9 ps setup (the `cpl_ready` budget into the record flops) and +8.9 ps
  hold, with no overflow. The slice's clock tree leaves -23.4 ps of hold, and
  its global route did not converge under the lane pins of its north edge,
  which need a wider pin zone or a placement blockage
  (`runs/cts-route-dts_slice.rst`). The top has no clock tree yet.
- The top's size check: its own logic is 51,958 cells at synthesis (about
  44,000 without buffers and ties), above 1.5 times the 28,000 of its limits
  file. Every level came out above the plan's
  estimates, mostly in the lane FIFOs and pipeline registers of the four lane
  front-ends and in the slices' input queues.
- The divider does two non-restoring iterations a cycle, not the planned four,
  which missed 888 ps at SS. It skips the leading iterations that the operand
  lengths rule out, and the workload rate is met with it.
- The scoreboard's SLVT share is 37.9% at placement, over the 35% limit.
- The top's worst placed path (-21.9 ps in place-5, -12.6 ps in place-4)
  runs from L2 through the credit check of L3 and L2's stall into the lane
  FIFO in one cycle; a skid entry at L2, which makes `va_ready` a flop, is the
  planned fix.
- RTL freeze has not been declared. Coverage already reaches 99.8% of lines
  and 99.6% of branches, but CI holds it only from the freeze on.

## Using the repository

You need the machine's EDA tools on `PATH` (OpenROAD with OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, KLayout) and the `signoff`
command, which is the project's sign-off: only `SIGNOFF PASS` from it counts as
signed off. `make model` also needs Rumur (`apt-get install rumur`).

| Command | What it does |
|---|---|
| `make test` | The checks that CI runs (`.ci/run` installs what they need and calls this): `signoff run --only lock,design,bench` and mutants at every level, the sequence-wrap run, the four-state run, the slice's flow through placement with its gates, the floorplan and scan target script, the SLVT count, the scan shift through the slice's chains, and `signoff run --early` at every level. About 20 minutes on 15 cores. |
| `make synth-LEVEL`, `floorplan-`, `place-`, `cts-`, `route-`, `final-` | One stage of one level (`dts_slice`, `dts_scoreboard`, `osmanthus_dts`), in `build/flow/LEVEL`. The top reads the partitions' abstracts (`make abstracts`). |
| `make signoff` | Every level to GDS and a whole `signoff run`, partitions first. |
| `make model` | Both Murphi models, about five minutes. |
| `make bench-wrap` | The sequence-wrap bench run alone. |
| `make check-floorplan-LEVEL`, `slvt-LEVEL`, `picture-LEVEL` | The floorplan and scan targets, the SLVT share, and a layout picture. |
| `make scan-shift-LEVEL` | Traces every scan chain of the placed level and shifts a stream through it in Icarus (`runs/scan-shift-check.rst`). |
| `make fourstate` | A four-state Icarus run of the top RTL in which no control output may be unknown after reset (`runs/fourstate-check.rst`). |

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
| `flow/` | OpenROAD-flow-scripts configurations and the project's hooks: synthesis, floorplan, power grid, scan, placement gates, views. |
| `scripts/` | The project's own checks and the CI steps. |
| `signoff/` | Sign-off configuration for each level, the locked limits, and `pending`. |
| `doc/` | Specification, interface, review table and model record. |
| `runs/` | The runs table and a record of each run that decided something. |
