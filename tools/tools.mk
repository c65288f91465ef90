# Tool commands of the flow

SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
EQUIV_EXE ?= eqcheck
SIM_EXE ?= poppy
TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Synthesis: $(1) results folder, $(2) log file; the design comes from exported variables.
# A failed run removes its netlist, which make would otherwise take as built.
define run_synthesis
	mkdir -p $(1)
	$(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl > $(2) 2>&1 || { tail -30 $(2); rm -f $(1)/synth.v; exit 1; }
	grep -E 'FLOW-04[0-2]' $(2) || true
endef

# The layout flow runs on the router, which takes OpenROAD's scripts
ORFS_TOOLS = OPENROAD_EXE=$(PNR_EXE)

# An OpenROAD script in the router: $(1) script, $(2) log file
define run_layout_script
	$(PNR_EXE) -exit -no_splash -threads $(NUM_CORES) $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# Equivalence of a layout netlist with the RTL: $(1) work folder, $(2) netlist
define run_equivalence
	$(TOOLS_DIR)/equiv.sh $(1) $(2)
endef
