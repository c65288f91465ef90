#!/usr/bin/env bash
# Flat timing session
set -uo pipefail

if [ $# -ne 2 ]; then
  echo "flat_timing.sh: give the script and the log; the inputs come from FLAT_* variables" >&2
  exit 2
fi
script=$1
log=$2

# OpenSTA's timer, one thread a session. laypnr times a hierarchy faster,
# but on the partition alone its setup slack came out 14 ps below that of
# sign-off, where OpenSTA's came within 0.6 ps.
timer=sta
command -v "$timer" > /dev/null || { echo "FAIL  flat timing: no $timer on PATH"; exit 1; }
mkdir -p "$(dirname "$log")"
"$timer" -no_init -no_splash -threads 1 -exit "$script" > "$log" 2>&1
status=$?

# Show the verdict lines; a session that does not report its pass failed
grep -E "^(FAIL|note:|flat )" "$log"
if [ "$status" -eq 0 ] && ! grep -q "^flat timing of .* passed$" "$log"; then
  echo "FAIL  flat timing ended without a verdict (see $log)"
  status=1
fi
exit "$status"
