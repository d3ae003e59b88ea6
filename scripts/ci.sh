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
  printf '%-22s %-7s %6d s  from %5d s\n' "$name" "$result" "$elapsed" "$(( start - started ))" >> "$log_dir/steps.txt"
  echo "step $name: $result in $elapsed s"
  [ "$result" = pass ]
}

skipped() {
  local name
  for name in "$@"; do
    printf '%-22s %-7s %6s    %s\n' "$name" "not run" "-" "a step before it failed" >> "$log_dir/steps.txt"
    echo "step $name: not run"
  done
}

# FUNCTION CHECKS AND UNIT BENCHES
# They read only the RTL and the testbench, so they run beside the flow, the partition's first.
( step partition_bench DESIGN=rrp_reorder RESULTS_DIR=build/rrp_reorder bench FUNCTION_JOBS=3; step unit unit; step bench_internal bench_internal; step lane_proof lane_proof ) &
partition_function=$!
( step bench bench FUNCTION_JOBS=4 ) &
top_function=$!

# LEVEL FLOW
# A level's early checks and floorplan check read its placed layout while routing goes on. Its GDS,
# equivalence proof and simulation checks read the routed layout beside the routed gate, which judges
# the flow's own slack, router and routing reports, and at the top the flat timing of both levels.
level() {
  local prefix=$1
  shift
  local settings=("$@")
  local placed_group routed_group=
  if step "${prefix}place" "${settings[@]}" place; then
    ( step "${prefix}early" "${settings[@]}" early; step "${prefix}check_floorplan" "${settings[@]}" check_floorplan ) &
    placed_group=$!
    if step "${prefix}route" "${settings[@]}" final; then
      ( step "${prefix}gds" "${settings[@]}" gds; step "${prefix}equivalence" "${settings[@]}" equivalence ) &
      routed_group=$!
      step "${prefix}routed_gate" "${settings[@]}" routed_gate
    else
      skipped "${prefix}gds" "${prefix}equivalence" "${prefix}routed_gate"
    fi
    wait "$placed_group"
    [ -n "$routed_group" ] && wait "$routed_group"
    [ -n "$routed_group" ]
  else
    skipped "${prefix}early" "${prefix}check_floorplan" "${prefix}route" "${prefix}gds" "${prefix}equivalence" \
      "${prefix}routed_gate"
    return 1
  fi
}

# PARTITION, THEN TOP
# The partition's folders are named as the top's own make names them, because the test command's
# make passes the top's folders down in the environment.
partition=(DESIGN=rrp_reorder RESULTS_DIR=build/rrp_reorder REPORTS_DIR=build/rrp_reorder/reports
  LOGS_DIR=build/rrp_reorder/logs STAMPS_DIR=build/rrp_reorder/stamps SYNTH_DIR=build/rrp_reorder
  SYNTH_NETLIST=build/rrp_reorder/1_synth.v)
# The top reads the partition's abstract and timing views, so its flow starts once they are built. Both
# levels run at full size through detailed routing; the top's scan shift, reset check and clock report
# over both levels read the routed netlists of both.
if level partition_ "${partition[@]}" && step partition_views "${partition[@]}" partition_views; then
  ( step partition_scan_sim "${partition[@]}" scan_sim ) &
  partition_checks=$!
  if level "" DESIGN=rrp; then
    step checks DESIGN=rrp checks
    step clock_levels DESIGN=rrp clock_levels
  else
    skipped checks clock_levels
  fi
  wait "$partition_checks"
else
  skipped partition_views partition_scan_sim place early check_floorplan route gds equivalence routed_gate checks \
    clock_levels
fi
wait "$partition_function"
wait "$top_function"

# SUMMARY
# The sign-off verdicts and failed items of every step, then the step table.
echo
for log in "$log_dir"/*.log; do
  grep -H -E '^(PASS|FAIL|OPEN|ERROR|SIGNOFF) |^ +fail |FAILED|^step .* failed' "$log" || true
done
echo
echo "step                   result    time  started at"
cat "$log_dir/steps.txt"
echo "total $(( $(date +%s) - started )) s"
! grep -q -E ' (FAIL|not run) ' "$log_dir/steps.txt"
