#!/bin/sh
set -u
cd "$(dirname "$0")/../.." || exit 1

model_dir=model/murphi
build_dir=build/murphi
limit=300
threads=${MODEL_THREADS:-4}
failures=0

mkdir -p "$build_dir" || exit 1
command -v rumur >/dev/null || { echo "FAIL rumur not found"; exit 1; }
command -v cc >/dev/null || { echo "FAIL cc not found"; exit 1; }

# derive NAME MODEL [SED ...]: write a variant of MODEL with the given edits
derive() {
  name=$1
  model=$2
  shift 2
  [ -f "$model_dir/$model.m" ] || { echo "FAIL $model_dir/$model.m not found"; failures=$((failures + 1)); return 1; }
  cp "$model_dir/$model.m" "$build_dir/$name.m"
  for edit in "$@"; do
    sed -i "$edit" "$build_dir/$name.m"
  done
}

# check NAME DEADLOCK EXPECT: compile and run; EXPECT is "pass" or a message the run must report
check() {
  name=$1
  deadlock=$2
  expect=$3
  log=$build_dir/$name.log

  # A run that must fail uses one thread, so that it finds a shortest counterexample on every run.
  run_threads=$threads
  [ "$expect" = pass ] || run_threads=1
  if ! rumur --quiet --deadlock-detection "$deadlock" --threads "$run_threads" \
       --output "$build_dir/$name.c" "$build_dir/$name.m" > "$log" 2>&1; then
    echo "FAIL $name: rumur did not compile the model"
    failures=$((failures + 1))
    return
  fi
  if ! cc -O2 -mcx16 -o "$build_dir/$name" "$build_dir/$name.c" -lpthread >> "$log" 2>&1; then
    echo "FAIL $name: cc failed"
    failures=$((failures + 1))
    return
  fi
  start=$(date +%s)
  timeout "$limit" "$build_dir/$name" >> "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1)
  found=$(grep -E 'Assertion failed|violated|deadlock|undefined value|out of range' "$log" | head -1 | sed 's/^[[:space:]]*//')
  if [ "$status" -eq 124 ]; then
    echo "FAIL $name: timed out after $limit s"
    failures=$((failures + 1))
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
      echo "PASS $name: $states in $seconds s"
    else
      echo "FAIL $name: ${found:-no result}"
      failures=$((failures + 1))
    fi
  else
    if [ "$status" -ne 0 ] && echo "$found" | grep -q "$expect"; then
      echo "PASS $name: fails as expected ($expect) after $states in $seconds s"
    else
      echo "FAIL $name: expected \"$expect\", got: ${found:-no error}"
      failures=$((failures + 1))
    fi
  fi
}

unfix() {
  echo "s/^  $1 : true;/  $1 : false;/"
}

two_units_one_port='s/^  PORTS : 2;/  PORTS : 1;/;s/^  UNITS_PER_PORT : 1;/  UNITS_PER_PORT : 2;/'
one_way='s/^  WAYS : 2;/  WAYS : 1;/'
one_entry='s/^  ENTRIES : 2;/  ENTRIES : 1;/'
two_resets='s/^  MAX_RESETS : 1;/  MAX_RESETS : 2;/;s/^  MAX_ERRORS : 1;/  MAX_ERRORS : 0;/'
context_sweeps='s/^  CONTEXT_SWEEPS : false;/  CONTEXT_SWEEPS : true;/;s/^  MAX_CHECKOUTS : 2;/  MAX_CHECKOUTS : 1;/'
no_liveness='/^liveness/,$d'
ignore_drains='s/^\( *entries\[[a-z]*\]\.waiting\[u\]\) := false;$/\1 := true;/'

# MESSAGES
derive messages messages && check messages stuck pass
derive messages_one_port messages "$two_units_one_port" && check messages_one_port stuck pass
derive messages_two_resets messages "$two_resets" && check messages_two_resets stuck pass
derive messages_context messages "$context_sweeps" && check messages_context stuck pass
derive messages_no_drain messages "$ignore_drains" && check messages_no_drain stuck deadlock

derive messages_order messages "$(unfix FIX_SHOOTDOWN_ORDER)" && check messages_order stuck "order:"
derive messages_reset_shootdown messages "$(unfix FIX_RESET_SHOOTDOWN)" && check messages_reset_shootdown stuck "unexpected drain acknowledgment"
derive messages_reset_ack messages "$(unfix FIX_RESET_ACK_NUMBER)" && check messages_reset_ack stuck "unexpected drain acknowledgment 15"
derive messages_generation messages "$(unfix FIX_GENERATION)" && check messages_generation stuck "unexpected fabric beat"
derive messages_eviction messages "$(unfix FIX_EVICTION)" && check messages_eviction stuck "ownership:"
derive messages_older messages "$(unfix FIX_OLDER_PENDING)" && check messages_older stuck "ownership:"
derive messages_release messages "$(unfix FIX_RELEASE_ALL)" && check messages_release stuck "ownership:"
derive messages_parity messages "$(unfix FIX_PARITY_WIDEN)" && check messages_parity stuck "ownership:"
derive messages_widened messages "$(unfix FIX_WIDENED_ENTRY)" && check messages_widened stuck "ownership:"
derive messages_walk messages "$(unfix FIX_WALK_RESTART)" && check messages_walk stuck "data:"
derive messages_widen_younger messages "$(unfix FIX_WIDEN_YOUNGER)" && check messages_widen_younger stuck "ownership:"
derive messages_owed messages "$two_resets" "$(unfix FIX_OWED_READ)" && check messages_owed stuck "unexpected fabric beat"
derive messages_buffer messages "$(unfix FIX_BUFFERED_MATCH)" && check messages_buffer stuck "data:"
derive messages_oldest messages "$(unfix FIX_OLDEST_FIRST)" && check messages_oldest stuck "ownership:"
derive messages_handoff messages "$(unfix FIX_EVICTION_HANDOFF)" && check messages_handoff stuck "ownership:"
derive messages_sweep messages "$context_sweeps" "$(unfix FIX_SWEEP_PARITY)" && check messages_sweep stuck "ownership:"

# PIPELINE
derive pipeline pipeline && check pipeline off pass
derive pipeline_one_way pipeline "$one_way" "$no_liveness" && check pipeline_one_way off pass
derive pipeline_one_entry pipeline "$one_way" "$one_entry" "$no_liveness" && check pipeline_one_entry off pass
derive pipeline_no_drain pipeline "$ignore_drains" "$one_way" 's/^  MAX_CHECKOUTS : 2;/  MAX_CHECKOUTS : 1;/' && check pipeline_no_drain off "every request is answered"

derive pipeline_forward pipeline "$(unfix FIX_FORWARD)" && check pipeline_forward off "ownership:"
derive pipeline_victim pipeline "$(unfix FIX_VICTIM_LATE)" "$one_way" "$no_liveness" && check pipeline_victim off "ownership:"
derive pipeline_marker pipeline "$(unfix FIX_MARKER)" && check pipeline_marker off "ownership:"
derive pipeline_walk pipeline "$(unfix FIX_WALK_RESTART)" && check pipeline_walk off "data:"
derive pipeline_held pipeline "$(unfix FIX_HELD_AT_H)" "$one_way" "$no_liveness" && check pipeline_held off "ownership:"
derive pipeline_live_valid pipeline "$(unfix FIX_LIVE_VALID)" && check pipeline_live_valid off "data:"
derive pipeline_duplicate pipeline "$(unfix FIX_FILL_DUPLICATE)" && check pipeline_duplicate off "ownership:"
derive pipeline_handoff pipeline "$(unfix FIX_EVICTION_HANDOFF)" "$one_way" "$no_liveness" && check pipeline_handoff off "ownership:"
derive pipeline_buffer pipeline "$(unfix FIX_BUFFERED_MATCH)" "$one_way" "$one_entry" "$no_liveness" && check pipeline_buffer off "data:"

if [ "$failures" -ne 0 ]; then
  echo "model: $failures check(s) failed"
  exit 1
fi
echo "model: all checks passed"
