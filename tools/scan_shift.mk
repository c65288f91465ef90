# Scan shift simulation

SCAN_DIR = $(BUILD_DIR)/scan_shift
SCAN_TOP ?= pce_engine
SCAN_NETLISTS ?=
SCAN_OPTIONS ?= --hold rst_n=1

# scan_en timing of each level: the window from the launching clk edge to
# the next edge, and the input delay within which scan_en follows that edge.
# The top's window is ten axi_clk periods, for its AXI4-Lite registers.
SCAN_ENABLE_pce_engine = --enable-window 10 --enable-delay 0.2
SCAN_ENABLE_pce_top = --enable-window 20 --enable-delay 0.5

.PHONY: scan-shift scan-shift-cases scan-enable-cases

# shift through every chain of a stitched netlist
# For the top, give the top netlist and the partition netlist together.
scan-shift:
	@test -n "$(SCAN_NETLISTS)" || { echo "scan shift: set SCAN_NETLISTS to the stitched netlist"; exit 1; }
	@test -n "$(SCAN_ENABLE_$(SCAN_TOP))" || { echo "scan shift: no scan_en timing for $(SCAN_TOP)"; exit 1; }
	bash $(PROJECT_DIR)/tools/scan_shift.sh $(SCAN_DIR)/$(SCAN_TOP) $(SCAN_TOP) $(SCAN_NETLISTS) -- $(SCAN_OPTIONS) \
	  $(SCAN_ENABLE_$(SCAN_TOP))

# run the small stitched cases, intact and broken
scan-shift-cases:
	bash $(PROJECT_DIR)/tools/scan_shift_cases.sh $(SCAN_DIR)/cases

# run the intact case and the scan_en changes that break its protocol
scan-enable-cases:
	bash $(PROJECT_DIR)/tools/scan_shift_cases.sh $(SCAN_DIR)/enable_cases scan_chain scan_enable_early scan_enable_late
