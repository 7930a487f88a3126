#!/usr/bin/env bash
set -u -o pipefail

results=build/orfs/results/asap7/fussen_atu/base
views=build/orfs/views
odb=""
spef=""
tolerance=2
reference=""
report=""
corners="slow fast"
while [ $# -gt 0 ]; do
  case $1 in
    -views) views=$2; shift 2 ;;
    -odb) odb=$2; shift 2 ;;
    -spef) spef=$2; shift 2 ;;
    -tolerance) tolerance=$2; shift 2 ;;
    -reference) reference=$2; shift 2 ;;
    -*) echo "view_check: unknown option $1" >&2; exit 2 ;;
    *) report=$1; shift ;;
  esac
done
if [ -z "$report" ]; then
  echo "usage: checks/view_check.sh [-views DIR] [-odb FILE] [-spef FILE] [-tolerance PS] [-reference DIR] REPORT" >&2
  exit 2
fi
odb=${odb:-$results/6_final.odb}
spef=${spef:-$results/6_final.spef}

# Paths are taken from the caller's folder, and the tools run from the project's root.
root=$(cd "$(dirname "$0")/.." && pwd)
relative() { realpath -m -s --relative-to="$root" "$1"; }
report=$(relative "$report")
views=$(relative "$views")
odb=$(relative "$odb")
spef=$(relative "$spef")
if [ -n "$reference" ]; then
  reference=$(relative "$reference")
fi
cd "$root"

work=$report.work
rm -rf "$work"
mkdir -p "$work"

view_files="fussen_atu.gds fussen_atu.lef fussen_atu_slow.lib fussen_atu_fast.lib fussen_atu.v \
fussen_atu_slow.spef fussen_atu_fast.spef fussen_atu_func.sdc fussen_atu_shift.sdc"
status=0

# CONSTRAINTS
# The flat side reads the functional SDC without drivers and port delays; both sides get the SDC's clocks.
if ! prepared=$(python3 checks/view_check.py prepare constraints/fussen_atu_func.sdc "$work/check_func.sdc"); then
  echo "$prepared" | tee "$report"
  exit 1
fi
clocks=$(sed -n 1p <<< "$prepared")
# The model is derated as the block's SDC derates its cells, as the top derates it (early and late).
derates=$(sed -n 2p <<< "$prepared")

# Sessions are run with the ORFS environment (the corners' Liberty files), with a calling make's flags left
# out, so that its variables cannot reach the flow's settings.
# CORNERS names the session's one corner, so that the SDC takes that corner's SRAM derates.
orfs_run() {
  local stem=$1
  local corner=$2
  shift 2
  env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL "$@" \
    make --no-print-directory -f /opt/orfs/flow/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME="$work/orfs" \
    FLOW_HOME=/opt/orfs/flow NUM_CORES=4 OPENROAD_EXE="$(command -v openroad)" YOSYS_EXE="$(command -v yosys)" \
    CORNERS="$corner" LOG_DIR="$work" run RUN_SCRIPT=checks/view_check.tcl RUN_LOG_NAME_STEM="$stem"
}

# What the flat side measured depends on these, and a reference is taken only if they are the same.
stamp() {
  stat -L -c '%n %s %Y' "$odb" "$spef"
  md5sum < "$work/check_func.sdc"
  md5sum < checks/view_check.tcl
  echo "$clocks $derates"
}

kit_libs=""
for corner in $corners; do
  # The kit's Liberty of the corner, whose voltage and temperature the model must state.
  kit_lib=$(env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make --no-print-directory -f /opt/orfs/flow/Makefile \
    DESIGN_CONFIG=flow/config.mk WORK_HOME="$work/orfs" FLOW_HOME=/opt/orfs/flow \
    print-$(echo "$corner" | tr a-z A-Z)_LIB_FILES 2>/dev/null | sed -n 's/^[A-Z]*_LIB_FILES: //p' | awk '{print $1}')
  kit_libs="$kit_libs kit_lib_$corner=$kit_lib"

  # FLAT SIDE
  if [ -n "$reference" ] && [ -s "$reference/$corner.flat" ] && cmp -s <(stamp) "$reference/$corner.flat.stamp"; then
    cp "$reference/$corner.flat" "$reference/$corner.flat.stamp" "$work/"
    echo "view_check: the flat side at $corner is taken from $reference"
  else
    if [ -n "$reference" ]; then
      echo "view_check: $reference holds no flat side at $corner for this database and script; measuring it"
    fi
    orfs_run "$corner.flat" "$corner" VIEW_CHECK_SIDE=flat VIEW_CHECK_CORNER="$corner" VIEW_CHECK_OUTPUT="$work/$corner.flat" \
      VIEW_CHECK_CLOCKS="$clocks" VIEW_CHECK_ODB="$odb" VIEW_CHECK_SPEF="$spef" VIEW_CHECK_SDC="$work/check_func.sdc" \
      > "$work/$corner.flat.out" 2>&1 || status=1
    stamp > "$work/$corner.flat.stamp"
  fi

  # MODEL SIDE
  lib="$views/fussen_atu_$corner.lib"
  if [ -f "$lib" ] && python3 checks/view_check.py wrapper "$lib" "$work/$corner.wrapper.v" > "$work/$corner.model.log" 2>&1; then
    env VIEW_CHECK_SIDE=model VIEW_CHECK_CORNER="$corner" VIEW_CHECK_OUTPUT="$work/$corner.model" \
      VIEW_CHECK_CLOCKS="$clocks" VIEW_CHECK_DERATES="$derates" VIEW_CHECK_LIB="$lib" VIEW_CHECK_WRAPPER="$work/$corner.wrapper.v" \
      sta -no_init -no_splash -exit checks/view_check.tcl >> "$work/$corner.model.log" 2>&1 || status=1
    # Whatever the timer says while it reads the model is a fault of the view.
    if grep -E "^(Warning|Error)" "$work/$corner.model.log" > "$work/$corner.model.warnings"; then
      {
        echo "SIDE model"
        echo "CORNER $corner"
        sed 's/^/UNREAD /' "$work/$corner.model.warnings"
      } > "$work/$corner.model"
    fi
  fi
done

# COMPARISON
python3 checks/view_check.py compare views="$views" corners="$corners" tolerance="$tolerance" work="$work" \
  odb="$odb" spef="$spef" files="$view_files" $kit_libs > "$report"
compare_status=$?
grep -h "^VIEW \(PASS\|FAIL\)" "$report"
if [ $compare_status -ne 0 ] || [ $status -ne 0 ]; then
  if [ $compare_status -eq 0 ]; then
    echo "VIEW FAIL a session failed, see $work" | tee -a "$report"
  fi
  echo "see $report"
  exit 1
fi
echo "see $report"
