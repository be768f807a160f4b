#!/usr/bin/env bash
# Outline and clock targets of one level

set -euo pipefail

level=${1:?usage: targets.sh LEVEL, with DATABASE, SPEF and ESTIMATE_PARASITICS=1 to override}
root=$(cd "$(dirname "$0")/.." && pwd)
variant=$(awk -v level=$level '$1 == level {print $2}' "$root/flow/layout_variants")
[ -n "$variant" ] || { echo "TARGETS FAIL: $level has no line in flow/layout_variants"; exit 1; }
results=${RESULTS:-$root/build/flow}/$level/results/asap7/$level/$variant
out=${TARGETS_OUT:-$root/build/targets}/$level
[ -n "${FLOW_HOME:-}" ] || export FLOW_HOME=/opt/orfs/flow
export LEVEL=$level
export DATABASE=${DATABASE:-$results/6_final.odb}
export SPEF=${SPEF:-$results/6_final.spef}
export PARTITION_RESULTS=${PARTITION_RESULTS:-${RESULTS:-$root/build/flow}}
mkdir -p "$out"

# Run the outline session and one clock session for each corner
echo "targets: $level from $DATABASE"
pids=()
for session in outline slow fast typical; do
    corner=${session/outline/}
    # Judge utilization, outline and channels on the placed database, whose
    # utilization is the one that sized the floorplan; the tree and hold repair
    # add area later
    database=$DATABASE
    [ "$session" = outline ] && database=${OUTLINE_DATABASE:-${results%/*}/base/3_place.odb}
    DATABASE=$database CORNER=$corner openroad -no_init -exit -threads 1 "$root/scripts/targets.tcl" > "$out/$session.log" 2>&1 &
    pids+=($!)
done
status=0
for index in 0 1 2 3; do
    session=$(echo outline slow fast typical | cut -d' ' -f$((index + 1)))
    wait "${pids[$index]}" || status=1
    grep -E '^(PASS|FAIL|INFO|NOTE|TARGETS) ' "$out/$session.log" || { echo "FAIL $session session printed no result (see $out/$session.log)"; status=1; }
done

if [ $status = 0 ]; then
    echo "TARGETS PASS: $level"
else
    echo "TARGETS FAIL: $level"
fi
exit $status
