# Bench faults of the reserved rule values

RESERVED_BENCH_FAULT_DIR = $(BUILD_DIR)/reserved_bench_faults
RESERVED_BENCH_FAULTS = $(sort $(wildcard $(PROJECT_DIR)/tests/faults/reserved_bench_*.patch))
RESERVED_BENCH_FAULT_JOBS ?= 4

.PHONY: reserved-bench-faults

# check that test=reserved passes on the metal ECO's copy and fails on every deliberate fault of its slave
reserved-bench-faults: eco-metal-tree
	@test -n "$(RESERVED_BENCH_FAULTS)" || { echo "reserved-bench-faults: no reserved_bench_*.patch in tests/faults"; exit 1; }
	cd $(PROJECT_DIR) && python3 tests/faults/reserved_bench_faults.py --tree $(ECO_METAL_SRC) \
	  --work $(RESERVED_BENCH_FAULT_DIR) --jobs $(RESERVED_BENCH_FAULT_JOBS) $(RESERVED_BENCH_FAULTS)
