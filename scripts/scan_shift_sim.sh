#!/usr/bin/env bash
# Scan shift simulation of one level

set -euo pipefail

level=${1:?usage: scan_shift_sim.sh LEVEL [DATABASE], with FAULT_CHAIN=N and FAULT_KIND=cut or skip to break a chain}
root=$(cd "$(dirname "$0")/.." && pwd)
database=${2:-$root/build/flow/$level/results/asap7/$level/base/3_place.odb}
fault=${FAULT_CHAIN:-}
out_dir=$root/build/checks/$level${fault:+-fault}
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$out_dir"
cd "$out_dir"

# Trace the chains and write the netlist
echo "scan_shift_sim: $level from $database"
trace_status=0
OUT_DIR=$out_dir DATABASE=$database FAULT_CHAIN=$fault FAULT_KIND=${FAULT_KIND:-cut} \
  openroad -no_init -exit -threads 1 "$root/scripts/scan_shift_sim.tcl" >trace.log 2>&1 || trace_status=$?
grep "Scan trace" trace.log || true
if [ ! -s netlist.v ] || [ ! -s chains.txt ]; then
  echo "scan_shift_sim: $level FAIL, no netlist or no traced chain (see $out_dir/trace.log)"
  exit 1
fi

# Build cell models from Liberty, with every macro and partition as a black box
cell_libs=""
for vt in LVT RVT SLVT; do
  for group in AO OA SIMPLE INVBUF SEQ; do
    cell_libs="$cell_libs $(ls $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib* | head -1)"
  done
done
macro_libs="$lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeram7_64x256.lib"
if [ "$level" = osmanthus_dts ]; then
  for partition in dts_slice dts_scoreboard; do
    variant=$(awk -v level=$partition '$1 == level {print $2}' "$root/flow/layout_variants")
    macro_libs="$macro_libs $root/build/flow/$partition/results/asap7/$partition/$variant/${partition}_typical.lib"
  done
fi
read_cells=""
for lib in $cell_libs; do read_cells="$read_cells read_liberty -ignore_miss_func $lib;"; done

echo "scan_shift_sim: building cell models"
yosys -q -w "Latch inferred" -l yosys.log -p "
  $read_cells
  read_verilog -overwrite $root/tests/cases/icg_asap7.v
  read_liberty -lib $macro_libs
  read_verilog netlist.v
  hierarchy -check -top $level
  proc
  write_verilog -noattr netlist_cells.v
  write_verilog -noattr -blackboxes black_boxes.v
"

# Shift through every chain
width=$(grep -o 'input \[[0-9]*:0\] scan_in' netlist.v | grep -o '[0-9]*' | head -1)
width=$((width + 1))
defines="-DDUT=$level -DSCAN_WIDTH=$width"
if grep -q '^ input pclk;' netlist.v; then defines="$defines -DAPB_CLOCK"; fi

echo "scan_shift_sim: compiling with $defines"
iverilog -g2012 $defines -o scan_shift.vvp -s scan_shift_tb "$root/tests/scan_shift_tb.sv" netlist_cells.v black_boxes.v
echo "scan_shift_sim: simulating"
sim_status=0
vvp -n scan_shift.vvp +chains=chains.txt | tee sim.log || sim_status=$?
if grep -q "FAIL" sim.log; then sim_status=1; fi

if [ $trace_status -ne 0 ] || [ $sim_status -ne 0 ]; then
  echo "scan_shift_sim: $level FAIL"
  exit 1
fi
echo "scan_shift_sim: $level PASS"
