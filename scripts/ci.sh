#!/usr/bin/env bash
# Landing checks
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

# Run one step and count it
step() {
  local name=$1
  shift
  local log="build/ci/$name.log"
  local start=$SECONDS
  echo "ci: $name"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s; last lines:"
    tail -40 "$log"
  fi
  grep -E "^(PASS|FAIL|SIGNOFF|NOTE|note)" "$log" | tail -40 || true
}

# Check that a sign-off run ends as expected
signoff_step() {
  local expect=$1
  shift
  signoff run "$@" | tee /dev/stderr | tail -1 | grep -q "^SIGNOFF $expect"
}

step cases make check-cases
step xcheck make xcheck
step xcheck-faults make xcheck-faults
step scan-shift-cases make scan-shift-cases
step front signoff_step PARTIAL signoff/pce_top.toml --only lock,design,bench,coverage,mutants
step eco-tree make eco-tree
step eco-front signoff_step PARTIAL signoff/pce_top_eco.toml --only lock,design,bench
step eco-bench-faults make eco-bench-faults
step eco-metal-tree make eco-metal-tree
step metal-front signoff_step PARTIAL signoff/pce_top_compact_metal.toml --only lock,design,bench
step eco-power-tree make eco-power-tree
step lowpower-front signoff_step PARTIAL signoff/pce_top_lowpower.toml --only lock,design,bench
step linerate-bench make linerate-bench
step stamp-paths make stamp-paths-check
step engine-sources-faults make engine-sources-faults
step engine-place make engine-place NUM_CORES=8
step engine-floorplan make engine-check
step engine-floorplan-faults make engine-check-faults
step engine-equiv make engine-equiv NUM_CORES=8
step engine-scan-shift make scan-shift SCAN_TOP=pce_engine SCAN_NETLISTS=build/pce_engine/placed.v
step engine-early signoff_step PARTIAL signoff/pce_engine.toml --early build/pce_engine/placed.def
step engine-route make engine-route NUM_CORES=8
step engine-sources make engine-sources
step top-geometry-faults make top-geometry-faults
step top-place make top-place NUM_CORES=8
step top-floorplan make top-check
step top-sources make top-sources-check
step top-floorplan-faults make top-check-faults
step engine-sources-top make engine-sources-top ENGINE_FEEDS_STAGE=place
step vt-share make vt-share VT_TOP=build/pce_top/placed.def VT_ENGINE=build/pce_engine/placed.def
step vt-share-cases make vt-share-cases
step top-early signoff_step PARTIAL signoff/pce_top.toml --early build/pce_top/placed.def

# Compact derivative's partition
step compact-place make compact-place NUM_CORES=8
step compact-floorplan make VARIANT=compact engine-check
step compact-floorplan-faults make VARIANT=compact engine-check-faults
step compact-equiv make VARIANT=compact engine-equiv NUM_CORES=8
step compact-early signoff_step PARTIAL signoff/pce_engine_compact.toml --early build/pce_engine_compact/placed.def

# Early sign-off of the other six levels: on the DEF that the landing lays out
# where it lays out the level, and on the synthesized netlist otherwise. The
# tops' synthesis and sign-off read their partition's views, so the parity
# ECO's stage runs and the compact and low-power partitions are routed. The
# ECO top keeps the frozen top's netlist and placement.
step eco-route make eco-route NUM_CORES=8
step eco-early signoff_step PARTIAL signoff/pce_engine_eco.toml --early build/pce_engine_eco/final.def
step top-eco-early signoff_step PARTIAL signoff/pce_top_eco.toml --early build/pce_top/placed.def
step compact-route make VARIANT=compact engine-route NUM_CORES=8
step compact-top-synth make VARIANT=compact top-synth NUM_CORES=8
step compact-top-early signoff_step PARTIAL signoff/pce_top_compact.toml --early build/pce_top_compact/synth.v
step metal-synth make VARIANT=compact metal-synth NUM_CORES=8
step metal-early signoff_step PARTIAL signoff/pce_top_compact_metal.toml --early build/pce_top_compact_metal/synth.v
step lowpower-place make VARIANT=lowpower engine-place NUM_CORES=8
step lowpower-early signoff_step PARTIAL signoff/pce_engine_lowpower.toml --early build/pce_engine_lowpower/placed.def
step lowpower-route make VARIANT=lowpower engine-route NUM_CORES=8
step lowpower-top-synth make VARIANT=lowpower top-synth NUM_CORES=8
step lowpower-top-early signoff_step PARTIAL signoff/pce_top_lowpower.toml --early build/pce_top_lowpower/synth.v

echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
