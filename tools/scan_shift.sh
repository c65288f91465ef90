#!/usr/bin/env bash
# Scan shift simulation of a stitched netlist
#
# Usage: scan_shift.sh WORK TOP NETLIST... [-- GENERATOR OPTIONS]. The cell
# models are read in place from the platform, then the project's own models.
set -uo pipefail

project=$(cd "$(dirname "$0")/.." && pwd)
work=$(realpath -m "$1")
top=$2
shift 2
netlists=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  netlists+=("$(realpath "$1")")
  shift
done
[ $# -gt 0 ] && shift
simulator=${SCAN_SIM:-poppy}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

command -v "$simulator" > /dev/null || { echo "scan shift: simulator $simulator not found"; exit 1; }
[ ${#netlists[@]} -gt 0 ] || { echo "scan shift: no netlist given"; exit 1; }

# Kit models first, so that they stand over the project's copy of a cell.
# dff.v is left out: it repeats the kit's flops without their scan inputs.
models=("$cells"/asap7sc7p5t_*.v "$cells/empty.v" "$project"/sim/models/*.v)
for model in "${models[@]}"; do
  [ -f "$model" ] || { echo "scan shift: missing cell model $model"; exit 1; }
done

# trace the chains and write the testbench
rm -rf "$work"
mkdir -p "$work"
python3 "$project/scripts/scan_shift_tb.py" "${netlists[@]}" --top "$top" --models "${models[@]}" \
  --out "$work" "$@" || exit 1

# shift in four states with the cells' timing off
echo "scan shift: simulating, log $work/shift.log"
(cd "$work" && "$simulator" sim -f scan_shift.f --top scan_shift_tb -nospecify --seed 1 --threads 1) \
  > "$work/shift.log" 2>&1
status=$?
grep -E '^scan shift:' "$work/shift.log" | tail -25
if [ "$status" -eq 0 ] && grep -q '^scan shift: PASS' "$work/shift.log"; then
  exit 0
fi
echo "scan shift: not passed (exit $status)"
exit 1
