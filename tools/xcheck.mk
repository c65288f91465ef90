# Four-state reset check of the top level

XCHECK_DIR = $(BUILD_DIR)/xcheck
XCHECK_FAULTS = $(sort $(wildcard $(PROJECT_DIR)/tests/faults/xcheck_*.patch))

.PHONY: xcheck xcheck-faults

# run the RTL with both AXI clock phases
xcheck:
	bash $(PROJECT_DIR)/tools/xcheck.sh $(XCHECK_DIR)/rtl

# the same on the ECO's patched sources
.PHONY: xcheck-eco
xcheck-eco: eco-tree
	XCHECK_SOURCES=$(ECO_SRC) bash $(PROJECT_DIR)/tools/xcheck.sh $(XCHECK_DIR)/eco

# check that every deliberate fault makes it fail
xcheck-faults:
	bash $(PROJECT_DIR)/tools/xcheck.sh $(XCHECK_DIR)/faults $(XCHECK_FAULTS)

# the same on the metal ECO's patched sources
.PHONY: xcheck-metal
xcheck-metal: eco-metal-tree
	XCHECK_SOURCES=$(ECO_METAL_SRC) bash $(PROJECT_DIR)/tools/xcheck.sh $(XCHECK_DIR)/metal

# the same on the low-power revision's patched sources
.PHONY: xcheck-power
xcheck-power: eco-power-tree
	XCHECK_SOURCES=$(ECO_POWER_SRC) bash $(PROJECT_DIR)/tools/xcheck.sh $(XCHECK_DIR)/power
