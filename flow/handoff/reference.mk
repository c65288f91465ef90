# Reference registers of the written constraints

# Each level's sign-off run of this version: its layout, extraction and
# constraints as read
REFERENCE_RUN_pce_engine = $(ENGINE_SIGNOFF)
REFERENCE_RUN_pce_top = $(TOP_SIGNOFF)
REFERENCE_LIMIT_PS = 1.0
REFERENCE_DIR = $(LOG_DIR)/reference
REFERENCE_CASES = $(foreach level,pce_engine pce_top,$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(level).$(mode).$(corner))))
REFERENCE_RESULTS = $(foreach case,$(REFERENCE_CASES),$(REFERENCE_DIR)/$(case).csv)
REFERENCE_SCRIPT = $(PROJECT_DIR)/flow/handoff/reference.tcl

# Level, mode and corner of a case name
reference_level = $(word 1,$(subst ., ,$(1)))
reference_mode = $(word 2,$(subst ., ,$(1)))
reference_corner = $(word 3,$(subst ., ,$(1)))
reference_run = $(REFERENCE_RUN_$(call reference_level,$(1)))
reference_spef = $(call reference_run,$(1))/parasitics/$(SIGNOFF_CORNER_$(call reference_corner,$(1))).spef
reference_signoff_sdc = $(call reference_run,$(1))/timing/$(call reference_mode,$(1))/$(SIGNOFF_CORNER_$(call reference_corner,$(1)))/effective.sdc
reference_handoff_sdc = $(OUT)/$(call reference_level,$(1))/$(1).sdc
reference_constraints = $(PROJECT_DIR)/constraints/$(call reference_level,$(1)).$(call reference_mode,$(1)).sdc

# The sign-off's libraries of one corner. The top takes the partition's
# view that its sign-off read, the one that the partition flow wrote.
reference_libs = $(CELL_LIBS_$(call reference_corner,$(1))) \
  $(if $(filter pce_top,$(call reference_level,$(1))),$(ENGINE_IN)/abstract/pce_engine_$(call reference_corner,$(1)).lib,$(MACRO_LIBS))

# A file of the sign-off run that is not there stops the check
$(ENGINE_SIGNOFF)/%:
	@echo "FAIL  $@ is missing: run the sign-off of the $(VERSION) pce_engine first"
	@exit 1

$(TOP_SIGNOFF)/%:
	@echo "FAIL  $@ is missing: run the sign-off of the $(VERSION) pce_top first"
	@exit 1

.PHONY: reference

# Port slack and reference registers of one case under one constraint file,
# in a session of its own on the sign-off's layout and extraction, run from
# the project's root as the sign-off runs: $(1) case, $(2) constraint file,
# $(3) table
reference_session = cd $(PROJECT_DIR) && REFERENCE_LIBS="$(call reference_libs,$(1))" \
  REFERENCE_DB=$(call reference_run,$(1))/layout/final.odb REFERENCE_SPEF=$(call reference_spef,$(1)) \
  REFERENCE_SDC=$(2) REFERENCE_TABLE=$(3) \
  openroad -no_init -no_splash -threads 1 -exit $(REFERENCE_SCRIPT) > $(basename $(3)).log 2>&1 || \
  { grep -v STA-1212 $(basename $(3)).log | tail -5; exit 1; }

# The constraints' session of a case, whose reference registers the written
# file takes, then the written file's session and the comparison of both.
# The result holds the verdict, so that every case is compared before the
# summary fails.
define reference_case
$(REFERENCE_DIR)/$(1).constraints.tsv: $(call reference_constraints,$(1)) $(call reference_run,$(1))/layout/final.odb \
    $(call reference_spef,$(1)) $(call reference_libs,$(1)) $(REFERENCE_SCRIPT)
	@echo "== $(VERSION) reference registers of the constraints, $(1)"
	@mkdir -p $(REFERENCE_DIR)
	@$$(call reference_session,$(1),$(call reference_constraints,$(1)),$$@)

$(call reference_handoff_sdc,$(1)): export SDC_REFERENCES = $(REFERENCE_DIR)/$(1).constraints.tsv
$(call reference_handoff_sdc,$(1)): $(REFERENCE_DIR)/$(1).constraints.tsv

$(REFERENCE_DIR)/$(1).handoff.tsv: $(call reference_handoff_sdc,$(1)) $(call reference_run,$(1))/layout/final.odb \
    $(call reference_spef,$(1)) $(call reference_libs,$(1)) $(REFERENCE_SCRIPT)
	@echo "== $(VERSION) port slack of the written constraints, $(1)"
	@mkdir -p $(REFERENCE_DIR)
	@$$(call reference_session,$(1),$(call reference_handoff_sdc,$(1)),$$@)

$(REFERENCE_DIR)/$(1).csv: $(REFERENCE_DIR)/$(1).handoff.tsv $(REFERENCE_DIR)/$(1).constraints.tsv \
    $(call reference_signoff_sdc,$(1)) $(call reference_run,$(1))/report.json $(PROJECT_DIR)/flow/handoff/reference.py
	@python3 $(PROJECT_DIR)/flow/handoff/reference.py compare \
	  --case "$(call reference_level,$(1)) $(VERSION) $(call reference_mode,$(1)) $(call reference_corner,$(1))" \
	  --handoff $(REFERENCE_DIR)/$(1).handoff.tsv --handoff-log $(REFERENCE_DIR)/$(1).handoff.log \
	  --handoff-sdc $(call reference_handoff_sdc,$(1)) \
	  --constraints $(REFERENCE_DIR)/$(1).constraints.tsv --constraints-log $(REFERENCE_DIR)/$(1).constraints.log \
	  --constraints-sdc $(call reference_constraints,$(1)) \
	  --signoff-sdc $(call reference_signoff_sdc,$(1)) --signoff-report $(call reference_run,$(1))/report.json \
	  --root $(PROJECT_DIR) --limit-ps $(REFERENCE_LIMIT_PS) --out $$@
endef
$(foreach case,$(REFERENCE_CASES),$(eval $(call reference_case,$(case))))

reference: $(REFERENCE_RESULTS)
	@echo "== $(VERSION) reference registers against the sign-off's constraints"
	@python3 $(PROJECT_DIR)/flow/handoff/reference.py summary --out $(REFERENCE_DIR)/summary.csv $(REFERENCE_RESULTS)

# Faults that the comparison must catch, on copies of the frozen partition's
# functional file at the slow corner: another reference register (its late
# and early clock arrive 3.8 and 9.3 ps after the sign-off's register's at
# SS), a port without its delays, a table with a line that is not
# understood, and a constraint file changed after the sign-off run
REFERENCE_FAULT_CASE = pce_engine.func.slow
REFERENCE_FAULT_DIR = $(REFERENCE_DIR)/faults
REFERENCE_FAULT_REGISTER = u_result.result_valid$$_SDFF_PP0_/CLK
reference_fault_case = $(REFERENCE_DIR)/$(REFERENCE_FAULT_CASE)
reference_fault_sdc = $(call reference_handoff_sdc,$(REFERENCE_FAULT_CASE))

# Compare the session of fault $(1) with the constraints' session, reading
# the sign-off run's inputs under $(2) or the project's root
reference_fault_compare = python3 $(PROJECT_DIR)/flow/handoff/reference.py compare --case "pce_engine $(VERSION) func $(1)" \
  --handoff $(REFERENCE_FAULT_DIR)/$(1).tsv --handoff-log $(REFERENCE_FAULT_DIR)/$(1).log \
  --handoff-sdc $(REFERENCE_FAULT_DIR)/$(1).sdc \
  --constraints $(reference_fault_case).constraints.tsv --constraints-log $(reference_fault_case).constraints.log \
  --constraints-sdc $(call reference_constraints,$(REFERENCE_FAULT_CASE)) \
  --signoff-sdc $(call reference_signoff_sdc,$(REFERENCE_FAULT_CASE)) \
  --signoff-report $(call reference_run,$(REFERENCE_FAULT_CASE))/report.json --root $(or $(2),$(PROJECT_DIR)) \
  --limit-ps $(REFERENCE_LIMIT_PS) \
  --out $(REFERENCE_FAULT_DIR)/$(1).csv > $(REFERENCE_FAULT_DIR)/$(1).verdict

# Expect the comparison of fault $(1) to fail with a line that holds $(2)
reference_fault_verdict = if grep -q '^PASS' $(REFERENCE_FAULT_DIR)/$(1).verdict || ! grep -q '$(2)' $(REFERENCE_FAULT_DIR)/$(1).verdict; then \
  cat $(REFERENCE_FAULT_DIR)/$(1).verdict; echo "FAIL  the reference register check passed fault $(1)"; exit 1; fi; \
  grep -m1 '$(2)' $(REFERENCE_FAULT_DIR)/$(1).verdict

.PHONY: reference-faults
faults: reference-faults
reference-faults: $(REFERENCE_DIR)/$(REFERENCE_FAULT_CASE).csv
	@echo "== faults that the reference register check must catch"
	rm -rf $(REFERENCE_FAULT_DIR)
	mkdir -p $(REFERENCE_FAULT_DIR)
	sed -E 's|-reference_pin \[get_pins \{[^}]+\}\]|-reference_pin [get_pins {$(REFERENCE_FAULT_REGISTER)}]|' \
	  $(reference_fault_sdc) > $(REFERENCE_FAULT_DIR)/other_register.sdc
	@$(call reference_session,$(REFERENCE_FAULT_CASE),$(REFERENCE_FAULT_DIR)/other_register.sdc,$(REFERENCE_FAULT_DIR)/other_register.tsv)
	@$(call reference_fault_compare,other_register)
	@$(call reference_fault_verdict,other_register,slack of .* differs by)
	grep -v '{key_valid}' $(reference_fault_sdc) > $(REFERENCE_FAULT_DIR)/missing_port.sdc
	@$(call reference_session,$(REFERENCE_FAULT_CASE),$(REFERENCE_FAULT_DIR)/missing_port.sdc,$(REFERENCE_FAULT_DIR)/missing_port.tsv)
	@$(call reference_fault_compare,missing_port)
	@$(call reference_fault_verdict,missing_port,key_valid: .* timed in one session only)
	cp $(reference_fault_sdc) $(REFERENCE_FAULT_DIR)/unparsed.sdc
	sed 's|$(reference_fault_sdc)|$(REFERENCE_FAULT_DIR)/unparsed.sdc|' $(reference_fault_case).handoff.log > $(REFERENCE_FAULT_DIR)/unparsed.log
	sed 's|^port\tkey_valid\t.*|port\tkey_valid\tinput\t12.5 ps\t3.0|' $(reference_fault_case).handoff.tsv > $(REFERENCE_FAULT_DIR)/unparsed.tsv
	@$(call reference_fault_compare,unparsed)
	@$(call reference_fault_verdict,unparsed,line not understood)
	mkdir -p $(REFERENCE_FAULT_DIR)/stale_root/constraints
	ln -s $(PROJECT_DIR)/build $(REFERENCE_FAULT_DIR)/stale_root/build
	cp $(PROJECT_DIR)/constraints/*.sdc $(REFERENCE_FAULT_DIR)/stale_root/constraints/
	echo '# changed after the sign-off run' >> $(REFERENCE_FAULT_DIR)/stale_root/constraints/pce_engine.func.sdc
	cp $(reference_fault_sdc) $(REFERENCE_FAULT_DIR)/stale_run.sdc
	cp $(reference_fault_case).handoff.tsv $(REFERENCE_FAULT_DIR)/stale_run.tsv
	sed 's|$(reference_fault_sdc)|$(REFERENCE_FAULT_DIR)/stale_run.sdc|' $(reference_fault_case).handoff.log > $(REFERENCE_FAULT_DIR)/stale_run.log
	@$(call reference_fault_compare,stale_run,$(REFERENCE_FAULT_DIR)/stale_root)
	@$(call reference_fault_verdict,stale_run,has changed since the sign-off run)
	@echo "the reference register check failed all four faults, as it must"
