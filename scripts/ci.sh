#!/usr/bin/env bash
# The test command's steps, side by side where they share no input, with each step's time and verdict.
set -u

make_cmd=${MAKE:-make}
log_dir=${CI_LOG_DIR:-build/ci}
mkdir -p "$log_dir"
rm -f "$log_dir"/*.log "$log_dir/steps.txt"
started=$(date +%s)

# STEP RUNNER
# Each step is one make target with its output in its own log. A step whose prerequisite failed
# is recorded as not run, which fails the test command too.
step() {
  local name=$1
  shift
  local start result elapsed
  start=$(date +%s)
  if "$make_cmd" --no-print-directory "$@" > "$log_dir/$name.log" 2>&1; then
    result=pass
  else
    result=FAIL
  fi
  elapsed=$(( $(date +%s) - start ))
  printf '%-16s %-7s %6d s  from %5d s\n' "$name" "$result" "$elapsed" "$(( start - started ))" >> "$log_dir/steps.txt"
  echo "step $name: $result in $elapsed s"
  [ "$result" = pass ]
}

skipped() {
  local name
  for name in "$@"; do
    printf '%-16s %-7s %6s    %s\n' "$name" "not run" "-" "a step before it failed" >> "$log_dir/steps.txt"
    echo "step $name: not run"
  done
}

# FUNCTION CHECKS AND UNIT BENCHES
# They read only the RTL and the testbench, so they run beside the flow.
( step bench bench; step unit unit ) &
function_group=$!

# FLOW AND LAYOUT CHECKS
# The early checks and the floorplan check read the placed layout while routing goes on. The GDS,
# the equivalence proof, the simulation checks and the clock report read the routed layout beside
# the routed gate, which judges the flow's own slack, router and routing reports.
layout_group=
if step place place; then
  ( step early early; step check_floorplan check_floorplan ) &
  placed_group=$!
  if step route final; then
    ( step gds gds; step equivalence equivalence; step checks checks; step clock_report clock_report ) &
    layout_group=$!
    step routed_gate routed_gate
  else
    skipped gds equivalence checks clock_report routed_gate
  fi
  wait "$placed_group"
else
  skipped early check_floorplan route gds equivalence checks clock_report routed_gate
fi
[ -n "$layout_group" ] && wait "$layout_group"
wait "$function_group"

# SUMMARY
# The sign-off verdicts and failed items of every step, then the step table.
echo
for log in "$log_dir"/*.log; do
  grep -H -E '^(PASS|FAIL|OPEN|ERROR|SIGNOFF) |^ +fail |FAILED|^step .* failed' "$log" || true
done
echo
echo "step             result    time  started at"
cat "$log_dir/steps.txt"
echo "total $(( $(date +%s) - started )) s"
! grep -q -E ' (FAIL|not run) ' "$log_dir/steps.txt"
