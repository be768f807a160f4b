#!/usr/bin/env bash
# Bench run outside the sign-off list

# Run as scripts/bench_run.sh +test=wrap. Builds the bench of design.json with
# Verilator, runs it once with the given plusargs and the clock's period, and
# fails unless the last line is BENCH PASS.
set -euo pipefail
cd "$(dirname "$0")/.."

OBJ=build/bench/obj
mkdir -p build/bench

# Take the file lists from design.json
read -r -a sources < <(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
read -r -a models < <(python3 -c 'import glob; print(" ".join(sorted(glob.glob("sim/*.sv"))))')
top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

echo "bench_run: building $top from ${#sources[@]} files"
verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
    "${sources[@]}" "${models[@]}" --top-module "$top" --Mdir "$OBJ" -o sim > build/bench/build.log 2>&1 \
    || { tail -20 build/bench/build.log; exit 1; }

echo "bench_run: running $* +period_ns=$period"
log=build/bench/run.log
"$OBJ/sim" "$@" +period_ns="$period" > "$log" 2>&1 || true
tail -3 "$log"

# Judge the run as sign-off judges its own
if grep -q "BENCH FAIL" "$log" || [ "$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)" != "BENCH PASS" ]; then
    echo "bench_run: FAIL"
    exit 1
fi
echo "bench_run: PASS"
