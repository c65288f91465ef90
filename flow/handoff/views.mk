# Hand-off views of one version of both levels

include $(PROJECT_DIR)/tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: views faults axi FORCE
FORCE:

CORNERS = slow typical fast
MODES = func shift
SIGNOFF_CORNER_slow = SS
SIGNOFF_CORNER_typical = TT
SIGNOFF_CORNER_fast = FF
HANDOFF_SCRIPTS = $(filter-out %/pce_top_axi.sdc $(PROJECT_DIR)/flow/handoff/view_% %/port_slack.py,$(wildcard $(addprefix $(PROJECT_DIR)/flow/handoff/*.,tcl py mk sdc)))

ENGINE_OUT = $(OUT)/pce_engine
TOP_OUT = $(OUT)/pce_top
VIEW_CHECK = $(LOG_DIR)/view_check
ENGINE_STAMP = $(LOG_DIR)/pce_engine.inputs
TOP_STAMP = $(LOG_DIR)/pce_top.inputs
ENGINE_LIBS = $(foreach corner,$(CORNERS),$(ENGINE_OUT)/pce_engine_$(corner).lib)
TOP_LIBS = $(foreach corner,$(CORNERS),$(TOP_OUT)/pce_top_$(corner).lib)
ENGINE_SPEFS = $(foreach corner,$(CORNERS),$(ENGINE_OUT)/pce_engine_$(corner).spef)
TOP_SPEFS = $(foreach corner,$(CORNERS),$(TOP_OUT)/pce_top_$(corner).spef)
ENGINE_SDCS = $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(ENGINE_OUT)/pce_engine.$(mode).$(corner).sdc))
TOP_SDCS = $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(TOP_OUT)/pce_top.$(mode).$(corner).sdc))

views: $(ENGINE_STAMP) $(TOP_STAMP) $(ENGINE_OUT)/pce_engine.gds $(LOG_DIR)/pce_engine_liberty.log $(ENGINE_SPEFS) $(ENGINE_SDCS) \
       $(ENGINE_OUT)/pce_engine_budgets.csv $(ENGINE_OUT)/pce_engine_pins.csv \
       $(TOP_OUT)/pce_top.gds $(TOP_OUT)/pce_top.lef $(LOG_DIR)/pce_top_liberty.log \
       $(TOP_SPEFS) $(TOP_SDCS) $(TOP_OUT)/pce_top_pins.csv $(TOP_OUT)/pce_top_axi.sdc \
       $(if $(TOP_CHANGED_LAYERS),$(TOP_OUT)/pce_top_changed_layers.txt) $(VIEW_CHECK).csv
	@echo "$(VERSION) hand-off views in $(OUT)"

include $(PROJECT_DIR)/flow/handoff/reference.mk
views: reference

# Content of each level's inputs, its sign-off run's among them. A stamp is
# rewritten only when a hash changes, so a rebuilt layout with the same
# content redoes nothing. A missing input stops the version with its name.
signoff_files = $(1)/report.json $(foreach corner,$(CORNERS),$(1)/parasitics/$(SIGNOFF_CORNER_$(corner)).spef)
ENGINE_INPUTS = $(addprefix $(ENGINE_IN)/,final.gds final.v final.odb final.def abstract/pce_engine.lef) \
                $(foreach corner,$(CORNERS),$(ENGINE_IN)/abstract/pce_engine_$(corner).lib) \
                $(call signoff_files,$(ENGINE_SIGNOFF)) \
                $(PROJECT_DIR)/$(ENGINE_CONFIG) $(wildcard $(PROJECT_DIR)/constraints/pce_engine.*.sdc) $(HANDOFF_SCRIPTS)
TOP_INPUTS = $(TOP_DB) $(TOP_DEF) $(TOP_NETLIST) $(TOP_GDS) $(TOP_CHANGED_LAYERS) $(ENGINE_IN)/abstract/pce_engine.lef \
             $(foreach corner,$(CORNERS),$(ENGINE_IN)/abstract/pce_engine_$(corner).lib) \
             $(call signoff_files,$(TOP_SIGNOFF)) \
             $(wildcard $(PROJECT_DIR)/constraints/pce_top.*.sdc) $(HANDOFF_SCRIPTS)

# Write stamp $(1) of level $(2) from files $(3)
define write_stamp
	@mkdir -p $(LOG_DIR)
	@missing=0; for file in $(3); do \
	  [ -f $$file ] || { echo "FAIL  the $(VERSION) $(2) hand-off has no input $$file"; missing=1; }; \
	done; [ $$missing = 0 ]
	@sha256sum $(3) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "== $(VERSION) $(2) inputs changed"; fi
endef

$(ENGINE_STAMP): FORCE
	$(call write_stamp,$@,pce_engine,$(ENGINE_INPUTS))

$(TOP_STAMP): FORCE
	$(call write_stamp,$@,pce_top,$(TOP_INPUTS))

# Read a written SDC back onto the handed-off netlist in sta, into log
# file $(1). Any warning after the libraries and the netlist, such as an
# object that the SDC names and the netlist lacks, fails it.
read_back = sta -no_splash -exit $(PROJECT_DIR)/flow/handoff/readback.tcl > $(1) 2>&1 && \
  ! sed -n '/^reading /,$$p' $(1) | grep -E 'Warning|Error' && grep '^read back' $(1)

# Partition layout, netlist and abstract, as the partition flow wrote them
$(ENGINE_OUT)/pce_engine.gds $(ENGINE_OUT)/pce_engine.v $(ENGINE_OUT)/pce_engine.lef &: $(ENGINE_STAMP)
	@echo "== $(VERSION) pce_engine layout, netlist and abstract"
	mkdir -p $(ENGINE_OUT)
	cp $(ENGINE_IN)/final.gds $(ENGINE_OUT)/pce_engine.gds
	cp $(ENGINE_IN)/final.v $(ENGINE_OUT)/pce_engine.v
	cp $(ENGINE_IN)/abstract/pce_engine.lef $(ENGINE_OUT)/

# Parasitics of each level and corner: the sign-off's own SPEF, taken only
# where the run's report names the handed-off DEF and the SPEF's nets are
# the DEF's routed nets
$(ENGINE_SPEFS): $(ENGINE_OUT)/pce_engine_%.spef: $(ENGINE_STAMP)
	@echo "== $(VERSION) pce_engine parasitics, $* corner"
	mkdir -p $(ENGINE_OUT)
	python3 $(PROJECT_DIR)/flow/handoff/signoff_spef.py --run $(ENGINE_SIGNOFF) --corner $(SIGNOFF_CORNER_$*) \
	  --def $(ENGINE_IN)/final.def --out $@ > $(LOG_DIR)/pce_engine_$*.spef.log || { cat $(LOG_DIR)/pce_engine_$*.spef.log; exit 1; }
	tail -1 $(LOG_DIR)/pce_engine_$*.spef.log

$(TOP_SPEFS): $(TOP_OUT)/pce_top_%.spef: $(TOP_STAMP)
	@echo "== $(VERSION) pce_top parasitics, $* corner"
	mkdir -p $(TOP_OUT)
	python3 $(PROJECT_DIR)/flow/handoff/signoff_spef.py --run $(TOP_SIGNOFF) --corner $(SIGNOFF_CORNER_$*) \
	  --def $(TOP_DEF) --out $@ > $(LOG_DIR)/pce_top_$*.spef.log || { cat $(LOG_DIR)/pce_top_$*.spef.log; exit 1; }
	tail -1 $(LOG_DIR)/pce_top_$*.spef.log

# Partition timing views, one corner a session on the sign-off's SPEF of
# that corner
$(ENGINE_LIBS): export ODB_FILE = $(ENGINE_IN)/final.odb
$(ENGINE_LIBS): export LIBERTY_SDC = $(PROJECT_DIR)/constraints/pce_engine.func.sdc
$(ENGINE_LIBS): export LIBERTY_LIBS = $(CELL_LIBS_$*) $(MACRO_LIBS)
$(ENGINE_LIBS): export LIBERTY_SPEF = $(ENGINE_OUT)/pce_engine_$*.spef
$(ENGINE_LIBS): export LIBERTY_NAME = pce_engine_$*
$(ENGINE_LIBS): export LIBERTY_CELL = pce_engine
$(ENGINE_LIBS): export LIBERTY_FILE = $@
$(ENGINE_LIBS): export LIBERTY_LEF =
$(ENGINE_LIBS): $(ENGINE_OUT)/pce_engine_%.lib: $(ENGINE_OUT)/pce_engine_%.spef $(ENGINE_STAMP)
	@echo "== $(VERSION) pce_engine timing view, $* corner"
	$(call run_layout_script,$(PROJECT_DIR)/flow/handoff/liberty.tcl,$(LOG_DIR)/pce_engine_$*.lib.log)

$(LOG_DIR)/pce_engine_liberty.log: $(ENGINE_LIBS)
	python3 $(PROJECT_DIR)/flow/handoff/check_liberty.py --slow $(ENGINE_OUT)/pce_engine_slow.lib \
	  --typical $(ENGINE_OUT)/pce_engine_typical.lib --fast $(ENGINE_OUT)/pce_engine_fast.lib \
	  > $@.new || { cat $@.new; rm -f $(ENGINE_LIBS); exit 1; }
	mv $@.new $@
	tail -1 $@

# Partition constraints of each mode and corner, resolved on the layout
$(ENGINE_SDCS): export ODB_FILE = $(ENGINE_IN)/final.odb
$(ENGINE_SDCS): export SDC_CORNER = $(lastword $(subst ., ,$*))
$(ENGINE_SDCS): export SDC_SOURCE = $(PROJECT_DIR)/constraints/pce_engine.$(firstword $(subst ., ,$*)).sdc
$(ENGINE_SDCS): export SDC_LIBS = $(CELL_LIBS_$(lastword $(subst ., ,$*))) $(MACRO_LIBS)
$(ENGINE_SDCS): export SDC_FILE = $@
$(ENGINE_SDCS): export SDC_LAYOUT = final.odb of the $(VERSION) pce_engine
$(ENGINE_SDCS): export SDC_UNITS = $(UNITS)
$(ENGINE_SDCS): export READBACK_LIBS = $(CELL_LIBS_$(lastword $(subst ., ,$*))) $(MACRO_LIBS)
$(ENGINE_SDCS): export READBACK_NETLIST = $(ENGINE_OUT)/pce_engine.v
$(ENGINE_SDCS): export READBACK_TOP = pce_engine
$(ENGINE_SDCS): export READBACK_SDC = $@
$(ENGINE_SDCS): $(ENGINE_OUT)/pce_engine.%.sdc: $(ENGINE_STAMP) $(ENGINE_OUT)/pce_engine.v
	@echo "== $(VERSION) pce_engine constraints, $*"
	$(call run_layout_script,$(PROJECT_DIR)/flow/handoff/sdc.tcl,$(LOG_DIR)/pce_engine.$*.sdc.log)
	@$(call read_back,$(LOG_DIR)/pce_engine.$*.readback.log) || { tail -5 $(LOG_DIR)/pce_engine.$*.readback.log; rm -f $@; exit 1; }

# Port budgets by port group and mode, from the sign-off configuration and
# the written constraints (the figures are the same at every corner)
$(ENGINE_OUT)/pce_engine_budgets.csv: $(ENGINE_OUT)/pce_engine.func.slow.sdc $(ENGINE_OUT)/pce_engine.shift.slow.sdc $(ENGINE_STAMP)
	@echo "== $(VERSION) pce_engine port budgets"
	python3 $(PROJECT_DIR)/flow/handoff/port_budgets.py --config $(PROJECT_DIR)/$(ENGINE_CONFIG) --root $(PROJECT_DIR) \
	  --sdc func=$(ENGINE_OUT)/pce_engine.func.slow.sdc --sdc shift=$(ENGINE_OUT)/pce_engine.shift.slow.sdc \
	  --time-unit-ns $(TIME_UNIT_NS) --out $@ \
	  --label "$(ENGINE_CONFIG) and the $(VERSION) pce_engine.func.slow.sdc and pce_engine.shift.slow.sdc"

# Partition pins in R0 and MY
$(ENGINE_OUT)/pce_engine_pins.csv: $(ENGINE_STAMP)
	@echo "== $(VERSION) pce_engine pin order"
	mkdir -p $(ENGINE_OUT)
	python3 $(PROJECT_DIR)/flow/handoff/pin_order.py --def $(ENGINE_IN)/final.def --mirror --out $@ \
	  --label "final.def of the $(VERSION) pce_engine"

# Top layout and netlist
$(TOP_OUT)/pce_top.gds $(TOP_OUT)/pce_top.v &: $(TOP_STAMP)
	@echo "== $(VERSION) pce_top layout and netlist"
	mkdir -p $(TOP_OUT)
	cp $(TOP_GDS) $(TOP_OUT)/pce_top.gds
	cp $(TOP_NETLIST) $(TOP_OUT)/pce_top.v

# Top timing views, one corner a session on the sign-off's SPEF with the
# partition's view of the same corner, and the LEF from the typical session
$(TOP_LIBS): export ODB_FILE = $(TOP_DB)
$(TOP_LIBS): export LIBERTY_SDC = $(PROJECT_DIR)/constraints/pce_top.func.sdc
$(TOP_LIBS): export LIBERTY_LIBS = $(CELL_LIBS_$*) $(ENGINE_OUT)/pce_engine_$*.lib
$(TOP_LIBS): export LIBERTY_SPEF = $(TOP_OUT)/pce_top_$*.spef
$(TOP_LIBS): export LIBERTY_NAME = pce_top_$*
$(TOP_LIBS): export LIBERTY_CELL = pce_top
$(TOP_LIBS): export LIBERTY_FILE = $@
$(TOP_LIBS): export LIBERTY_LEF =
$(TOP_OUT)/pce_top_typical.lib: export LIBERTY_LEF = $(TOP_OUT)/pce_top.lef
$(TOP_LIBS): $(TOP_OUT)/pce_top_%.lib: $(TOP_OUT)/pce_top_%.spef $(TOP_STAMP) $(ENGINE_OUT)/pce_engine_%.lib
	@echo "== $(VERSION) pce_top timing view, $* corner"
	$(call run_layout_script,$(PROJECT_DIR)/flow/handoff/liberty.tcl,$(LOG_DIR)/pce_top_$*.lib.log)

$(TOP_OUT)/pce_top.lef: $(TOP_OUT)/pce_top_typical.lib

$(LOG_DIR)/pce_top_liberty.log: $(TOP_LIBS)
	python3 $(PROJECT_DIR)/flow/handoff/check_liberty.py --slow $(TOP_OUT)/pce_top_slow.lib \
	  --typical $(TOP_OUT)/pce_top_typical.lib --fast $(TOP_OUT)/pce_top_fast.lib \
	  > $@.new || { cat $@.new; rm -f $(TOP_LIBS); exit 1; }
	mv $@.new $@
	tail -1 $@

# Top constraints of each mode and corner, with the partition's view
$(TOP_SDCS): export ODB_FILE = $(TOP_DB)
$(TOP_SDCS): export SDC_CORNER = $(lastword $(subst ., ,$*))
$(TOP_SDCS): export SDC_SOURCE = $(PROJECT_DIR)/constraints/pce_top.$(firstword $(subst ., ,$*)).sdc
$(TOP_SDCS): export SDC_LIBS = $(CELL_LIBS_$(lastword $(subst ., ,$*))) $(ENGINE_OUT)/pce_engine_$(lastword $(subst ., ,$*)).lib
$(TOP_SDCS): export SDC_FILE = $@
$(TOP_SDCS): export SDC_LAYOUT = the routed pce_top with the $(VERSION) pce_engine views
$(TOP_SDCS): export SDC_UNITS = $(UNITS)
$(TOP_SDCS): export READBACK_LIBS = $(CELL_LIBS_$(lastword $(subst ., ,$*))) $(ENGINE_OUT)/pce_engine_$(lastword $(subst ., ,$*)).lib
$(TOP_SDCS): export READBACK_NETLIST = $(TOP_OUT)/pce_top.v
$(TOP_SDCS): export READBACK_TOP = pce_top
$(TOP_SDCS): export READBACK_SDC = $@
$(TOP_SDCS): $(TOP_OUT)/pce_top.%.sdc: $(TOP_STAMP) $(TOP_OUT)/pce_top.v $(ENGINE_LIBS)
	@echo "== $(VERSION) pce_top constraints, $*"
	$(call run_layout_script,$(PROJECT_DIR)/flow/handoff/sdc.tcl,$(LOG_DIR)/pce_top.$*.sdc.log)
	@$(call read_back,$(LOG_DIR)/pce_top.$*.readback.log) || { tail -5 $(LOG_DIR)/pce_top.$*.readback.log; rm -f $@; exit 1; }

# Top pins, and where the partitions stand
$(TOP_OUT)/pce_top_pins.csv: $(TOP_STAMP)
	@echo "== $(VERSION) pce_top pin order and partition places"
	mkdir -p $(TOP_OUT)
	python3 $(PROJECT_DIR)/flow/handoff/pin_order.py --def $(TOP_DEF) --out $@ \
	  --block pce_engine --placements $(TOP_OUT)/pce_top_partitions.csv \
	  --label "final.def of the $(VERSION) pce_top"

# Layers whose shapes the ECO stage changed against the base top
$(TOP_OUT)/pce_top_changed_layers.txt: $(TOP_STAMP)
	@echo "== $(VERSION) pce_top changed layers"
	@[ -s $(TOP_CHANGED_LAYERS) ] || { echo "FAIL  $(TOP_CHANGED_LAYERS) is empty"; exit 1; }
	mkdir -p $(TOP_OUT)
	cp $(TOP_CHANGED_LAYERS) $@
	cat $@

# Chip-level AXI4-Lite constraints of the top's views
$(TOP_OUT)/pce_top_axi.sdc: $(PROJECT_DIR)/flow/handoff/pce_top_axi.sdc
	mkdir -p $(TOP_OUT)
	{ echo "# Copied by flow/handoff/views.mk from flow/handoff/pce_top_axi.sdc"; cat $<; } > $@

# Timing views against their layouts. Each level and corner is timed twice
# in sta, one corner a session: on its netlist with the sign-off's SPEF of
# that corner and its written functional SDC, and as its Liberty view alone
# in a harness under the same port constraints, translated by
# view_timing.tcl. Every port group's worst setup and hold slack must agree
# within the tolerance.
#
# Tolerance: 15 ps, half the setup uncertainty. The views are written on the
# same SPEF, so what is left is the views' table interpolation and the port
# drivers, which see the view's pin capacitance where the layout has its port
# wire. The slow partition view timed as the fast one failed 13 of its 14
# slacks, by up to 330 ps (run r14).
VIEW_TOLERANCE_PS = 15
VIEW_SCRIPTS = $(addprefix $(PROJECT_DIR)/flow/handoff/,view_timing.tcl view_harness.py view_check.py)
ENGINE_VIEW_CHECKS = $(foreach corner,$(CORNERS),$(VIEW_CHECK)/pce_engine.$(corner).txt)
TOP_VIEW_CHECKS = $(foreach corner,$(CORNERS),$(VIEW_CHECK)/pce_top.$(corner).txt)

# Port group slack in sta: $(1) level, $(2) corner, $(3) role, $(4) libraries,
# $(5) netlist, $(6) SDC, $(7) slack table name, $(8) chip-level SDC,
# $(9) ports whose worst setup paths are listed
view_timing = VIEW_LEVEL=$(1) VIEW_CORNER=$(2) VIEW_ROLE=$(3) VIEW_LIBS="$(4)" VIEW_NETLIST=$(5) \
  VIEW_SDC=$(6) VIEW_SPEF=$(OUT)/$(1)/$(1)_$(2).spef VIEW_WORK=$(VIEW_CHECK)/$(1).$(2) \
  VIEW_SLACKS=$(VIEW_CHECK)/$(1).$(2)/$(7).csv VIEW_HARNESS_SDC=$(VIEW_CHECK)/$(1).$(2)/harness_constraints.sdc \
  VIEW_HARNESS_PLAIN_SDC=$(VIEW_CHECK)/$(1).$(2)/harness_without_credit.sdc \
  VIEW_PATHS="$(9)" VIEW_PATH_TABLE=$(VIEW_CHECK)/$(1).$(2)/$(7)_paths.csv \
  VIEW_EXTRA_SDC=$(8) sta -no_splash -exit $(PROJECT_DIR)/flow/handoff/view_timing.tcl \
  > $(VIEW_CHECK)/$(1).$(2)/$(7).log 2>&1 || { grep -v '^Warning' $(VIEW_CHECK)/$(1).$(2)/$(7).log | tail -5; exit 1; }

# Compare a harness table with the layout's: $(1) level, $(2) corner,
# $(3) harness table name, $(4) label, $(5) expected setup shifts
view_compare = python3 $(PROJECT_DIR)/flow/handoff/view_check.py --layout $(VIEW_CHECK)/$(1).$(2)/layout.csv \
  --harness $(VIEW_CHECK)/$(1).$(2)/$(3).csv --tolerance-ps $(VIEW_TOLERANCE_PS) $(5) \
  --label "$(VERSION),$(1),$(2),$(4)" --summary $(VIEW_CHECK)/$(1).$(2)/summary.csv

$(ENGINE_VIEW_CHECKS): $(VIEW_CHECK)/pce_engine.%.txt: $(ENGINE_OUT)/pce_engine_%.lib $(ENGINE_OUT)/pce_engine.func.%.sdc \
  $(ENGINE_OUT)/pce_engine_%.spef $(ENGINE_OUT)/pce_engine.v $(VIEW_SCRIPTS) $(PROJECT_DIR)/flow/handoff/parasitics.tcl
	@echo "== $(VERSION) pce_engine timing view against the layout, $* corner"
	rm -rf $(VIEW_CHECK)/pce_engine.$*
	mkdir -p $(VIEW_CHECK)/pce_engine.$*
	$(call view_timing,pce_engine,$*,layout,$(CELL_LIBS_$*) $(MACRO_LIBS),$(ENGINE_OUT)/pce_engine.v,$(ENGINE_OUT)/pce_engine.func.$*.sdc,layout,)
	python3 $(PROJECT_DIR)/flow/handoff/view_harness.py --netlist $(ENGINE_OUT)/pce_engine.v --block pce_engine \
	  --out $(VIEW_CHECK)/pce_engine.$*/harness.v
	$(call view_timing,pce_engine,$*,harness,$(CELL_LIBS_$*) $(ENGINE_OUT)/pce_engine_$*.lib,$(VIEW_CHECK)/pce_engine.$*/harness.v,$(VIEW_CHECK)/pce_engine.$*/harness_constraints.sdc,harness,)
	$(call view_compare,pce_engine,$*,harness,-) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	tail -1 $@

# The top's harness is timed twice: with the chip-level AXI4-Lite file, where
# every group must agree, and without it, where the AXI4-Lite setup slacks
# must come out one clk period (1 ns) short of the layout's.
$(TOP_VIEW_CHECKS): $(VIEW_CHECK)/pce_top.%.txt: $(TOP_OUT)/pce_top_%.lib $(TOP_OUT)/pce_top.func.%.sdc \
  $(TOP_OUT)/pce_top_%.spef $(TOP_OUT)/pce_top.v $(ENGINE_OUT)/pce_engine_%.lib $(TOP_OUT)/pce_top_axi.sdc $(VIEW_SCRIPTS) \
  $(PROJECT_DIR)/flow/handoff/parasitics.tcl
	@echo "== $(VERSION) pce_top timing view against the layout, $* corner"
	rm -rf $(VIEW_CHECK)/pce_top.$*
	mkdir -p $(VIEW_CHECK)/pce_top.$*
	$(call view_timing,pce_top,$*,layout,$(CELL_LIBS_$*) $(ENGINE_OUT)/pce_engine_$*.lib,$(TOP_OUT)/pce_top.v,$(TOP_OUT)/pce_top.func.$*.sdc,layout,,$(AXI_PATHS))
	python3 $(PROJECT_DIR)/flow/handoff/view_harness.py --netlist $(TOP_OUT)/pce_top.v --block pce_top \
	  --out $(VIEW_CHECK)/pce_top.$*/harness.v
	$(call view_timing,pce_top,$*,harness,$(CELL_LIBS_$*) $(TOP_OUT)/pce_top_$*.lib,$(VIEW_CHECK)/pce_top.$*/harness.v,$(VIEW_CHECK)/pce_top.$*/harness_constraints.sdc,harness_axi,$(TOP_OUT)/pce_top_axi.sdc)
	$(call view_timing,pce_top,$*,harness,$(CELL_LIBS_$*) $(TOP_OUT)/pce_top_$*.lib,$(VIEW_CHECK)/pce_top.$*/harness.v,$(VIEW_CHECK)/pce_top.$*/harness_constraints.sdc,harness,)
	{ $(call view_compare,pce_top,$*,harness_axi,with AXI4-Lite constraints) && \
	  $(call view_compare,pce_top,$*,harness,without AXI4-Lite constraints,--shift axi_inputs=-1000 --shift axi_outputs=-1000); } \
	  > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	grep '^worst' $@

# Worst difference of each level, corner and variant
$(VIEW_CHECK).csv: $(ENGINE_VIEW_CHECKS) $(TOP_VIEW_CHECKS)
	{ echo "version,level,corner,constraints,worst_ps,worst_from_expected_ps,where,result"; \
	  cat $(foreach check,$^,$(check:.txt=)/summary.csv); } > $@
	cat $@

# Worst setup slack from the AXI4-Lite write data at the slow corner, as a
# chip run with the views and the chip-level AXI4-Lite file sees it. The
# harness is timed on constraints without the clock reconvergence credit that
# the top's own timing gives these inputs, and the layout's paths name each
# port's endpoint and the credit.
AXI_PATHS = axi_wdata[*]
AXI_MIN_PS ?= 30
AXI_WORK = $(VIEW_CHECK)/pce_top.slow
axi: $(TOP_STAMP) $(VIEW_CHECK)/pce_top.slow.txt $(PROJECT_DIR)/flow/handoff/port_slack.py
	@echo "== $(VERSION) pce_top setup from $(AXI_PATHS) at the slow corner, without clock reconvergence credit"
	$(call view_timing,pce_top,slow,harness,$(CELL_LIBS_slow) $(TOP_OUT)/pce_top_slow.lib,$(AXI_WORK)/harness.v,$(AXI_WORK)/harness_without_credit.sdc,harness_without_credit,$(TOP_OUT)/pce_top_axi.sdc,$(AXI_PATHS))
	python3 $(PROJECT_DIR)/flow/handoff/port_slack.py --harness $(AXI_WORK)/harness_without_credit_paths.csv \
	  --layout $(AXI_WORK)/layout_paths.csv --min-ps $(AXI_MIN_PS) --label "$(VERSION) pce_top, $(AXI_PATHS), slow" \
	  --out $(LOG_DIR)/axi_wdata_slack.csv

# Faults that the hand-off checks must catch: SDCs that name a port or a
# reference pin that the netlist lacks, a fast view that carries the slow
# corner's delays, the slow partition view timed as the fast one, the top's
# timing view written without the partition's view, the sign-off SPEF of
# another layout ($(FAULT_SPEF_RUN)), both as the hand-off SPEF and in the
# layout's timing, and the write data check at a limit of 1 ns and with a
# port missing from the view's table
FAULT_DIR = $(LOG_DIR)/faults
faults: export READBACK_LIBS = $(CELL_LIBS_slow) $(MACRO_LIBS)
faults: export READBACK_NETLIST = $(ENGINE_OUT)/pce_engine.v
faults: export READBACK_TOP = pce_engine
faults: $(ENGINE_OUT)/pce_engine.func.slow.sdc $(ENGINE_LIBS) $(VIEW_CHECK)/pce_engine.fast.txt $(TOP_STAMP) axi
	@echo "== faults that the hand-off checks must catch"
	@[ -n "$(FAULT_SPEF_RUN)" ] || { echo "FAIL  no sign-off run of another layout (FAULT_SPEF_RUN)"; exit 1; }
	rm -rf $(FAULT_DIR)
	mkdir -p $(FAULT_DIR)
	cp $(ENGINE_OUT)/pce_engine.func.slow.sdc $(FAULT_DIR)/missing_port.sdc
	echo 'set_load 8 [get_ports {missing_port}]' >> $(FAULT_DIR)/missing_port.sdc
	@if READBACK_SDC=$(FAULT_DIR)/missing_port.sdc $(call read_back,$(FAULT_DIR)/missing_port.log); then \
	  echo "FAIL the read-back check passed an SDC with a missing port"; exit 1; fi
	sed -n '/^reading /,$$p' $(FAULT_DIR)/missing_port.log
	cp $(ENGINE_OUT)/pce_engine.func.slow.sdc $(FAULT_DIR)/missing_pin.sdc
	echo 'set_input_delay 5 -clock [get_clocks {clk}] -reference_pin [get_pins {u_missing/CLK}] [get_ports {key_valid}]' >> $(FAULT_DIR)/missing_pin.sdc
	@if READBACK_SDC=$(FAULT_DIR)/missing_pin.sdc $(call read_back,$(FAULT_DIR)/missing_pin.log); then \
	  echo "FAIL the read-back check passed an SDC with a missing reference pin"; exit 1; fi
	sed -n '/^reading /,$$p' $(FAULT_DIR)/missing_pin.log
	sed -e 's/nom_voltage : 0.63;/nom_voltage : 0.77;/' -e 's/nom_temperature : 100.0;/nom_temperature : 0.0;/' \
	  $(ENGINE_OUT)/pce_engine_slow.lib > $(FAULT_DIR)/slow_as_fast.lib
	if python3 $(PROJECT_DIR)/flow/handoff/check_liberty.py --slow $(ENGINE_OUT)/pce_engine_slow.lib \
	  --typical $(ENGINE_OUT)/pce_engine_typical.lib --fast $(FAULT_DIR)/slow_as_fast.lib > $(FAULT_DIR)/slow_as_fast.log; then \
	  echo "FAIL the corner check passed a fast view with the slow delays"; exit 1; fi
	tail -1 $(FAULT_DIR)/slow_as_fast.log
	@echo "== the slow partition view timed as the fast one"
	VIEW_LEVEL=pce_engine VIEW_CORNER=fast VIEW_ROLE=harness VIEW_LIBS="$(CELL_LIBS_fast) $(ENGINE_OUT)/pce_engine_slow.lib" \
	  VIEW_NETLIST=$(VIEW_CHECK)/pce_engine.fast/harness.v VIEW_SDC=$(VIEW_CHECK)/pce_engine.fast/harness_constraints.sdc \
	  VIEW_WORK=$(FAULT_DIR) VIEW_SLACKS=$(FAULT_DIR)/slow_view_at_fast.csv VIEW_EXTRA_SDC= \
	  sta -no_splash -exit $(PROJECT_DIR)/flow/handoff/view_timing.tcl > $(FAULT_DIR)/slow_view_at_fast.log 2>&1
	@if python3 $(PROJECT_DIR)/flow/handoff/view_check.py --layout $(VIEW_CHECK)/pce_engine.fast/layout.csv \
	  --harness $(FAULT_DIR)/slow_view_at_fast.csv --tolerance-ps $(VIEW_TOLERANCE_PS) --label "$(VERSION),pce_engine,fast,slow view" \
	  --summary $(FAULT_DIR)/slow_view_at_fast.summary.csv > $(FAULT_DIR)/slow_view_at_fast.txt; then \
	  cat $(FAULT_DIR)/slow_view_at_fast.txt; echo "FAIL the view check passed the slow view timed as the fast one"; exit 1; fi
	cat $(FAULT_DIR)/slow_view_at_fast.txt
	@echo "== the top's timing view without the partition's view"
	@if ( export ODB_FILE=$(TOP_DB) LIBERTY_SDC=$(PROJECT_DIR)/constraints/pce_top.func.sdc LIBERTY_LIBS="$(CELL_LIBS_slow)" \
	  LIBERTY_SPEF=$(TOP_OUT)/pce_top_slow.spef LIBERTY_NAME=pce_top_slow LIBERTY_CELL=pce_top \
	  LIBERTY_FILE=$(FAULT_DIR)/no_partition_view.lib LIBERTY_LEF=; \
	  $(call run_layout_script,$(PROJECT_DIR)/flow/handoff/liberty.tcl,$(FAULT_DIR)/no_partition_view.log) ) > /dev/null 2>&1; then \
	  echo "FAIL the top's view was written without the partition's view"; exit 1; fi
	grep '^FAIL no timing view' $(FAULT_DIR)/no_partition_view.log
	@echo "== the partition SPEF of $(FAULT_SPEF_RUN) handed off with the $(VERSION) partition"
	@if python3 $(PROJECT_DIR)/flow/handoff/signoff_spef.py --run $(FAULT_SPEF_RUN) --corner SS --def $(ENGINE_IN)/final.def \
	  --out $(FAULT_DIR)/other_layout.spef > $(FAULT_DIR)/other_layout.log; then \
	  cat $(FAULT_DIR)/other_layout.log; echo "FAIL the sign-off SPEF of another layout was handed off"; exit 1; fi
	grep '^FAIL' $(FAULT_DIR)/other_layout.log
	@echo "== the partition timed on the SPEF of $(FAULT_SPEF_RUN)"
	@if VIEW_LEVEL=pce_engine VIEW_CORNER=fast VIEW_ROLE=layout VIEW_LIBS="$(CELL_LIBS_fast) $(MACRO_LIBS)" \
	  VIEW_NETLIST=$(ENGINE_OUT)/pce_engine.v VIEW_SDC=$(ENGINE_OUT)/pce_engine.func.fast.sdc \
	  VIEW_SPEF=$(FAULT_SPEF_RUN)/parasitics/FF.spef VIEW_WORK=$(FAULT_DIR) VIEW_SLACKS=$(FAULT_DIR)/other_layout_timing.csv \
	  VIEW_HARNESS_SDC=$(FAULT_DIR)/other_layout_harness.sdc VIEW_HARNESS_PLAIN_SDC=$(FAULT_DIR)/other_layout_plain.sdc \
	  sta -no_splash -exit $(PROJECT_DIR)/flow/handoff/view_timing.tcl > $(FAULT_DIR)/other_layout_timing.log 2>&1; then \
	  echo "FAIL the layout was timed on the SPEF of another layout"; exit 1; fi
	grep -m1 '^FAIL' $(FAULT_DIR)/other_layout_timing.log
	@echo "== the write data check at a limit of 1 ns, and without one port"
	@if python3 $(PROJECT_DIR)/flow/handoff/port_slack.py --harness $(AXI_WORK)/harness_without_credit_paths.csv \
	  --layout $(AXI_WORK)/layout_paths.csv --min-ps 1000 --label "limit 1 ns" --out $(FAULT_DIR)/axi_limit.csv \
	  > $(FAULT_DIR)/axi_limit.txt; then \
	  echo "FAIL the write data check passed at a limit of 1 ns"; exit 1; fi
	tail -1 $(FAULT_DIR)/axi_limit.txt
	grep -v '^axi_wdata\[2\],' $(AXI_WORK)/harness_without_credit_paths.csv > $(FAULT_DIR)/axi_missing_port.csv
	@if python3 $(PROJECT_DIR)/flow/handoff/port_slack.py --harness $(FAULT_DIR)/axi_missing_port.csv \
	  --layout $(AXI_WORK)/layout_paths.csv --min-ps $(AXI_MIN_PS) --label "without axi_wdata[2]" --out $(FAULT_DIR)/axi_missing_port.out.csv \
	  > $(FAULT_DIR)/axi_missing_port.txt 2>&1; then \
	  echo "FAIL the write data check passed a table without axi_wdata[2]"; exit 1; fi
	tail -1 $(FAULT_DIR)/axi_missing_port.txt
	@echo "the hand-off checks failed all nine faults, as they must"
