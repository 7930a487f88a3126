#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."
netlist=${1:-build/orfs/results/asap7/fussen_atu/base/6_final.v}
out=${2:-build/checks/reset_x}
check_from=${CHECK_FROM:-0}                     # core cycles after the release

if [[ $out != build/* ]]; then
  echo "FAIL: the output folder must be under build/" >&2
  exit 2
fi
for tool in python3 iverilog vvp; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL: $tool is not installed" >&2
    exit 2
  fi
done
rm -rf "$out"
mkdir -p "$out"
start=$SECONDS

# BUILD
if [[ $netlist == --rtl ]]; then
  netlist="the RTL"
  design=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
  if [[ ! -f $netlist ]]; then
    echo "FAIL: no netlist at $netlist" >&2
    exit 2
  fi
  source checks/netlist_cells.sh
  write_cell_library "$out/kit_cells.v"
  design="$out/kit_cells.v checks/sequential_cells.v $netlist"
fi
# The RTL, the netlist and the SRAM models carry no timescale and take the 1ns/1ps of a file before them.
iverilog -g2012 -o "$out/reset_x.vvp" -s reset_x_tb checks/reset_x_tb.sv $design rtl/sram_models/*.sv \
  > "$out/build.log" 2>&1 || { grep -v "sorry: constant selects" "$out/build.log" | tail -20
  echo "FAIL: the simulation did not build"; exit 1; }
echo "built in $((SECONDS - start)) s"

# RUN
sim_status=0
vvp -n "$out/reset_x.vvp" +check_from=$check_from > "$out/run.log" 2>&1 || sim_status=$?
grep -E "^(PASS|FAIL)|^reset shootdowns|^ready|^last core" "$out/run.log" || true
echo "ran in $((SECONDS - start)) s"
if [[ $sim_status -ne 0 ]] || ! grep -q "^PASS: reset X check" "$out/run.log"; then
  echo "FAIL: reset X check on $netlist (simulation exit $sim_status)"
  exit 1
fi
echo "PASS: reset X check on $netlist, no unknown control output from $check_from core cycles after the release"
