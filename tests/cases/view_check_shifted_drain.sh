#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
views=build/orfs/views
shift_ps=20
args=()
report=""
while [ $# -gt 0 ]; do
  case $1 in
    -views) views=$2; shift 2 ;;
    -*) args+=("$1" "$2"); shift 2 ;;
    *) report=$1; shift ;;
  esac
done
if [ -z "$report" ]; then
  echo "usage: tests/cases/view_check_shifted_drain.sh [-views DIR] [-reference DIR] [...] REPORT" >&2
  exit 2
fi
report=$(realpath -m -s --relative-to="$root" "$report")
views=$(realpath -m -s --relative-to="$root" "$views")
cd "$root"

bad=$report.views
rm -rf "$bad"
mkdir -p "$bad"
for file in "$views"/*; do
  ln -s "$(realpath "$file")" "$bad/$(basename "$file")"
done
rm -f "$bad/fussen_atu_slow.lib"
if [ ! -f "$views/fussen_atu_slow.lib" ]; then
  echo "TEST FAIL $views/fussen_atu_slow.lib is missing"
  exit 1
fi

# Every constraint value of a setup or hold arc of a drain pin moves by shift_ps.
awk -v shift="$shift_ps" '
  match($0, /pin\("[^"]+"\)/) { pin = substr($0, RSTART + 5, RLENGTH - 7) }
  /timing_type :/ { type = $3 }
  /values\("/ && pin ~ /^acc[0-3]_drain_/ && (type == "setup_rising;" || type == "hold_rising;") {
    match($0, /"[^"]+"/)
    value = substr($0, RSTART + 1, RLENGTH - 2)
    sub(/"[^"]+"/, sprintf("\"%.5f\"", value + shift))
    moved++
  }
  { print }
  END { if (moved != 96) { print "moved " moved " values, expected 96" > "/dev/stderr"; exit 1 } }
' "$views/fussen_atu_slow.lib" > "$bad/fussen_atu_slow.lib" || { echo "TEST FAIL the model could not be edited"; exit 1; }
echo "tests/cases/view_check_shifted_drain.sh: $bad/fussen_atu_slow.lib has the drain arcs moved by $shift_ps ps"

checks/view_check.sh -views "$bad" "${args[@]}" "$report"
status=$?

# The check must fail, name the drain group at slow, and nothing else.
faults=$(grep "^FAULT" "$report")
if [ $status -ne 1 ]; then
  echo "TEST FAIL the view check passed a model with the drain arcs moved by $shift_ps ps"
  exit 1
fi
if ! grep -q "^slow  drain .* FAIL$" "$report" || [ "$(grep -c . <<< "$faults")" -ne 1 ] || ! grep -q "^FAULT slow drain:" <<< "$faults"; then
  echo "TEST FAIL the view check failed, but not on the slow drain group alone:"
  echo "$faults"
  exit 1
fi
echo "TEST PASS the view check fails on the moved drain arcs alone: $(grep '^FAULT' "$report")"
