# Hackmanite-PCE build

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR ?= $(PROJECT_DIR)/build
NUM_CORES ?= 4
export BUILD_DIR NUM_CORES

include $(PROJECT_DIR)/flow/flow.mk
-include $(PROJECT_DIR)/flow/pce_top/top.mk
include $(PROJECT_DIR)/flow/pictures.mk
-include $(PROJECT_DIR)/tools/xcheck.mk
-include $(PROJECT_DIR)/tools/scan_shift.mk
include $(PROJECT_DIR)/flow/engine_checks.mk
include $(PROJECT_DIR)/flow/level_checks.mk
include $(PROJECT_DIR)/flow/handoff.mk
-include $(PROJECT_DIR)/flow/eco_tree.mk
-include $(PROJECT_DIR)/flow/eco_bench_faults.mk
-include $(PROJECT_DIR)/flow/reserved_bench_faults.mk
-include $(PROJECT_DIR)/flow/eco_layout.mk
-include $(PROJECT_DIR)/flow/compact_checks.mk
-include $(PROJECT_DIR)/flow/metal_eco.mk
-include $(PROJECT_DIR)/flow/metal_checks.mk
-include $(PROJECT_DIR)/flow/linerate.mk
-include $(PROJECT_DIR)/flow/power_checks.mk
-include $(PROJECT_DIR)/flow/power.mk

.DEFAULT_GOAL := help
.PHONY: help ci cases check-cases front early

help:
	@echo "make ci            the landing checks (README, Tests)"
	@echo "make front         sign-off of the lock, the design files and the bench"
	@echo "make cases         regenerate tests/cases from the reference model"
	@echo "make engine-place  partition through global placement"
	@echo "make engine-ci     placement, floorplan check and equivalence of the partition"
	@echo "make engine-route  partition to GDS, LEF and timing views"
	@echo "make top-route     top to GDS: clock tree, routing, final DEF, netlist and GDS"
	@echo "make top-clock     partition and spine clock arrivals on the routed top"
	@echo "make early         early sign-off of both levels"
	@echo "make signoff       every level of the frozen design, the ECO, the compact derivative, its metal ECO and the low-power revision to GDS, and its sign-off"
	@echo "make compact-place the compact partition through global placement (VARIANT=compact runs any target on the derivative)"
	@echo "make eco-route     the parity ECO on the frozen routed partition"
	@echo "make metal-route   the metal-only ECO on the routed compact top"
	@echo "make lowpower-place the low-power revision's partition through global placement (VARIANT=lowpower runs any target on it)"
	@echo "make power-split   power of a level on a bench case, split by group (POWER_LEVEL, POWER_TEST)"
	@echo "make handoff       hand-off views of every signed-off version and the low-power revision"

# Generated test cases
cases:
	python3 model/gen_cases.py --out tests/cases

check-cases:
	@echo "== generated cases match their generator"
	rm -rf $(BUILD_DIR)/cases
	python3 model/gen_cases.py --out $(BUILD_DIR)/cases
	cd tests/cases && ls *.hex > $(BUILD_DIR)/cases.committed
	cd $(BUILD_DIR)/cases && ls *.hex > $(BUILD_DIR)/cases.built
	diff $(BUILD_DIR)/cases.built $(BUILD_DIR)/cases.committed || { echo "tests/cases holds other generated files than model/gen_cases.py writes"; exit 1; }
	for file in $$(cat $(BUILD_DIR)/cases.built); do cmp -s $(BUILD_DIR)/cases/$$file tests/cases/$$file || { echo "tests/cases/$$file differs from model/gen_cases.py output"; exit 1; }; done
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

# Sign-off of every level from its sources
.PHONY: signoff signoff-engine signoff-top engine-sources
ENGINE_SOURCES = $(ENGINE_DIR)/sources.toml
ENGINE_SOURCES_OPTIONS = $(ENGINE_SOURCES_OPTIONS_$(ENGINE_LEVEL))
ENGINE_SOURCES_OPTIONS_pce_engine = --pitch 5.4 --first 1.296
ENGINE_SOURCES_OPTIONS_pce_engine_compact = --pitch 5.4 --first 1.944
ENGINE_SOURCES_OPTIONS_pce_engine_lowpower = $(ENGINE_SOURCES_OPTIONS_pce_engine_compact)
ENGINE_SOURCES_STAMP := $(call stage_stamp,$(ENGINE_LEVEL).sources,$(PROJECT_DIR)/scripts/partition_sources.py,$(ENGINE_SOURCES_OPTIONS))
$(ENGINE_SOURCES): $(ENGINE_FINAL) $(ENGINE_SOURCES_STAMP)
	python3 scripts/partition_sources.py --def $(ENGINE_DIR)/final.def $(ENGINE_SOURCES_OPTIONS) > $@.new
	mv $@.new $@

engine-sources: engine-route $(ENGINE_SOURCES)
	diff -I '^#' $(ENGINE_SOURCES) signoff/$(ENGINE_LEVEL).sources.toml > /dev/null || { echo "signoff/$(ENGINE_LEVEL).sources.toml is stale: regenerate it"; exit 1; }

# The committed feed points and the options above against the M7 crossings
# of the built top in all four placements. The top is built after the
# partition, so this runs before the top's sign-off. ENGINE_FEEDS_STAGE=place
# takes the placed top.
.PHONY: engine-sources-top engine-sources-faults engine-sources-top-faults
ENGINE_FEEDS_STAGE = route
ENGINE_FEEDS_TOP_DEF = $(TOP_DIR)/$(if $(filter place,$(ENGINE_FEEDS_STAGE)),placed,final).def
ENGINE_FEEDS_ENGINE_DEF = $(ENGINE_DIR)/final.def
ENGINE_FEEDS_ARGUMENTS = --top-def $(ENGINE_FEEDS_TOP_DEF) --def $(ENGINE_FEEDS_ENGINE_DEF) \
  --sources signoff/$(ENGINE_LEVEL).sources.toml $(ENGINE_SOURCES_OPTIONS)
engine-sources-top: engine-route top-$(ENGINE_FEEDS_STAGE)
	python3 scripts/check_partition_feeds.py $(ENGINE_FEEDS_ARGUMENTS)

# Planted faults of the feed point check: on a small layout that the script
# writes, and on the built top
engine-sources-faults:
	python3 tests/faults/partition_feeds_faults.py

engine-sources-top-faults: engine-route top-$(ENGINE_FEEDS_STAGE)
	python3 tests/faults/partition_feeds_faults.py --work $(TOP_DIR)/feed_faults $(ENGINE_FEEDS_ARGUMENTS)

SIGNOFF_JOBS ?= 8
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run
SIGNOFF_FLAGS ?=
signoff-engine: engine-route engine-sources
	signoff run signoff/$(ENGINE_LEVEL).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The top's sign-off reads the partition's passing run (check levels)
signoff-top: signoff-engine top-route top-sources-check engine-sources-top
	signoff run signoff/$(TOP_LEVEL).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The project's own checks of the signed-off layouts
.PHONY: signoff-own
signoff-own: signoff-top
	$(MAKE) --no-print-directory xcheck
	$(MAKE) --no-print-directory scan-shift SCAN_TOP=pce_engine SCAN_NETLISTS=$(BUILD_DIR)/signoff/pce_engine/layout/final.v
	$(MAKE) --no-print-directory scan-shift SCAN_TOP=pce_top SCAN_NETLISTS="$(BUILD_DIR)/signoff/pce_top/layout/final.v $(BUILD_DIR)/signoff/pce_engine/layout/final.v"
	$(MAKE) --no-print-directory -j4 flat-timing
	$(MAKE) --no-print-directory vt-share
	$(MAKE) --no-print-directory engine-check top-check

# The parity ECO on the frozen routed partition, then its sign-off at both
# levels and the project's own checks on its layouts
ECO_SIGNOFF_ENGINE = $(BUILD_DIR)/signoff/pce_engine_eco
ECO_SIGNOFF_TOP = $(BUILD_DIR)/signoff/pce_top_eco
.PHONY: signoff-eco-engine signoff-eco-top signoff-eco-own
signoff-eco-engine: signoff-own eco-route
	signoff run signoff/pce_engine_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-eco-top: signoff-eco-engine eco-top-gds
	signoff run signoff/pce_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-eco-own: signoff-eco-top
	$(MAKE) --no-print-directory xcheck-eco
	$(MAKE) --no-print-directory scan-shift SCAN_DIR=$(BUILD_DIR)/scan_shift_eco SCAN_TOP=pce_engine SCAN_NETLISTS=$(ECO_SIGNOFF_ENGINE)/layout/final.v
	$(MAKE) --no-print-directory scan-shift SCAN_DIR=$(BUILD_DIR)/scan_shift_eco SCAN_TOP=pce_top SCAN_NETLISTS="$(ECO_SIGNOFF_TOP)/layout/final.v $(ECO_SIGNOFF_ENGINE)/layout/final.v"
	$(MAKE) --no-print-directory -j4 flat-timing FLAT_DIR=$(BUILD_DIR)/flat_timing_eco FLAT_ENGINE_OUT=$(ECO_SIGNOFF_ENGINE) FLAT_TOP_OUT=$(ECO_SIGNOFF_TOP)
	$(MAKE) --no-print-directory vt-share VT_ENGINE=$(ECO_SIGNOFF_ENGINE)/layout/final.v VT_TOP=$(ECO_SIGNOFF_TOP)/layout/final.v
	$(MAKE) --no-print-directory eco-check eco-check-faults

# The compact derivative: the same flow and checks with VARIANT=compact,
# after the released levels, one sign-off at a time
COMPACT_MAKE = $(MAKE) --no-print-directory VARIANT=compact
.PHONY: compact-place compact-engine-route compact-top-route signoff-compact
compact-place:
	$(COMPACT_MAKE) engine-place

compact-engine-route:
	$(COMPACT_MAKE) engine-route

compact-top-route:
	$(COMPACT_MAKE) top-route

signoff-compact: signoff-eco-own
	$(COMPACT_MAKE) signoff-compact-own

# The metal-only ECO on the compact top: its layout, then its sign-off
METAL_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
.PHONY: metal-route signoff-metal
metal-route:
	$(COMPACT_MAKE) metal-layout

signoff-metal: signoff-compact
	$(COMPACT_MAKE) metal-layout metal-equiv metal-equiv-fault
	signoff run signoff/pce_top_compact_metal.toml -j $(SIGNOFF_JOBS) $(METAL_SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory signoff-metal-own

# The low-power revision of the compact derivative: both levels, their
# sign-off and their own checks
LOWPOWER_MAKE = $(MAKE) --no-print-directory VARIANT=lowpower OWN_VERSION=lowpower
.PHONY: lowpower-place lowpower-engine-route lowpower-top-route signoff-lowpower
lowpower-place:
	$(LOWPOWER_MAKE) engine-place

lowpower-engine-route:
	$(LOWPOWER_MAKE) engine-route

lowpower-top-route:
	$(LOWPOWER_MAKE) top-route

# Each step of the revision runs even when a step before it fails, so that a
# run with --release, which admits no pending item, still judges the top and
# runs every own check. The target fails at its end if any step failed.
signoff-lowpower: signoff-metal
	@failed=""; \
	$(LOWPOWER_MAKE) signoff-engine || failed="$$failed partition-sign-off"; \
	$(LOWPOWER_MAKE) top-route top-sources-check engine-sources-top || failed="$$failed top-layout"; \
	signoff run signoff/pce_top_lowpower.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed="$$failed top-sign-off"; \
	$(LOWPOWER_MAKE) -k compact-checks compact-faults || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "low-power revision, failed steps:$$failed"; exit 1; fi; \
	echo "low-power revision, every step passed"

signoff: signoff-lowpower

# Two checkouts on one build folder agree on every stage stamp, and a stamp
# with absolute paths is seen to differ
.PHONY: stamp-paths-check
stamp-paths-check:
	python3 tests/faults/stamp_paths.py --work $(BUILD_DIR)/stamp_paths

# GDS digests without their time stamps, which compare the layouts of two
# builds, and the faults that the digest must see
.PHONY: gds-digests gds-digest-faults
gds-digests:
	python3 scripts/gds_digest.py $(foreach level,pce_engine pce_top pce_engine_eco pce_top_eco pce_engine_compact pce_top_compact,$(wildcard $(BUILD_DIR)/$(level)/final.gds))

gds-digest-faults:
	python3 tests/faults/gds_digest_faults.py

# Pictures in the documentation, from the routed layouts
.PHONY: doc-pictures
doc-pictures: export LEF_FILES = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
doc-pictures: export DEF_FILE = $(ENGINE_DIR)/final.def
doc-pictures: export PICTURE_FILE = $(PROJECT_DIR)/doc/images/pce_engine_routed.png
doc-pictures: export PICTURE_WIDTH = 560
doc-pictures: export QT_QPA_PLATFORM = offscreen
doc-pictures: engine-route
	openroad -exit -no_splash $(PROJECT_DIR)/doc/images/picture_routed.tcl > $(ENGINE_DIR)/doc_picture.log 2>&1

# The committed bump feed points must match the placed top
.PHONY: top-sources-check
top-sources-check: top-sources
	grep -v '^#' $(TOP_DIR)/power_sources.toml | grep -v '^\[power\]' > $(TOP_DIR)/sources.built
	grep -v '^#' signoff/$(TOP_LEVEL).sources.toml | grep -v '^\[power\]' > $(TOP_DIR)/sources.committed
	diff -q $(TOP_DIR)/sources.built $(TOP_DIR)/sources.committed > /dev/null || { echo "signoff/$(TOP_LEVEL).sources.toml is stale: copy build/$(TOP_LEVEL)/power_sources.toml"; exit 1; }
	@echo "bump feed points match the placed top"
