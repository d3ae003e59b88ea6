#!/bin/sh
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${MURPHI_BUILD_DIR:-$here/../../build/murphi}
threads=${MURPHI_THREADS:-4}
mkdir -p "$out"
failed=0

# check NAME MODEL EDIT EXPECT
# EDIT is a sed expression applied to the model, EXPECT is "pass" or the
# error text that the verifier must report.
check() {
  name=$1
  model=$2
  edit=$3
  expect=$4
  sed "$edit" "$here/$model.m" > "$out/$name.m"
  if ! rumur --threads "$threads" --deadlock-detection off --pack-state off -o "$out/$name.c" "$out/$name.m" > "$out/$name.gen.log" 2>&1; then
    echo "FAIL $name: model does not compile"
    failed=1
    return
  fi
  if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
    echo "FAIL $name: verifier does not build"
    failed=1
    return
  fi
  start=$(date +%s)
  timeout 600 "$out/$name" > "$out/$name.log" 2>&1
  rc=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$out/$name.log" | tail -1)
  if [ "$expect" = pass ]; then
    if [ $rc -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
      echo "PASS $name: no error, ${states:-?} states, ${seconds} s"
    else
      echo "FAIL $name: exit $rc, see $out/$name.log"
      failed=1
    fi
  else
    if [ $rc -ne 0 ] && [ $rc -ne 124 ] && grep -q "$expect" "$out/$name.log"; then
      echo "PASS $name: found \"$expect\" after ${states:-?} states, ${seconds} s"
    else
      echo "FAIL $name: expected \"$expect\", exit $rc, see $out/$name.log"
      failed=1
    fi
  fi
}

# CORRECT PLAN
check messages messages '' pass
check pipeline pipeline '' pass

# KNOWN HAZARDS RESTORED
check messages_shared_check messages 's/^  SHARED_CHECK_REG: 0;/  SHARED_CHECK_REG: 1;/' "released data is not its own read's"
check messages_replay_slot messages 's/^  REPLAY_NEEDS_SLOT: 0;/  REPLAY_NEEDS_SLOT: 1;/' 'liveness property "queue drains" violated'
check messages_reset_count messages 's/^  RESET_CLEARS_COUNT: 0;/  RESET_CLEARS_COUNT: 1;/' 'burst with no read waiting for it'
check messages_held_reissue messages 's/^  REISSUE_BEFORE_CHECK: 1;/  REISSUE_BEFORE_CHECK: 0;/' 'for a slot that is not waiting for it'
check pipeline_shared_check pipeline 's/^  SHARED_CHECK_REG: 0;/  SHARED_CHECK_REG: 1;/' "returned data is not its own read's"
check pipeline_replay_slot pipeline 's/^  REPLAY_NEEDS_SLOT: 0;/  REPLAY_NEEDS_SLOT: 1;/' 'cooperative drain made no progress within the bound'
check pipeline_reset_count pipeline 's/^  RESET_CLEARS_COUNT: 0;/  RESET_CLEARS_COUNT: 1;/' 'burst with no read waiting for it'
check pipeline_held_reissue pipeline 's/^  REISSUE_BEFORE_CHECK: 1;/  REISSUE_BEFORE_CHECK: 0;/' 'for a slot that is not waiting for it'

exit $failed
