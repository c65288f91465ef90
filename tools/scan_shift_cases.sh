#!/usr/bin/env bash
# Scan shift simulation on the small stitched cases
#
# Usage: scan_shift_cases.sh WORK [RUN...]. The intact case must pass, and
# each broken case must fail in the step that its fault belongs to. Without
# RUN names, every run below is made.
set -uo pipefail

project=$(cd "$(dirname "$0")/.." && pwd)
work=$(realpath -m "$1")
shift
cases=$project/tests/cases
passed=0
failed=0
mkdir -p "$work"

# run name, case file, testbench options, a line that its log must hold
# A broken case that fails for another reason, such as a crash, does not count.
runs=(
  "scan_chain|scan_chain.v||scan shift: PASS ("
  "scan_chain_swapped|scan_chain_swapped.v||scan trace: FAIL: chain scan_in[0]: net chain0[2] after 3 flops reaches no scan input"
  "scan_chain_enable_tied|scan_chain_enable_tied.v||bits wrong)"
  "scan_chain_gate_closed|scan_chain_gate_closed.v||bits wrong)"
  "scan_enable_early|scan_chain.v|--enable-window 20 --enable-wait 10|clk edge at 20.000 ns is 10.000 ns after the scan_en change launched at 10.000 ns, inside its 20.0 ns window"
  "scan_enable_late|scan_chain.v|--enable-delay 0.2 --enable-offset 0.5|scan_en changed at 10.500 ns, 0.500 ns after the clk edge, later than its 0.2 ns input delay"
)

for run in "${runs[@]}"; do
  IFS='|' read -r name case_file options expect <<< "$run"
  if [ $# -gt 0 ] && [[ " $* " != *" $name "* ]]; then
    continue
  fi
  log=$work/$name.log
  echo "== $name, expecting '$expect'"
  # shellcheck disable=SC2086
  bash "$project/tools/scan_shift.sh" "$work/$name" scan_chain "$cases/$case_file" \
    -- --hold "data_in=2'b01" $options > "$log" 2>&1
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
[ $((passed + failed)) -gt 0 ] || { echo "scan shift cases: no run named $*"; exit 1; }
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
