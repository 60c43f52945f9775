# release 1.3: a metal-only ECO of release 1.2's routed top on its spare cells
# the level keeps the top's settings, reads the patched copy of the sources, and builds only its synthesis and
# the ECO stages on a copy of the top's routed database
include flow/bpa_top/config.mk

# the top's and the lane's own makes run without any setting of this level or of the top, whose names are
# added to the level's in its back-end file
CLEAN_ENV = env $(foreach variable,$(sort $(LEVEL_VARIABLES) $(BACKEND_VARIABLES) ADDITIONAL_GDS),-u $(variable))

include flow/bpa_top_eco/sources.mk

# the revision that the layout is set to, from the design's define
export REVISION_VALUE := $(shell python3 -c 'import json; print(int(json.load(open("designs/$(LEVEL).json"))["defines"]["BPA_REVISION"], 0))')

# the SRAM's run-time views, written by the top's script into this level's views
export SRAM_VIEWS = $(BUILD)/views
SRAM_VIEWS_TCL = flow/bpa_top/sram_views.tcl

# release 1.2's routed top and its views, brought up to date by the top's own make
BASE_BUILD = build/bpa_top
BASE_FILES = $(BASE_BUILD)/12_eco.odb $(BASE_BUILD)/12_eco.def $(BASE_BUILD)/12_eco.v \
    $(BASE_BUILD)/reports/6_scan_stitch.chains.txt $(BASE_BUILD)/reports/6_scan_stitch.spares.txt \
    $(BASE_BUILD)/views/bpa_top.gds $(BASE_BUILD)/views/bpa_top.lef
$(BASE_FILES) &: FORCE
	$(CLEAN_ENV) $(MAKE) --no-print-directory LEVEL=bpa_top views $(BASE_BUILD)/12_eco.v

# checks on the ECO's layout, with the top's targets
# the floorplan targets count cells over the core and are judged on a placement, as the top's are, so the
# routed layout is read without its fillers and signal wires; sign-off judges the routing
CHECK_FLOORPLAN_DEF = $(BUILD)/16_eco.placed.def
CHECK_TARGETS = flow/bpa_top/targets.tcl

# equivalence of the ECO's netlist with the patched RTL, scan held off
EQUIV_NETLIST = $(BUILD)/16_eco.v
# a routed netlist is related to the RTL only from a reset of both domains (release 1.2's routed top gives no
# answer without one either), so the proof starts from it
export EQUIV_RESETS = core_rst_n=0 apb_rst_n=0

# the metal-only ECO stage's exercises run on a copy of release 1.3's routed top
METAL_ECO_INPUT = $(BUILD)/16_eco.odb
# two endpoints of the line banks miss 0.1055 ns of hold at the fast corner; a third misses 0.106 ns, but its
# net climbs to met4, which a metal-only repair must keep, so it is left out of the passing exercise
METAL_ECO_HOLD_MARGIN = 0.1055
