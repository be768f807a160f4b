#!/usr/bin/env bash
# Project checks

# Run as make test from the repository root. Each step stops the run when it fails.
set -euo pipefail

cd "$(dirname "$0")/.."
export TMPDIR=/tmp
OUT=build/ci
LEVELS="dts_slice dts_scoreboard osmanthus_dts"
RESULTS=build/flow
mkdir -p "$OUT"
START=$SECONDS

step() { echo; echo "=== $* ($(( (SECONDS - START) / 60 )) min)"; }
show_tail() { tail -40 "$1"; exit 1; }

# Stop the background steps when a step fails
trap 'kill $(jobs -p) 2>/dev/null || true' EXIT

[ -n "${FLOW_HOME:-}" ] || export FLOW_HOME=/opt/orfs/flow
for tool in openroad yosys verilator signoff; do
    command -v "$tool" >/dev/null || { echo "missing tool: $tool"; exit 1; }
done

# Sources and bench at every level
for level in $LEVELS; do
    step "signoff lock, design, bench: $level"
    signoff run "signoff/$level.toml" --only lock,design,bench --out "$OUT/signoff/$level"
done

# Coverage of the RTL at every level, held since RTL freeze
for level in $LEVELS; do
    step "signoff coverage: $level"
    signoff run "signoff/$level.toml" --only coverage --out "$OUT/coverage/$level"
done

step "four-state reset simulation (Icarus)"
make fourstate > "$OUT/fourstate.log" 2>&1 || show_tail "$OUT/fourstate.log"
tail -2 "$OUT/fourstate.log"

# The sequence-wrap run is too long for the sign-off bench's 40 s, so it runs here
step "bench run +test=wrap (background)"
make bench-wrap > "$OUT/bench-wrap.log" 2>&1 &
wrap_pid=$!

# Mutants run beside the flow, one level after the other, and are judged at the end
step "mutants of every level (background)"
(
    for level in $LEVELS; do
        echo "mutants: $level"
        signoff run "signoff/$level.toml" --only mutants --out "$OUT/mutants/$level" || exit 1
    done
) > "$OUT/mutants.log" 2>&1 &
mutants_pid=$!

# Floorplan both partitions and write their abstracts from the floorplan, so that the
# top can be synthesized beside the slice's placement. The floorplan stops on an
# illegal macro (flow/scripts/macro_check.tcl after macro placement).
step "floorplans of dts_slice and dts_scoreboard"
make floorplan-dts_scoreboard NUM_CORES=4 > "$OUT/floorplan-dts_scoreboard.log" 2>&1 &
board_pid=$!
make floorplan-dts_slice NUM_CORES=4 > "$OUT/floorplan-dts_slice.log" 2>&1 || show_tail "$OUT/floorplan-dts_slice.log"
wait $board_pid || show_tail "$OUT/floorplan-dts_scoreboard.log"
grep -hE "^Macro:|^Floorplan:" "$OUT"/floorplan-*.log || true

step "abstracts from the floorplans"
for level in dts_slice dts_scoreboard; do
    make abstract-$level ABSTRACT_FROM=2_floorplan NUM_CORES=4 > "$OUT/abstract-$level.log" 2>&1 || show_tail "$OUT/abstract-$level.log"
done

# Constraints and taps before routing, on what CI built: the top on its synthesized
# netlist and the scoreboard on its floorplan run beside the slice's placement.
# CI writes the partitions' views in base, not in their layouts of record.
step "synthesis and signoff --early of osmanthus_dts, signoff --early of dts_scoreboard (background)"
(
    make synth-osmanthus_dts KEEP_ABSTRACTS=1 NUM_CORES=4 &&
    signoff run signoff/osmanthus_dts.toml -D slice=base -D scoreboard=base --early "$RESULTS/osmanthus_dts/results/asap7/osmanthus_dts/base/1_2_yosys.v" \
        --out "$OUT/signoff-early/osmanthus_dts"
) > "$OUT/early-osmanthus_dts.log" 2>&1 &
top_pid=$!
signoff run signoff/dts_scoreboard.toml -D variant=base --early "$RESULTS/dts_scoreboard/results/asap7/dts_scoreboard/base/2_floorplan.odb" \
    --out "$OUT/signoff-early/dts_scoreboard" > "$OUT/early-dts_scoreboard.log" 2>&1 &
board_pid=$!

# The slice through placement. After detailed placement flow/scripts/flow_checks.tcl
# stops the flow on an unconstrained endpoint or output, a constraint query that
# matches nothing, or an instance that either supply does not reach.
step "dts_slice flow to placement"
make place-dts_slice NUM_CORES=4 > "$OUT/place-dts_slice.log" 2>&1 || show_tail "$OUT/place-dts_slice.log"
grep -E "^Placed timing:|^Gate:" "$OUT/place-dts_slice.log" || true

step "floorplan and scan targets: dts_slice"
make check-floorplan-dts_slice

step "SLVT share: dts_slice"
make slvt-dts_slice

step "scan shift through every chain: dts_slice"
make scan-shift-dts_slice SCAN_STAGE=3_place > "$OUT/scan-shift-dts_slice.log" 2>&1 || show_tail "$OUT/scan-shift-dts_slice.log"
grep -E "chain|PASS|FAIL" "$OUT/scan-shift-dts_slice.log" | tail -6

step "signoff --early: dts_slice on its placed database"
signoff run signoff/dts_slice.toml -D variant=base --early "$RESULTS/dts_slice/results/asap7/dts_slice/base/3_place.odb" \
    --out "$OUT/signoff-early/dts_slice"

step "signoff --early: dts_scoreboard"
wait $board_pid || show_tail "$OUT/early-dts_scoreboard.log"
grep -E "^(PASS|FAIL|ERROR|SIGNOFF)" "$OUT/early-dts_scoreboard.log" || true

step "signoff --early: osmanthus_dts"
wait $top_pid || show_tail "$OUT/early-osmanthus_dts.log"
grep -E "^(PASS|FAIL|ERROR|SIGNOFF)" "$OUT/early-osmanthus_dts.log" || true

step "waiting for mutants"
wait $mutants_pid || show_tail "$OUT/mutants.log"
grep -hE "^mutants:|SIGNOFF|mutants" "$OUT/mutants.log" | tail -20

step "waiting for the sequence-wrap run"
wait $wrap_pid || show_tail "$OUT/bench-wrap.log"
tail -3 "$OUT/bench-wrap.log"

step "CHECKS PASS"
