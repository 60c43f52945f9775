# rehearsal of a metal-only change: release 1.2's routed top with the revision field set to another value
# the level keeps the top's settings, synthesizes the RTL with its own revision, and builds only that synthesis
# and the change on a copy of the top's routed database
include flow/bpa_top/config.mk

# the top's and the lane's own makes run without any setting of this level or of the top, whose names are
# added to the level's in its back-end file
CLEAN_ENV = env $(foreach variable,$(sort $(LEVEL_VARIABLES) $(BACKEND_VARIABLES) ADDITIONAL_GDS),-u $(variable))

# the revision that the layout is set to, from the design's define
export REVISION_VALUE := $(shell python3 -c 'import json; print(int(json.load(open("designs/$(LEVEL).json"))["defines"]["BPA_REVISION"], 0))')

# the SRAM's run-time views, written by the top's script into this level's views
export SRAM_VIEWS = $(BUILD)/views

# release 1.2's routed top, brought up to date by the top's own make
BASE_BUILD = build/bpa_top
BASE_FILES = $(BASE_BUILD)/12_eco.odb $(BASE_BUILD)/12_eco.def
$(BASE_FILES) &: FORCE
	$(CLEAN_ENV) $(MAKE) --no-print-directory LEVEL=bpa_top eco
