# Content stamps of the layout stages

# A stage's stamp holds the sha256 of the committed files that the stage
# reads and of its settings text. It is written while make reads the make
# files, and only when a sum differs, so a fresh checkout or a touched file
# leaves it as it was, and make -n sees the stamps that make would see. The
# stage's build products stay ordinary prerequisites, since only the flow
# writes them.
STAMP_DIR = $(BUILD_DIR)/stamps

# The sign-off's SDC helper, which every constraint file sources
SDC_HELPER = /opt/signoff/sdc.tcl

# Write a stamp where its sums changed, and print "changed" then. A missing
# input removes the stamp: $(1) stamp, $(2) input files, $(3) settings text.
# Paths in the settings count from the project and the build folder, so that
# two checkouts on one build folder write the same stamps.
stamp_settings = $(subst $(PROJECT_DIR)/,,$(subst $(BUILD_DIR)/,build/,$(strip $(1))))
stamp_script = mkdir -p $(STAMP_DIR) && cd $(PROJECT_DIR) && \
  { sha256sum $(patsubst $(PROJECT_DIR)/%,%,$(2)) && printf '%s\n' '$(call stamp_settings,$(3))' | sha256sum; } > $(1).$$$$ && \
  if cmp -s $(1).$$$$ $(1); then rm $(1).$$$$; else mv $(1).$$$$ $(1) && echo changed; fi || rm -f $(1) $(1).$$$$

# Stamp of one stage, as a prerequisite: $(1) name, $(2) input files,
# $(3) settings text
stage_stamp = $(if $(filter changed,$(shell $(call stamp_script,$(STAMP_DIR)/$(1).sha256,$(2),$(3)))),$(info == inputs of $(1) changed))$(STAMP_DIR)/$(1).sha256

# A stamp that could not be written stops the stage that reads it
$(STAMP_DIR)/%.sha256:
	@echo "$*: an input named above is missing, so the stage cannot run"
	@exit 1
