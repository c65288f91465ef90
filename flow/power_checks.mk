# SRAM read check of the low-power revision

SRAM_READ_CHECK_DIR = $(BUILD_DIR)/sram_read_check
SRAM_READ_CHECK_JOBS ?= 4

# The line-rate case runs as soon as its bench patch is in the tree.
SRAM_READ_CHECK_RUNS = $(if $(wildcard $(PROJECT_DIR)/eco/linerate/tb.patch),--run +test=linerate)

.PHONY: sram-read-check sram-read-check-faults

# run the metal level's bench cases on the revision's RTL with the read check bound in
sram-read-check: eco-power-tree
	cd $(PROJECT_DIR) && python3 tests/faults/sram_read_check_faults.py check --tree $(ECO_POWER_SRC) \
	  --work $(SRAM_READ_CHECK_DIR)/check --jobs $(SRAM_READ_CHECK_JOBS) $(SRAM_READ_CHECK_RUNS)

# plant a lost SRAM clock in a copy of the revision's RTL and see the read check fail
sram-read-check-faults: eco-power-tree
	cd $(PROJECT_DIR) && python3 tests/faults/sram_read_check_faults.py faults --tree $(ECO_POWER_SRC) \
	  --work $(SRAM_READ_CHECK_DIR)/faults --jobs $(SRAM_READ_CHECK_JOBS)
