# release 1.1: a functional ECO of the top on release 1.0's routed database
# the level keeps the top's settings, reads the patched copy of the sources, and builds only its synthesis and
# the ECO stages
include flow/bpa_top/config.mk

# the top's and the lane's own makes run without any setting of this level or of the top, whose names
# are added to the level's in its back-end file
CLEAN_ENV = env $(foreach variable,$(sort $(LEVEL_VARIABLES) $(BACKEND_VARIABLES) ADDITIONAL_GDS),-u $(variable))

# patched sources
# the patches of eco/ are applied to a copy of the released sources, which stay as they are
ECO_PATCHES = eco/rtl.patch eco/tb.patch
ECO_SOURCE_DIR = $(BUILD)/src
ECO_ORIGINALS = $(wildcard rtl/*.sv tb/*.sv model/*.sv)
# the list is read here, since the Makefile sets RTL_FILES only after this file
ECO_SOURCES := $(shell python3 -c 'import json; design = json.load(open("designs/$(LEVEL).json")); print(" ".join(design["files"] + design["bench"]["files"]))')
$(ECO_SOURCES) &: $(ECO_PATCHES) $(ECO_ORIGINALS)
	rm -rf $(ECO_SOURCE_DIR)
	mkdir -p $(ECO_SOURCE_DIR)
	cp -r rtl tb model $(ECO_SOURCE_DIR)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE_DIR) < $$patch || exit 1; done

.PHONY: eco-sources
eco-sources: $(ECO_SOURCES)
signoff-run signoff-sources: $(ECO_SOURCES)

# the SRAM's run-time views, written by the top's script into this level's views
export SRAM_VIEWS = $(BUILD)/views

# release 1.0's routed top, brought up to date by the top's own make
RELEASE_BUILD = build/bpa_top
RELEASE_FILES = $(RELEASE_BUILD)/12_eco.odb $(RELEASE_BUILD)/12_eco.def $(RELEASE_BUILD)/12_eco.v \
    $(RELEASE_BUILD)/reports/6_scan_stitch.chains.txt
$(RELEASE_FILES) &: FORCE
	$(CLEAN_ENV) $(MAKE) --no-print-directory LEVEL=bpa_top eco $(RELEASE_BUILD)/12_eco.v

# checks on the ECO's layout, with the top's targets
# the floorplan targets count cells over the core and are judged on a placement, as the top's are, so the
# routed layout is read without its fillers and signal wires; sign-off judges the routing
CHECK_FLOORPLAN_DEF = $(BUILD)/14_repair.placed.def
CHECK_TARGETS = flow/bpa_top/targets.tcl
