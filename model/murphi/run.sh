#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
models=$root/model/murphi
build=$root/build/murphi
mkdir -p "$build"

for tool in rumur cc timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL: $tool not found (apt-get install rumur)" >&2
    exit 1
  fi
done

# The issue model clocks every state, so it can never be stuck. Its
# deadlock check is the liveness property alone.
failed=0
for run in prs_messages:stuck prs_issue:off; do
  model=${run%%:*}
  deadlock=${run#*:}
  log=$build/$model.log

  # GENERATE AND COMPILE
  if ! rumur --threads 4 --colour off --deadlock-detection $deadlock \
         --output $build/$model.c $models/$model.m; then
    echo "FAIL: $model: rumur could not generate the verifier"
    failed=1
    continue
  fi
  if ! cc -O2 -mcx16 -o $build/$model $build/$model.c -lpthread; then
    echo "FAIL: $model: verifier did not compile"
    failed=1
    continue
  fi

  # CHECK
  timeout 300 $build/$model > $log 2>&1
  status=$?
  explored=$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' $log | tail -n 1 | sed 's/^[[:space:]]*//')

  if [ $status -eq 124 ]; then
    echo "FAIL: $model: time-out after 300 s"
    failed=1
  elif [ $status -ne 0 ] || ! grep -q 'No error found' $log || [ -z "$explored" ]; then
    echo "FAIL: $model: exit status $status, see $log"
    grep -E 'Assertion failed|Invariant .* failed|violated|not hit|deadlock' $log | head -n 5
    failed=1
  else
    echo "PASS: $model: $explored"
  fi
done

exit $failed
