#!/usr/bin/env bash
# Streaming latency of both revisions

# Run as scripts/streaming_latency.sh, or make streaming-latency. The revision B
# testbench is built with its arbiter probes on rtl/ and on build/rev_b/rtl, and
# each build runs the workload and the arbiter run under its own revision.
set -euo pipefail
cd "$(dirname "$0")/.."
make --no-print-directory rev_b-rtl rev_b-tb

OUT=build/streaming
PERIOD=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
mkdir -p "$OUT"

# Build the probed bench on one revision's RTL
build_bench() {
    local revision=$1 rtl=$2
    local sources
    read -r -a sources < <(python3 - "$rtl" <<'EOF'
import json, sys
design = json.load(open("design.json"))
rtl = [name.replace("rtl/", sys.argv[1] + "/", 1) for name in design["files"]]
bench = [name.replace("tb/", "build/rev_b/tb/", 1) for name in design["bench"]["files"]]
print(" ".join(rtl + bench + ["build/rev_b/tb/dts_tb_arb_probe.sv"]))
EOF
)
    echo "streaming_latency: building revision $revision on $rtl"
    verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style +define+DTS_BENCH_PROBES \
        "${sources[@]}" sim/*.sv --top-module osmanthus_dts_tb --Mdir "$OUT/obj_$revision" -o sim \
        > "$OUT/build_$revision.log" 2>&1 || { tail -20 "$OUT/build_$revision.log"; exit 1; }
}

build_bench A rtl &
first=$!
build_bench B build/rev_b/rtl &
wait "$first"
wait $!

# Run both tests on both revisions
status=0
for revision in A B; do
    for test in workload arbiter; do
        log=$OUT/${test}_$revision.log
        echo "streaming_latency: running +test=$test +revision=$revision"
        timeout 300 "$OUT/obj_$revision/sim" +test=$test +revision=$revision +period_ns="$PERIOD" > "$log" 2>&1 || true
        if [ "$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)" != "BENCH PASS" ]; then
            echo "streaming_latency: $log does not end in BENCH PASS"
            status=1
        fi
    done
done

# Tabulate the histograms and figures side by side
python3 - "$OUT" <<'EOF'
import re, sys
out = sys.argv[1]

def read(test, revision):
    histograms, figures = {}, {}
    for line in open(f"{out}/{test}_{revision}.log"):
        words = line.split()
        if len(words) == 4 and words[0] == "HISTOGRAM":
            histograms.setdefault(words[1], {})[int(words[2])] = int(words[3])
        elif len(words) == 3 and words[0] == "FIGURE":
            figures[words[1]] = int(words[2])
    return histograms, figures

def percentile(counts, fraction):
    total = sum(counts.values())
    seen = 0
    for value in sorted(counts):
        seen += counts[value]
        if seen >= fraction * total:
            return value

runs = {revision: read("workload", revision) for revision in "AB"}
arbiter = {revision: read("arbiter", revision)[1] for revision in "AB"}

print(".. list-table:: Workload, cycles\n   :header-rows: 1\n")
print("   * - Quantity\n     - Revision\n     - Count\n     - Min\n     - Median\n     - 90%\n     - 99%\n     - Max\n     - Mean")
for name in ("beat_to_bank_write_cycles", "line_to_aw_cycles", "aw_to_wlast_cycles"):
    for revision in "AB":
        counts = runs[revision][0].get(name, {})
        if not counts:
            continue
        total = sum(counts.values())
        mean = sum(value * count for value, count in counts.items()) / total
        cells = [name, revision, total, min(counts), percentile(counts, 0.5), percentile(counts, 0.9),
                 percentile(counts, 0.99), max(counts), f"{mean:.2f}"]
        print(f"   * - ``{cells[0]}``" if revision == "A" else "   * -")
        for cell in cells[1:]:
            print(f"     - {cell}")

print("\n.. list-table:: Figures\n   :header-rows: 1\n")
print("   * - Figure\n     - Revision A\n     - Revision B")
for name in ("beats_per_kcycle", "short_chunk_beats_per_kcycle"):
    print(f"   * - ``{name}`` (workload)\n     - {runs['A'][1].get(name, '')}\n     - {runs['B'][1].get(name, '')}")
for name in ("line_to_aw_cycles", "line_to_wlast_cycles", "bank_write_cycles", "starved_aw_to_wlast_cycles",
             "evict_aw_to_wlast_cycles", "word_evict_aw_to_wlast_cycles", "ahead_aw_to_wlast_cycles",
             "ahead_evict_aw_to_wlast_cycles"):
    print(f"   * - ``{name}`` (arbiter)\n     - {arbiter['A'].get(name, '')}\n     - {arbiter['B'].get(name, '')}")
EOF
exit $status
