# Pictures of the routed layouts

# The routed top with its partitions, spine, channel, bands, sensor keep-out
# and clock trunk labelled. make doc-pictures draws it with the partition.
.PHONY: top-routed-picture
top-routed-picture: export LEF_FILES = $(TOP_CHECK_LEFS)
top-routed-picture: export DEF_FILE = $(TOP_DIR)/final.def
top-routed-picture: export PICTURE_FILE = $(PROJECT_DIR)/doc/images/$(TOP_LEVEL)_routed.png
top-routed-picture: export PICTURE_WIDTH = 800
top-routed-picture: export QT_QPA_PLATFORM = offscreen
top-routed-picture: top-route
	@echo "== picture of the routed top"
	rm -f $(PICTURE_FILE)
	openroad -exit -no_splash $(PROJECT_DIR)/doc/images/picture_top_routed.tcl > $(TOP_DIR)/picture_routed.log 2>&1
	@! grep -E '^(Error|\[ERROR)' $(TOP_DIR)/picture_routed.log || { echo "picture of the routed top failed, log $(TOP_DIR)/picture_routed.log"; exit 1; }
	test -s $(PICTURE_FILE)
	@echo "picture in $(PICTURE_FILE)"

doc-pictures: top-routed-picture

# The metal-only ECO: its nets and the spares it used, and the free spares,
# in the spine north of the channel (run with VARIANT=compact)
.PHONY: metal-picture
metal-picture: export LEF_FILES = $(TOP_CHECK_LEFS)
metal-picture: export DEF_FILE = $(METAL_DIR)/final.def
metal-picture: export PICTURE_FILE = $(PROJECT_DIR)/doc/images/$(METAL_LEVEL).png
metal-picture: export PICTURE_WIDTH = 760
metal-picture: export PICTURE_AREA = 150 262 300 468
metal-picture: export HELD_Y = 284.8 314.8
metal-picture: export QT_QPA_PLATFORM = offscreen
metal-picture: $(METAL_FINAL)
	@echo "== picture of the metal-only ECO"
	rm -f $(PICTURE_FILE)
	openroad -exit -no_splash $(PROJECT_DIR)/doc/images/picture_metal_eco.tcl > $(METAL_DIR)/picture.log 2>&1
	@! grep -E '^(Error|\[ERROR)' $(METAL_DIR)/picture.log || { echo "picture failed, log $(METAL_DIR)/picture.log"; exit 1; }
	test -s $(PICTURE_FILE)
	@echo "picture in $(PICTURE_FILE)"
