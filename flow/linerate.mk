# Line-rate bench case

LINERATE_DIR = $(BUILD_DIR)/linerate
LINERATE_JOBS ?= 4
LINERATE_FAULT_JOBS ?= 2

# Build the bench as the sign-off does, from the top level down
LINERATE_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module pce_tb -o bench

.PHONY: linerate-bench linerate-bench-compact linerate-bench-power linerate-faults

linerate-bench: linerate-bench-compact linerate-bench-power

# Build one tree's bench and run test=linerate on it: $(1) tree, $(2) work folder.
# The run must exit 0 with BENCH PASS, no BENCH FAIL or error, and the
# measured rate of 0.595 keys per cycle.
define linerate_run
	rm -rf $(2)
	mkdir -p $(2)
	@echo "== build the bench of $(1)"
	$(LINERATE_VERILATOR) -j $(LINERATE_JOBS) --Mdir $(2)/obj $(1)/sim/models/*.v $(1)/rtl/pce_pkg.sv \
	  $$(ls $(1)/rtl/*.sv | grep -v '/pce_pkg\.sv$$') \
	  $$(ls $(1)/tb/*.sv | grep -v '/pce_xcheck_tb\.sv$$') > $(2)/build.log 2>&1 \
	  || { tail -20 $(2)/build.log; echo "linerate-bench: the bench of $(1) does not build"; exit 1; }
	@echo "== run test=linerate on $(1)"
	cd $(PROJECT_DIR) && $(2)/obj/bench +verilator+seed+1 +test=linerate +period_ns=1 > $(2)/linerate.log 2>&1 \
	  || { grep -E '^(MISMATCH|BENCH|%Error)' $(2)/linerate.log | head -20; echo "linerate-bench: test=linerate fails on $(1)"; exit 1; }
	@grep -E '^(stream:|FIGURE|linerate:|BENCH)' $(2)/linerate.log
	@grep -qx 'BENCH PASS' $(2)/linerate.log && ! grep -qE '^(BENCH FAIL|MISMATCH|%Error)' $(2)/linerate.log \
	  || { echo "linerate-bench: no clean BENCH PASS in $(2)/linerate.log"; exit 1; }
	@grep -qx 'FIGURE keys_per_cycle 0.595' $(2)/linerate.log \
	  || { echo "linerate-bench: keys_per_cycle is not 0.595 in $(2)/linerate.log"; exit 1; }
	@echo "== test=linerate passes on $(1)"
endef

# the compact derivative with the metal ECO
linerate-bench-compact: eco-linerate-tree
	$(call linerate_run,$(ECO_LINERATE_SRC),$(LINERATE_DIR)/compact)

# the low-power revision
linerate-bench-power: eco-power-tree
	$(call linerate_run,$(ECO_POWER_SRC),$(LINERATE_DIR)/power)

# check that test=linerate fails on every planted fault of the compact tree
linerate-faults: eco-linerate-tree
	cd $(PROJECT_DIR) && python3 tests/faults/linerate_faults.py --tree $(ECO_LINERATE_SRC) \
	  --work $(LINERATE_DIR)/faults --jobs $(LINERATE_FAULT_JOBS) --build-jobs $(LINERATE_JOBS)
