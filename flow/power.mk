# Power analysis of a level, split by group

POWER_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR ?= $(POWER_PROJECT)/build
FLOW_HOME ?= /opt/orfs/flow
POWER_PLATFORM ?= $(FLOW_HOME)/platforms/asap7

# Level and bench case. The layouts and the sign-off's files come from
# POWER_BUILD, and the configuration and the bench's data from POWER_ROOT.
POWER_LEVEL ?= pce_engine_compact
POWER_TEST ?= workload
POWER_ROOT ?= $(POWER_PROJECT)
POWER_BUILD ?= $(BUILD_DIR)
POWER_TREE ?= $(POWER_BUILD)/eco
POWER_SIGNOFF ?= $(POWER_BUILD)/signoff/$(POWER_LEVEL)
POWER_OUT ?= $(BUILD_DIR)/power/$(POWER_LEVEL)_$(POWER_TEST)
POWER_SEED ?= 1
POWER_PLUSARGS ?=
POWER_WINDOW ?=

# Layout and parasitics: the sign-off's DEF and typical SPEF, or a DEF of
# an earlier stage with POWER_PARASITICS=placement or global_route
POWER_DEF ?= $(POWER_SIGNOFF)/layout/final.def
POWER_PARASITICS ?= spef
POWER_SPEF ?= $(if $(filter spef,$(POWER_PARASITICS)),$(POWER_SIGNOFF)/parasitics/TT.spef)
POWER_RC ?= $(POWER_PROJECT)/flow/common/rc.tcl

# A layout without its clock tree (auto: found from the clock port's net)
# gets about the routed tree's slew at every clock pin, 24.6 ps on average
# at the compact partition's register clock pins (run r29)
POWER_IDEAL_CLOCKS ?= auto
POWER_CLOCK_SLEW_PS ?= 25

# The sign-off's figure that the sustained workload must match within 1%
POWER_REFERENCE ?= $(if $(filter workload,$(POWER_TEST)),$(if $(filter spef,$(POWER_PARASITICS)),$(POWER_SIGNOFF)/report.json))
POWER_TOLERANCE ?= 1.0

# The partition inside a top, analysed first with the same case
POWER_PARTITION_LEVEL ?= $(subst pce_top,pce_engine,$(POWER_LEVEL))
POWER_PARTITION ?= $(if $(filter pce_top%,$(POWER_LEVEL)),$(BUILD_DIR)/power/$(POWER_PARTITION_LEVEL)_$(POWER_TEST)/split.json)

POWER_SCRIPT_DIR = $(POWER_PROJECT)/scripts
POWER_HARNESS = $(POWER_PROJECT)/flow/power/saif_window.cpp $(POWER_PROJECT)/flow/power/sequential_cells.sv
POWER_SETUP = $(POWER_OUT)/setup
POWER_BENCH = $(POWER_OUT)/obj/bench
POWER_RUN = cd $(POWER_ROOT) && prlimit --core=0 $(POWER_BENCH) +verilator+seed+$(POWER_SEED) $$(cat $(POWER_SETUP)/run.args)

.PHONY: power-split power-activity power-split-faults

# A level that holds the partition needs the partition's split first
ifneq ($(POWER_PARTITION),)
$(POWER_PARTITION):
	@echo "power: no $@; run make power-split POWER_LEVEL=$(POWER_PARTITION_LEVEL) POWER_TEST=$(POWER_TEST) first"
	@exit 1
endif

# Bench sources, views and port loads of the level
$(POWER_SETUP)/setup.json: $(POWER_SCRIPT_DIR)/power_setup.py $(POWER_ROOT)/signoff/$(POWER_LEVEL).toml $(POWER_PARTITION)
	@echo "== power set-up of $(POWER_LEVEL), test=$(POWER_TEST)"
	python3 $(POWER_SCRIPT_DIR)/power_setup.py --root $(POWER_ROOT) --build $(POWER_BUILD) \
	  --tree $(POWER_TREE) --level $(POWER_LEVEL) --test $(POWER_TEST) --netlist $(POWER_OUT)/netlist.v \
	  --platform $(POWER_PLATFORM) --plusargs "$(POWER_PLUSARGS)" --window "$(POWER_WINDOW)" \
	  $(if $(POWER_PARTITION),--partition $(POWER_PARTITION)) --out $(POWER_SETUP)

# Netlist of the layout, without fill, taps and decaps
$(POWER_OUT)/netlist.v: $(POWER_SETUP)/setup.json $(POWER_DEF) $(POWER_SCRIPT_DIR)/power_netlist.tcl
	@echo "== netlist of $(POWER_DEF)"
	. $(POWER_SETUP)/env.sh && POWER_DEF=$(POWER_DEF) POWER_NETLIST=$@ \
	  openroad -no_init -no_splash -exit $(POWER_SCRIPT_DIR)/power_netlist.tcl > $(POWER_OUT)/netlist.log 2>&1 \
	  || { tail -20 $(POWER_OUT)/netlist.log; rm -f $@; exit 1; }
	tail -1 $(POWER_OUT)/netlist.log

# The bench with the netlist, built with 4 jobs
$(POWER_BENCH): $(POWER_OUT)/netlist.v $(POWER_HARNESS)
	@echo "== bench with the $(POWER_LEVEL) netlist"
	rm -rf $(POWER_OUT)/obj
	verilator --cc --exe --build -j 4 --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-SPECIFYIGN \
	  --x-initial unique --x-assign unique --trace-saif --trace-underscore --prefix Vbench -o bench \
	  --Mdir $(POWER_OUT)/obj -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
	  $(POWER_SETUP)/trace.vlt $(POWER_PROJECT)/flow/power/saif_window.cpp -f $(POWER_SETUP)/bench.f \
	  > $(POWER_OUT)/build.log 2>&1 || { grep -m 20 "%Error" $(POWER_OUT)/build.log; tail -5 $(POWER_OUT)/build.log; exit 1; }

# The case once for its window, then counted up to the window's start and
# up to its end; the window is the difference
$(POWER_OUT)/window.saif: $(POWER_BENCH) $(POWER_SCRIPT_DIR)/power_saif.py
	@echo "== activity of test=$(POWER_TEST) on the $(POWER_LEVEL) netlist"
	$(POWER_RUN) > $(POWER_OUT)/figures.log 2>&1 || { tail -20 $(POWER_OUT)/figures.log; exit 1; }
	window=$$(python3 $(POWER_SCRIPT_DIR)/power_saif.py window --setup $(POWER_SETUP)/setup.json \
	  --log $(POWER_OUT)/figures.log) || exit 1; set -- $$window; echo "window $$1 to $$2 ns"; \
	$(POWER_RUN) +power_saif=$(POWER_OUT)/start.saif +power_until_ns=$$1 > $(POWER_OUT)/start.log 2>&1 \
	  || { tail -20 $(POWER_OUT)/start.log; exit 1; }; \
	$(POWER_RUN) +power_saif=$(POWER_OUT)/end.saif +power_until_ns=$$2 > $(POWER_OUT)/end.log 2>&1 \
	  || { tail -20 $(POWER_OUT)/end.log; exit 1; }
	. $(POWER_SETUP)/env.sh && python3 $(POWER_SCRIPT_DIR)/power_saif.py subtract \
	  --start $(POWER_OUT)/start.saif --end $(POWER_OUT)/end.saif --scope $$POWER_SCOPE \
	  --logs $(POWER_OUT)/figures.log $(POWER_OUT)/start.log $(POWER_OUT)/end.log --output $@
	rm -f $(POWER_OUT)/start.saif $(POWER_OUT)/end.saif

power-activity: $(POWER_OUT)/window.saif

# Power of every instance at the typical corner
$(POWER_OUT)/instances.tsv: $(POWER_OUT)/window.saif $(POWER_DEF) $(POWER_SPEF) $(POWER_SCRIPT_DIR)/power_analysis.tcl $(POWER_SETUP)/setup.json
	@echo "== power of $(POWER_LEVEL) with $(POWER_PARASITICS) parasitics"
	rm -f $(POWER_OUT)/split.txt $(POWER_OUT)/split.json
	. $(POWER_SETUP)/env.sh && POWER_DEF=$(POWER_DEF) POWER_PARASITICS=$(POWER_PARASITICS) POWER_SPEF=$(POWER_SPEF) \
	  POWER_RC=$(POWER_RC) POWER_IDEAL_CLOCKS=$(POWER_IDEAL_CLOCKS) POWER_CLOCK_SLEW_PS=$(POWER_CLOCK_SLEW_PS) PLATFORM_DIR=$(POWER_PLATFORM) POWER_PORTS=$(POWER_SETUP)/ports.tcl \
	  POWER_SAIF=$(POWER_OUT)/window.saif POWER_OUT=$(POWER_OUT) \
	  openroad -no_init -no_splash -threads 4 -exit $(POWER_SCRIPT_DIR)/power_analysis.tcl > $(POWER_OUT)/analysis.log 2>&1 \
	  || { grep -v STA-1212 $(POWER_OUT)/analysis.log | tail -20; rm -f $@; exit 1; }
	grep -E "^pins|^power of" $(POWER_OUT)/analysis.log

# The split, held to the sign-off's figure on the sustained workload
power-split: $(POWER_OUT)/instances.tsv
	python3 $(POWER_SCRIPT_DIR)/power_split.py --setup $(POWER_SETUP)/setup.json --work $(POWER_OUT) \
	  $(if $(POWER_REFERENCE),--reference $(POWER_REFERENCE) --tolerance $(POWER_TOLERANCE))

# Planted faults that the match must catch, on the finished analysis of
# the sustained workload: wrong reference figures, a broken instance table,
# a SPEF with doubled capacitances and another engine's activity
POWER_MAKE = $(MAKE) --no-print-directory -f $(POWER_PROJECT)/flow/power.mk BUILD_DIR=$(BUILD_DIR) \
  POWER_LEVEL=$(POWER_LEVEL) POWER_TEST=$(POWER_TEST) POWER_ROOT=$(POWER_ROOT) POWER_BUILD=$(POWER_BUILD) \
  POWER_TREE=$(POWER_TREE) POWER_SIGNOFF=$(POWER_SIGNOFF) POWER_DEF=$(POWER_DEF) POWER_PARTITION=$(POWER_PARTITION)
power-split-faults: power-split
	python3 $(POWER_PROJECT)/tests/faults/power_split_faults.py --work $(POWER_OUT) --faults $(POWER_OUT)/faults \
	  --reference $(POWER_SIGNOFF)/report.json --spef $(POWER_SPEF) --make "$(POWER_MAKE)"
