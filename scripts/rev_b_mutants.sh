#!/usr/bin/env bash
# Mutants on the revision B arbiter change

# Run as scripts/rev_b_mutants.sh. Every line that eco/rev_b/rtl.patch adds and
# that holds an expression gets its mutants, all woven into one copy of
# build/rev_b/rtl and selected at run time with +mutant=N, so that two builds
# serve them all: the bench as sign-off runs it, at the ports, and the bench
# with its arbiter probes. A mutant is caught when a run fails or hangs.
set -euo pipefail
cd "$(dirname "$0")/.."
make --no-print-directory rev_b-rtl rev_b-tb

OUT=build/mutants
PERIOD=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
TESTS=${TESTS:-"arbiter workload conflict"}
JOBS=${JOBS:-12}
rm -rf "$OUT"
mkdir -p "$OUT/runs"
cp -r build/rev_b/rtl "$OUT/rtl"

# Weave the mutants into the copy
python3 - "$OUT" <<'EOF'
import re, sys
out = sys.argv[1]
select = "dts_mutant_pkg::active"

# Each change names the column at which it is made
def variants(expression):
    found = []
    for pattern, replacement in (("&&", "||"), ("||", "&&"), ("==", "!="), ("!=", "==")):
        for match in re.finditer(re.escape(pattern), expression):
            found.append((f"{pattern} at {match.start()} to {replacement}",
                          expression[:match.start()] + replacement + expression[match.end():]))
    for match in re.finditer(r"(?<![&|])([&|])(?![&|=])", expression):
        other = "|" if match[1] == "&" else "&"
        found.append((f"{match[1]} at {match.start()} to {other}", expression[:match.start()] + other + expression[match.end():]))
    for match in re.finditer(r"[!~](?!=)", expression):
        found.append((f"{match[0]} at {match.start()} removed", expression[:match.start()] + expression[match.end():]))
    for match in re.finditer(r"1'b([01])", expression):
        found.append((f"1'b{match[1]} at {match.start()} inverted",
                      expression[:match.start()] + f"1'b{1 - int(match[1])}" + expression[match.end():]))
    for constant in ("'0", "'1"):
        if expression.strip() != constant:
            found.append((f"stuck at {constant[1]}", constant))
    return found

def weave(original, mutants):
    text = f"({original})"
    for number, mutated in reversed(mutants):
        text = f"({select} == {number}) ? ({mutated}) : {text}"
    return f"({text})"

# Take the new-file line numbers of the added lines
added = {}
name = None
for line in open("eco/rev_b/rtl.patch"):
    if line.startswith("+++ "):
        name = line.split()[1].split("/", 1)[1]
        added[name] = []
    elif line.startswith("@@"):
        number = int(re.match(r"@@ -\d+(?:,\d+)? \+(\d+)", line)[1])
    elif name and line.startswith("+"):
        added[name].append(number)
        number += 1
    elif name and line.startswith(" "):
        number += 1

count = 0
table = open(f"{out}/mutants.csv", "w")
table.write("number,file,line,change\n")
for name, numbers in added.items():
    path = f"{out}/rtl/{name}"
    lines = open(path).read().split("\n")
    for number in numbers:
        text = lines[number - 1]
        code = text.split("//")[0]
        forms = (
            (r"^(\s*assign\s+[^=]+?=\s*)(.+?)(;\s*)$", 2),
            (r"^(\s*(?:end\s+else\s+)?if\s*\()(.+)(\)\s*begin\s*)$", 2),
            (r"^(\s*\.\w+\s*\()(.+)(\),?\s*)$", 2),
            (r"^(\s*(?!logic\b|localparam\b|input\b|output\b|for\b)[\w\[\]\.:+\- ]+?\s*<?=\s*)(.+?)(;\s*)$", 2),
        )
        for pattern, group in forms:
            match = re.match(pattern, code)
            if match:
                break
        else:
            continue
        expression = match[2]

        # Leave a port connected to a bare signal alone, since it may be an output
        # The signal's own driver carries the mutants instead.
        if match[1].lstrip().startswith(".") and re.fullmatch(r"\s*\w+\s*", expression):
            continue
        mutants = []
        for change, mutated in variants(expression):
            count += 1
            mutants.append((count, mutated))
            table.write(f'{count},{name},{number},"{change} in {expression.strip()}"\n')
        if "<=" in match[1]:
            count += 1
            held = match[1].split("<=")[0].strip()
            mutants.append((count, held))
            table.write(f'{count},{name},{number},"{held} held instead of {expression.strip()}"\n')
        lines[number - 1] = match[1] + weave(expression, mutants) + match[3]
    open(path, "w").write("\n".join(lines))

open(f"{out}/rtl/dts_mutant_pkg.sv", "w").write("""// Mutant selection

package dts_mutant_pkg;

    function automatic int read_active();
        int value;
        if (!$value$plusargs("mutant=%d", value)) begin
            value = 0;
        end
        return value;
    endfunction

    int active = read_active();

endpackage
""")
print(f"rev_b_mutants: {count} mutants woven into {out}/rtl")
EOF

# Build the bench at the ports and with its probes
build_bench() {
    local kind=$1 defines=$2
    local sources
    read -r -a sources < <(python3 - "$OUT/rtl" <<'EOF'
import json, sys
design = json.load(open("design.json"))
rtl = [name.replace("rtl/", sys.argv[1] + "/", 1) for name in design["files"]]
bench = [name.replace("tb/", "build/rev_b/tb/", 1) for name in design["bench"]["files"]]
print(" ".join([sys.argv[1] + "/dts_mutant_pkg.sv"] + rtl + bench + ["build/rev_b/tb/dts_tb_arb_probe.sv"]))
EOF
)
    echo "rev_b_mutants: building the $kind bench"
    verilator --binary --timing --timescale 1ns/1ps -j 6 -Wno-fatal -Wno-lint -Wno-style $defines \
        "${sources[@]}" sim/*.sv --top-module osmanthus_dts_tb --Mdir "$OUT/obj_$kind" -o sim \
        > "$OUT/build_$kind.log" 2>&1 || { tail -20 "$OUT/build_$kind.log"; exit 1; }
}

build_bench ports "" &
first=$!
build_bench probes +define+DTS_BENCH_PROBES &
wait "$first"
wait $!

# Run one mutant on one build until a test fails
run_mutant() {
    local kind=$1 number=$2
    for test in $TESTS; do
        log=$OUT/runs/${kind}_${number}_$test.log
        timeout 120 "$OUT/obj_$kind/sim" +test=$test +mutant="$number" +period_ns="$PERIOD" > "$log" 2>&1 || true
        if [ "$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)" != "BENCH PASS" ]; then
            echo "$kind $number caught $test"
            return
        fi
    done
    echo "$kind $number survived"
}
export -f run_mutant
export OUT PERIOD TESTS

# Check that both builds pass without a mutant
for kind in ports probes; do
    if [ "$(run_mutant $kind 0)" != "$kind 0 survived" ]; then
        echo "rev_b_mutants: the $kind bench fails without a mutant"
        exit 1
    fi
done

total=$(($(wc -l < "$OUT/mutants.csv") - 1))
echo "rev_b_mutants: running $total mutants on both builds"
for kind in ports probes; do
    seq 1 "$total" | sed "s/^/$kind /"
done | xargs -P "$JOBS" -n 2 bash -c 'run_mutant "$0" "$1"' | sort -k1,1 -k2,2n > "$OUT/verdicts.txt"

# Report caught and survivors
for kind in ports probes; do
    caught=$(grep -c "^$kind .* caught" "$OUT/verdicts.txt" || true)
    echo "rev_b_mutants: $kind bench caught $caught of $total"
done
grep "survived" "$OUT/verdicts.txt" | while read -r kind number verdict; do
    echo "  $kind survivor $(sed -n "$((number + 1))p" "$OUT/mutants.csv")"
done
