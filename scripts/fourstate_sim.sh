#!/usr/bin/env bash
# Four-state reset simulation of the top RTL

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out_dir=$root/build/checks/fourstate
mkdir -p "$out_dir"
cd "$out_dir"

# Compile every RTL file of design.json with the memory models
sources=$(python3 -c "import json; print(' '.join('$root/' + f for f in json.load(open('$root/design.json'))['files']))")
echo "fourstate_sim: compiling the top RTL in Icarus"
iverilog -g2012 -o fourstate.vvp -s fourstate_tb "$root/tests/fourstate_tb.sv" $sources "$root"/sim/*.sv 2>compile.log || {
  cat compile.log
  echo "fourstate_sim: FAIL, compile error"
  exit 1
}

echo "fourstate_sim: simulating $*"
status=0
vvp -n fourstate.vvp "$@" | tee sim.log || status=$?
if [ $status -ne 0 ] || ! grep -q "fourstate_tb: PASS" sim.log; then
  echo "fourstate_sim: FAIL"
  exit 1
fi
echo "fourstate_sim: PASS"
