#!/usr/bin/env bash
# Flat timing across the hierarchy

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
results=${RESULTS:-$root/build/flow}
out=${FLAT_OUT:-$root/build/targets/flat}
estimate=0
if [ "${1:-}" = "--estimate" ]; then
    estimate=1
elif [ -n "${1:-}" ]; then
    echo "usage: flat_sta.sh [--estimate]"
    exit 2
fi
[ -n "${FLOW_HOME:-}" ] || export FLOW_HOME=/opt/orfs/flow
mkdir -p "$out"

level_file() {
    local variant=base
    [ $estimate = 1 ] || variant=$(awk -v level=$1 '$1 == level {print $2}' "$root/flow/layout_variants")
    echo "$results/$1/results/asap7/$1/${variant:-missing}/$2"
}

# Take the final netlists and parasitics of each level, or with --estimate write
# them from placed databases with parasitics estimated from the placement
if [ $estimate = 1 ]; then
    mkdir -p "$out/estimate"
    SLICE_DATABASE=${SLICE_DATABASE:-$(level_file dts_slice 3_place.odb)}
    SCOREBOARD_DATABASE=${SCOREBOARD_DATABASE:-$(level_file dts_scoreboard 3_place.odb)}
    TOP_DATABASE=${TOP_DATABASE:-$(level_file osmanthus_dts 3_place.odb)}
    pids=()
    for pair in dts_slice:$SLICE_DATABASE dts_scoreboard:$SCOREBOARD_DATABASE osmanthus_dts:$TOP_DATABASE; do
        level=${pair%%:*}
        echo "flat_sta: estimating $level from ${pair#*:}"
        EXPORT_DATABASE=${pair#*:} EXPORT_NETLIST=$out/estimate/$level.v EXPORT_SPEF=$out/estimate/$level.spef \
            openroad -no_init -exit -threads 1 "$root/scripts/flat_sta.tcl" > "$out/estimate/$level.log" 2>&1 &
        pids+=($!)
    done
    for pid in "${pids[@]}"; do
        wait "$pid" || { echo "FLAT TIMING FAIL: an estimate step failed (see $out/estimate)"; exit 1; }
    done
    SLICE_NETLIST=$out/estimate/dts_slice.v SLICE_SPEF=$out/estimate/dts_slice.spef
    SCOREBOARD_NETLIST=$out/estimate/dts_scoreboard.v SCOREBOARD_SPEF=$out/estimate/dts_scoreboard.spef
    TOP_NETLIST=$out/estimate/osmanthus_dts.v TOP_SPEF=$out/estimate/osmanthus_dts.spef
    echo "flat_sta: parasitics estimated from placement, figures are not sign-off figures"
fi
export SLICE_NETLIST=${SLICE_NETLIST:-$(level_file dts_slice 6_final.v)}
export SLICE_SPEF=${SLICE_SPEF:-$(level_file dts_slice 6_final.spef)}
export SCOREBOARD_NETLIST=${SCOREBOARD_NETLIST:-$(level_file dts_scoreboard 6_final.v)}
export SCOREBOARD_SPEF=${SCOREBOARD_SPEF:-$(level_file dts_scoreboard 6_final.spef)}
export TOP_NETLIST=${TOP_NETLIST:-$(level_file osmanthus_dts 6_final.v)}
export TOP_SPEF=${TOP_SPEF:-$(level_file osmanthus_dts 6_final.spef)}

# Stop on a missing input
missing=0
for file in "$SLICE_NETLIST" "$SLICE_SPEF" "$SCOREBOARD_NETLIST" "$SCOREBOARD_SPEF" "$TOP_NETLIST" "$TOP_SPEF"; do
    if [ ! -s "$file" ]; then
        echo "flat_sta: missing $file"
        missing=$((missing + 1))
    fi
done
if [ $missing -gt 0 ]; then
    echo "FLAT TIMING FAIL: $missing inputs missing"
    exit 1
fi

# Stop when two netlists define the same module, since the later one would
# silently replace the earlier one in the linked design
clashes=$(grep -h -o '^module [^ (]*' "$SLICE_NETLIST" "$SCOREBOARD_NETLIST" "$TOP_NETLIST" | sort | uniq -d)
if [ -n "$clashes" ]; then
    echo "flat_sta: modules defined in more than one netlist:" $clashes
    echo "FLAT TIMING FAIL: module names clash"
    exit 1
fi
echo "flat_sta: modules $(grep -h -o '^module [^ (]*' "$SLICE_NETLIST" "$SCOREBOARD_NETLIST" "$TOP_NETLIST" | cut -d' ' -f2 | tr '\n' ' ')"

# Time setup at SS and hold at FF, one corner a session, side by side
for corner in slow fast; do
    echo "flat_sta: starting $corner"
    CORNER=$corner REPORT_DIR=$out sta -no_init -exit "$root/scripts/flat_sta.tcl" > "$out/$corner.log" 2>&1 &
    eval "pid_$corner=$!"
done
status=0
for corner in slow fast; do
    eval "pid=\$pid_$corner"
    if ! wait "$pid"; then
        echo "flat_sta: $corner session failed (see $out/$corner.log)"
        tail -5 "$out/$corner.log"
        status=1
    fi
    grep -E '^flat_sta: (SS|FF) (setup|hold) path|^FLAT ' "$out/$corner.log" || status=1
done

# Judge both corners
if [ $status = 0 ] && grep -q ' violators 0 unannotated 0 ' "$out/slow.log" && grep -q ' violators 0 unannotated 0 ' "$out/fast.log"; then
    echo "FLAT TIMING PASS"
    exit 0
fi
echo "FLAT TIMING FAIL"
exit 1
