#!/usr/bin/env bash
# Project checks on the final databases

# Runs every check that signoff does not make, one key each. A failing check
# whose key stands in signoff/pending is reported OPEN; any other failure fails.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=build/checks/project
mkdir -p "$out"
results=$root/build/flow
levels="dts_slice dts_scoreboard osmanthus_dts"
summary=()
failed=0

run_check() {
    local key=$1
    shift
    echo "project_checks: $key: $*"
    if "$@" > "$out/$key.log" 2>&1; then
        summary+=("PASS  $key")
    elif grep -q "^$key[[:space:]]" signoff/pending; then
        summary+=("OPEN  $key (pending)")
    else
        summary+=("FAIL  $key (see $out/$key.log)")
        failed=1
    fi
    tail -n 3 "$out/$key.log"
}

# Final database of a level's layout of record
final_odb() {
    local variant
    variant=$(awk -v level=$1 '$1 == level {print $2}' flow/layout_variants)
    echo "$results/$1/results/asap7/$1/${variant:-missing}/6_final.odb"
}

# Outline, utilization, channels, clock skew and insertion
for level in $levels; do
    run_check targets_$level scripts/targets.sh $level
done

# SLVT share of the final cells
for level in $levels; do
    run_check slvt_share_$level env DATABASE=$(final_odb $level) \
        openroad -no_init -exit -threads 1 scripts/slvt_share.tcl
done

# Scan shift through every chain of the final netlists
for level in $levels; do
    run_check scan_shift_$level scripts/scan_shift_sim.sh $level $(final_odb $level)
done

# Four-state reset, flat timing and the shared IR-drop budget
run_check fourstate scripts/fourstate_sim.sh
run_check flat_timing scripts/flat_sta.sh
run_check ir_budget python3 scripts/ir_budget.py

echo
printf '%s\n' "${summary[@]}"
if [ $failed = 0 ]; then
    echo "PROJECT CHECKS PASS (open items are in signoff/pending)"
else
    echo "PROJECT CHECKS FAIL"
fi
exit $failed
