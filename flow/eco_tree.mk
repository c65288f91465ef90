# Patched source trees of the ECOs

ECO_TREE_DIRS = rtl sim tb model tests

# The parity ECO: eco/*.patch. The metal-only ECO of the compact top applies
# eco/metal/*.patch on top of it, in a copy of its own.
ECO_SRC = $(BUILD_DIR)/eco
ECO_PATCHES = $(sort $(wildcard $(PROJECT_DIR)/eco/*.patch))
ECO_TREE_STAMP = $(BUILD_DIR)/eco.sha256
ECO_METAL_SRC = $(BUILD_DIR)/eco_metal
ECO_METAL_PATCHES = $(ECO_PATCHES) $(sort $(wildcard $(PROJECT_DIR)/eco/metal/*.patch))
ECO_METAL_TREE_STAMP = $(BUILD_DIR)/eco_metal.sha256

# The line-rate bench case applies after the metal bench, so the compact
# derivative runs it too. The low-power revision adds the power patch after
# it: the RTL with gated SRAM clocks and the bench's read check.
ECO_LINERATE_SRC = $(BUILD_DIR)/eco_linerate
ECO_LINERATE_PATCHES = $(ECO_METAL_PATCHES) $(sort $(wildcard $(PROJECT_DIR)/eco/linerate/*.patch))
ECO_LINERATE_TREE_STAMP = $(BUILD_DIR)/eco_linerate.sha256
ECO_POWER_SRC = $(BUILD_DIR)/eco_power
ECO_POWER_PATCHES = $(ECO_LINERATE_PATCHES) $(sort $(wildcard $(PROJECT_DIR)/eco/power/*.patch))
ECO_POWER_TREE_STAMP = $(BUILD_DIR)/eco_power.sha256

# Partition sources of the copy, in the order of ENGINE_FROZEN_RTL
ECO_ENGINE_RTL = $(patsubst $(PROJECT_DIR)/%,$(ECO_SRC)/%,$(ENGINE_FROZEN_RTL))
export ECO_SRC ECO_ENGINE_RTL

.PHONY: eco-tree eco-metal-tree eco-linerate-tree eco-power-tree eco-tree-sources
eco-tree-sources:

eco-tree: $(ECO_TREE_STAMP)
eco-metal-tree: $(ECO_METAL_TREE_STAMP)
eco-linerate-tree: $(ECO_LINERATE_TREE_STAMP)
eco-power-tree: $(ECO_POWER_TREE_STAMP)

$(ECO_ENGINE_RTL): $(ECO_TREE_STAMP) ;

# Copy and patch one tree: $(1) copy, $(2) stamp, $(3) patches in order.
# The stamp holds the sha256 of every input. Its recipe always runs, and it
# rewrites the copy and the stamp only when that sum has changed, so targets
# that read the copy follow its content and not the dates of the inputs.
define eco_tree_recipe
	@test -n "$(3)" || { echo "eco-tree: no patch for $(1)"; exit 1; }
	@mkdir -p $(dir $(2))
	@cd $(PROJECT_DIR) && { find $(ECO_TREE_DIRS) -type f ! -path '*/__pycache__/*' | LC_ALL=C sort | xargs sha256sum; \
	  sha256sum $(patsubst $(PROJECT_DIR)/%,%,$(3)) flow/eco_tree.mk; } | sha256sum | cut -d' ' -f1 > $(2).new
	@if [ -d $(1) ] && cmp -s $(2).new $(2); then rm $(2).new; echo "== ECO tree $(1) is up to date"; exit 0; fi; \
	echo "== ECO tree: copy of $(ECO_TREE_DIRS) into $(1)"; \
	rm -rf $(1) $(2); \
	mkdir -p $(1); \
	cd $(PROJECT_DIR) && cp -r $(ECO_TREE_DIRS) $(1)/ || exit 1; \
	find $(1) -name __pycache__ -prune -exec rm -rf {} +; \
	for patch in $(3); do \
	  echo "== apply $${patch#$(PROJECT_DIR)/}"; \
	  patch -p1 -d $(1) --batch --forward --fuzz=0 --no-backup-if-mismatch -r - -i $$patch \
	    || { echo "eco-tree: $$patch does not apply to the sources"; rm -rf $(1) $(2).new; exit 1; }; \
	done; \
	echo "== regenerate the cases with the patched model"; \
	python3 $(1)/model/gen_cases.py --out $(1)/tests/cases \
	  || { echo "eco-tree: the patched model/gen_cases.py failed"; rm -rf $(1) $(2).new; exit 1; }; \
	for file in tests/cases/*.hex; do \
	  cmp -s $$file $(1)/$$file \
	    || { echo "eco-tree: $$file differs from what the patched model writes"; rm -rf $(1) $(2).new; exit 1; }; \
	done; \
	echo "== the frozen cases are unchanged under the patched model"; \
	mv $(2).new $(2)
endef

$(ECO_TREE_STAMP): eco-tree-sources
	$(call eco_tree_recipe,$(ECO_SRC),$(ECO_TREE_STAMP),$(ECO_PATCHES))

$(ECO_METAL_TREE_STAMP): eco-tree-sources
	$(call eco_tree_recipe,$(ECO_METAL_SRC),$(ECO_METAL_TREE_STAMP),$(ECO_METAL_PATCHES))

$(ECO_LINERATE_TREE_STAMP): eco-tree-sources
	$(call eco_tree_recipe,$(ECO_LINERATE_SRC),$(ECO_LINERATE_TREE_STAMP),$(ECO_LINERATE_PATCHES))

$(ECO_POWER_TREE_STAMP): eco-tree-sources
	$(call eco_tree_recipe,$(ECO_POWER_SRC),$(ECO_POWER_TREE_STAMP),$(ECO_POWER_PATCHES))
