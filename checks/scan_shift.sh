#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."
netlist=${1:-build/orfs/results/asap7/fussen_atu/base/6_final.v}
out=${2:-build/checks/scan_shift}
threads=${THREADS:-4}

if [[ $out != build/* ]]; then
  echo "FAIL: the output folder must be under build/" >&2
  exit 2
fi
if [[ ! -f $netlist ]]; then
  echo "FAIL: no netlist at $netlist" >&2
  exit 2
fi
for tool in python3 verilator make; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL: $tool is not installed" >&2
    exit 2
  fi
done
rm -rf "$out"
mkdir -p "$out"
start=$SECONDS

# TRACE
# The traced length and parity of each chain are what the simulation must measure.
trace_status=0
python3 checks/scan_trace.py "$netlist" --plusargs "$out/chains.args" | tee "$out/trace.log" || trace_status=$?
if [[ ! -s $out/chains.args ]]; then
  echo "FAIL: scan shift, the netlist could not be traced"
  exit 1
fi

# BUILD
source checks/netlist_cells.sh
write_cell_library "$out/kit_cells.v"
verilator --binary --timing --top-module scan_shift_tb --Mdir "$out/obj" -j "$threads" --build-jobs "$threads" \
  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -fno-dfg -CFLAGS -O0 \
  "$out/kit_cells.v" checks/sequential_cells.v rtl/sram_models/*.sv "$netlist" checks/scan_shift_tb.sv \
  > "$out/build.log" 2>&1 || { grep -A3 "^%Error" "$out/build.log" | head -20; echo "FAIL: the simulation did not build"; exit 1; }
echo "built in $((SECONDS - start)) s"

# SHIFT
sim_status=0
"$out/obj/Vscan_shift_tb" $(cat "$out/chains.args") > "$out/shift.log" 2>&1 || sim_status=$?
grep -E "^(PASS|FAIL)|passed" "$out/shift.log" || true
passes=$(grep -c "^PASS chain" "$out/shift.log" || true)
echo "ran in $((SECONDS - start)) s"

if [[ $trace_status -ne 0 || $sim_status -ne 0 || $passes -ne 8 ]]; then
  echo "FAIL: scan shift ($passes of 8 chains passed, trace exit $trace_status, simulation exit $sim_status)"
  exit 1
fi
echo "PASS: scan shift, all 8 chains"
