#!/usr/bin/env bash
# Four-state reset check of the top level
#
# Usage: xcheck.sh WORK [FAULT.patch ...]. Without patches the check runs on
# the RTL for both AXI clock phases and must pass. With patches, each is
# applied to its own copy of the sources, and the check must fail with the
# line that the patch's "expect:" line gives.
set -uo pipefail

project=$(cd "$(dirname "$0")/.." && pwd)
# XCHECK_SOURCES names another source tree, such as the ECO's patched copy
sources=$(realpath -m "${XCHECK_SOURCES:-$project}")
[ -d "$sources/rtl" ] && [ -f "$sources/tb/xcheck.f" ] || { echo "xcheck: no rtl/ or tb/xcheck.f in $sources"; exit 1; }
work=$(realpath -m "$1")
shift
simulator=${XCHECK_SIM:-poppy}
passed=0
failed=0

command -v "$simulator" > /dev/null || { echo "xcheck: simulator $simulator not found"; exit 1; }

# Copy the sources that tb/xcheck.f names into a run folder
copy_sources() {
  rm -rf "$1"
  mkdir -p "$1/sim"
  cp -r "$sources/rtl" "$sources/tb" "$1/"
  cp -r "$sources/sim/models" "$1/sim/"
}

# Run the check in a run folder: $1 folder, $2 AXI parity; the log is $1/xcheck_$2.log
run_check() {
  (cd "$1" && "$simulator" sim -f tb/xcheck.f --top pce_xcheck_tb --seed "$((1 + $2))" \
    +axi_parity="$2" --timescale 1ns/1ps --threads 1) > "$1/xcheck_$2.log" 2>&1
}

# the RTL as it is
if [ $# -eq 0 ]; then
  copy_sources "$work"
  for parity in 0 1; do
    log="$work/xcheck_$parity.log"
    echo "xcheck: RTL, AXI parity $parity"
    run_check "$work" "$parity"
    status=$?
    grep -E '^xcheck: (FAULT|PASS|FAIL)' "$log" | head -20
    if [ "$status" -eq 0 ] && grep -q '^xcheck: PASS$' "$log"; then
      passed=$((passed + 1))
    else
      echo "xcheck: RTL with AXI parity $parity FAILED (exit $status, log $log)"
      failed=$((failed + 1))
    fi
  done
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
fi

# deliberate faults, each on its own copy
for patch in "$@"; do
  name=$(basename "$patch" .patch)
  folder="$work/$name"
  expect=$(sed -n 's/^expect: //p' "$patch" | head -1)
  echo "xcheck: fault $name, expecting '$expect'"
  copy_sources "$folder"
  if ! head -1 "$patch" | grep -q '^deliberate test bug'; then
    echo "xcheck: $patch does not start with 'deliberate test bug'"
    failed=$((failed + 1))
    continue
  fi
  if [ -z "$expect" ] || ! (cd "$folder" && git apply "$(realpath "$patch")"); then
    echo "xcheck: $patch has no expect line or does not apply"
    failed=$((failed + 1))
    continue
  fi
  run_check "$folder" 0
  status=$?
  log="$folder/xcheck_0.log"
  grep -E '^xcheck: (FAULT|PASS|FAIL)' "$log" | head -6
  # A crash or a missing tool must not count as the expected failure.
  if [ "$status" -ne 0 ] && grep -q '^xcheck: FAIL' "$log" && grep -qF "xcheck: $expect" "$log"; then
    echo "xcheck: fault $name caught as expected"
    passed=$((passed + 1))
  else
    echo "xcheck: fault $name NOT caught (exit $status, log $log)"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
