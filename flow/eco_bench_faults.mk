# Bench faults of the parity ECO

ECO_BENCH_FAULT_DIR = $(BUILD_DIR)/eco_bench_faults
ECO_BENCH_FAULTS = $(sort $(wildcard $(PROJECT_DIR)/tests/faults/eco_bench_*.patch))
ECO_BENCH_FAULT_JOBS ?= 2

.PHONY: eco-bench-faults

# check that the bench fails on every deliberate fault of the ECO sources
eco-bench-faults: eco-tree
	@test -n "$(ECO_BENCH_FAULTS)" || { echo "eco-bench-faults: no eco_bench_*.patch in tests/faults"; exit 1; }
	cd $(PROJECT_DIR) && python3 tests/faults/eco_bench_faults.py --eco-src $(ECO_SRC) --work $(ECO_BENCH_FAULT_DIR) \
	  --jobs $(ECO_BENCH_FAULT_JOBS) $(ECO_BENCH_FAULTS)
