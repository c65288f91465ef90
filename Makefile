# Hackmanite-PCE build

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR ?= $(PROJECT_DIR)/build
NUM_CORES ?= 4
export BUILD_DIR NUM_CORES

include $(PROJECT_DIR)/flow/flow.mk
-include $(PROJECT_DIR)/flow/pce_top/top.mk
-include $(PROJECT_DIR)/tools/xcheck.mk
-include $(PROJECT_DIR)/tools/scan_shift.mk

.DEFAULT_GOAL := help
.PHONY: help ci cases check-cases front early

help:
	@echo "make ci            the landing checks (README, Tests)"
	@echo "make front         sign-off of the lock, the design files and the bench"
	@echo "make cases         regenerate tests/cases from the reference model"
	@echo "make engine-place  partition through global placement"
	@echo "make engine-ci     placement, floorplan check and equivalence of the partition"
	@echo "make early         early sign-off of both levels"

# Generated test cases
cases:
	python3 model/gen_cases.py --out tests/cases

check-cases:
	@echo "== generated cases match their generator"
	rm -rf $(BUILD_DIR)/cases
	python3 model/gen_cases.py --out $(BUILD_DIR)/cases
	diff -r -x '*.py' -x 'scan_*' $(BUILD_DIR)/cases tests/cases > /dev/null || { echo "tests/cases differs from model/gen_cases.py output"; exit 1; }
	@echo "cases match"

# Sign-off of the sources and the bench
front:
	signoff run signoff/pce_top.toml --only lock,design,bench

# Early sign-off: the partition on its placed DEF, the top on its netlist
early: $(ENGINE_PLACED) $(TOP_EARLY_INPUT)
	signoff run signoff/pce_engine.toml --early $(ENGINE_PLACED)
	signoff run signoff/pce_top.toml --early $(TOP_EARLY_INPUT)

ci:
	bash scripts/ci.sh
