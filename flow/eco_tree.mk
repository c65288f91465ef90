# Patched source tree of the parity ECO

ECO_SRC = $(BUILD_DIR)/eco
ECO_TREE_DIRS = rtl sim tb model tests
ECO_PATCHES = $(sort $(wildcard $(PROJECT_DIR)/eco/*.patch))
ECO_TREE_STAMP = $(BUILD_DIR)/eco.sha256

# Partition sources of the copy, in the order of ENGINE_FROZEN_RTL
ECO_ENGINE_RTL = $(patsubst $(PROJECT_DIR)/%,$(ECO_SRC)/%,$(ENGINE_FROZEN_RTL))
export ECO_SRC ECO_ENGINE_RTL

# The stamp holds the sha256 of every input. Its recipe always runs, and it
# rewrites the copy and the stamp only when that sum has changed, so targets
# that read the copy follow its content and not the dates of the inputs.
.PHONY: eco-tree eco-tree-sources
eco-tree-sources:

eco-tree: $(ECO_TREE_STAMP)

$(ECO_ENGINE_RTL): $(ECO_TREE_STAMP) ;

$(ECO_TREE_STAMP): eco-tree-sources
	@test -n "$(ECO_PATCHES)" || { echo "eco-tree: no patch in eco/"; exit 1; }
	@mkdir -p $(dir $@)
	@cd $(PROJECT_DIR) && { find $(ECO_TREE_DIRS) -type f ! -path '*/__pycache__/*' | LC_ALL=C sort | xargs sha256sum; \
	  sha256sum $(ECO_PATCHES) flow/eco_tree.mk; } | sha256sum | cut -d' ' -f1 > $@.new
	@if [ -d $(ECO_SRC) ] && cmp -s $@.new $@; then rm $@.new; echo "== ECO tree $(ECO_SRC) is up to date"; exit 0; fi; \
	echo "== ECO tree: copy of $(ECO_TREE_DIRS) into $(ECO_SRC)"; \
	rm -rf $(ECO_SRC) $@; \
	mkdir -p $(ECO_SRC); \
	cd $(PROJECT_DIR) && cp -r $(ECO_TREE_DIRS) $(ECO_SRC)/ || exit 1; \
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +; \
	for patch in $(ECO_PATCHES); do \
	  echo "== apply $$(basename $$patch)"; \
	  patch -p1 -d $(ECO_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch -r - -i $$patch \
	    || { echo "eco-tree: $$patch does not apply to the frozen sources"; rm -rf $(ECO_SRC) $@.new; exit 1; }; \
	done; \
	echo "== regenerate the cases with the patched model"; \
	python3 $(ECO_SRC)/model/gen_cases.py --out $(ECO_SRC)/tests/cases \
	  || { echo "eco-tree: the patched model/gen_cases.py failed"; rm -rf $(ECO_SRC) $@.new; exit 1; }; \
	for file in tests/cases/*.hex; do \
	  cmp -s $$file $(ECO_SRC)/$$file \
	    || { echo "eco-tree: $$file differs from what the patched model writes"; rm -rf $(ECO_SRC) $@.new; exit 1; }; \
	done; \
	echo "== the frozen cases are unchanged under the patched model"; \
	mv $@.new $@
