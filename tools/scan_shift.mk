# Scan shift simulation

SCAN_DIR = $(BUILD_DIR)/scan_shift
SCAN_TOP ?= pce_engine
SCAN_NETLISTS ?=
SCAN_OPTIONS ?= --hold rst_n=1

.PHONY: scan-shift scan-shift-cases

# shift through every chain of a stitched netlist
# For the top, give the top netlist and the partition netlist together.
scan-shift:
	@test -n "$(SCAN_NETLISTS)" || { echo "scan shift: set SCAN_NETLISTS to the stitched netlist"; exit 1; }
	bash $(PROJECT_DIR)/tools/scan_shift.sh $(SCAN_DIR)/$(SCAN_TOP) $(SCAN_TOP) $(SCAN_NETLISTS) -- $(SCAN_OPTIONS)

# run the small stitched cases, intact and broken
scan-shift-cases:
	bash $(PROJECT_DIR)/tools/scan_shift_cases.sh $(SCAN_DIR)/cases
