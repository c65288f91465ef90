#!/usr/bin/env bash
# Scan shift simulation on the small stitched cases
#
# Usage: scan_shift_cases.sh WORK. The intact case must pass, and each broken
# case must fail in the step that its fault belongs to.
set -uo pipefail

project=$(cd "$(dirname "$0")/.." && pwd)
work=$(realpath -m "$1")
cases=$project/tests/cases
passed=0
failed=0
mkdir -p "$work"

# case file, a line that its log must hold
# A broken case that fails for another reason, such as a crash, does not count.
runs=(
  "scan_chain.v|scan shift: PASS ("
  "scan_chain_swapped.v|scan trace: FAIL: chain scan_in[0]: net chain0[2] after 3 flops reaches no scan input"
  "scan_chain_enable_tied.v|bits wrong)"
  "scan_chain_gate_closed.v|bits wrong)"
)

for run in "${runs[@]}"; do
  case_file=${run%%|*}
  expect=${run#*|}
  name=${case_file%.v}
  log=$work/$name.log
  echo "== $name, expecting '$expect'"
  bash "$project/tools/scan_shift.sh" "$work/$name" scan_chain "$cases/$case_file" \
    -- --hold "data_in=2'b01" > "$log" 2>&1
  status=$?
  grep -E '^scan (trace|shift):' "$log" | grep -v 'reading\|wrote\|left out\|simulating' | tail -6
  if [ "$name" = scan_chain ]; then
    [ "$status" -eq 0 ] && grep -qF "$expect" "$log"
  else
    [ "$status" -ne 0 ] && grep -qF "$expect" "$log"
  fi
  if [ $? -eq 0 ]; then
    echo "$name: as expected"
    passed=$((passed + 1))
  else
    echo "$name: NOT as expected (exit $status, log $log)"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
