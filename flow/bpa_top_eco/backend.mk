# the final stage is named before the top's rules are read, since their prerequisites name it
FINAL_STAGE = 16_eco
include flow/bpa_top/backend.mk

# the names that the top's files set, so that the lane's and the top's makes run without them
LEVEL_VARIABLES += $(call settings_in,flow/bpa_top/config.mk) $(call settings_in,flow/bpa_top/backend.mk)

# revision change
# release 1.2's revision stage, which redraws the met3 jumpers of the bits that change and runs no router
$(BUILD)/13_revision.sum: $(BASE_BUILD)/12_eco.odb flow/bpa_top_eco/13_revision.tcl $(REVISION_GEOMETRY) \
    $(SRAM_VIEW_FILES) $(BACKEND_COMMON) FORCE
	$(call stamp,$(KIT_VARIABLES) $(BACKEND_KIT_VARIABLES) CLOCK_NAME REVISION_VALUE)

$(BUILD)/13_revision.odb $(BUILD)/13_revision.def $(BUILD)/13_revision.slow.spef $(BUILD)/13_revision.fast.spef &: \
    $(BUILD)/13_revision.sum
	$(call layout_stage,13_revision,$(BASE_BUILD)/12_eco.odb,flow/bpa_top_eco/13_revision.tcl)

# functional patch on the spare cells, on the layout with the new revision
PATCH_INPUT = $(BUILD)/13_revision.odb
PATCH_BASE_NETLIST = $(BASE_BUILD)/12_eco.v
include flow/bpa_top_eco/patch.mk

# wires of the patch
# the listed nets are routed on met1 to met3 with every other wire held, and spliced into the patched layout
$(BUILD)/15_route.sum: $(BUILD)/14_patch.odb $(BUILD)/14_patch.nets $(METAL_ROUTE_SCRIPTS) $(BACKEND_COMMON) FORCE
	$(call stamp,$(KIT_VARIABLES) $(BACKEND_KIT_VARIABLES) $(call backend_settings,ROUTE) CLOCK_NAME METAL_ROUTE_LAYERS)

$(BUILD)/15_route.odb $(BUILD)/15_route.def $(BUILD)/15_route.slow.spef $(BUILD)/15_route.fast.spef &: \
    $(BUILD)/15_route.sum
	$(call metal_route,15_route,$(BUILD)/14_patch.odb,$(BUILD)/14_patch.nets)

# the route stage must fail on nets routed above their pins' layers, and its comparison on a moved wire of another
# net and on a patch wire put on met4
.PHONY: patch-route-fails
patch-route-fails: $(BUILD)/15_route.odb
	$(call metal_route_fails,15_route,$(BUILD)/14_patch.odb,$(BUILD)/14_patch.nets)

# post-route ECO in its metal-only mode
# every mode is timed at both corners, and a miss is repaired only by wiring spare buffers or inverter pairs in
export ECO_MODE = metal
$(BUILD)/16_eco.sum: $(BUILD)/15_route.odb flow/12_eco.tcl flow/12_eco_metal.tcl $(METAL_ROUTE_SCRIPTS) \
    $(BACKEND_COMMON) FORCE
	$(call stamp,$(KIT_VARIABLES) $(BACKEND_KIT_VARIABLES) $(call backend_settings,ROUTE REPAIR) CLOCK_NAME \
	    ROUTE_LAYER_ADJUSTMENTS ROUTE_DETAIL_ITERATIONS ROUTE_ANTENNA_MARGIN REPAIR_SLEW_MARGIN \
	    ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_MODE METAL_ROUTE_TCL METAL_ROUTE_LAYERS ECO_METAL_REPAIRS)

$(BUILD)/16_eco.odb $(BUILD)/16_eco.def $(BUILD)/16_eco.slow.spef $(BUILD)/16_eco.fast.spef &: $(BUILD)/16_eco.sum
	$(call layout_stage,16_eco,$(BUILD)/15_route.odb,flow/12_eco.tcl)
	for report in $(REPORT_DIR)/12_eco.*; do mv $$report $(REPORT_DIR)/16_eco.$${report#$(REPORT_DIR)/12_eco.}; done

.PHONY: revision-change patch-route
revision-change: $(BUILD)/13_revision.odb
patch-route: $(BUILD)/15_route.odb

$(BUILD)/$(FINAL_STAGE).placed.def: $(BUILD)/$(FINAL_STAGE).odb flow/bpa_top_eco/placed_def.tcl
	STAGE_INPUT=$< STAGE_OUTPUT=$(BUILD)/$(FINAL_STAGE).placed $(CORNER_LIBS) $(PNR_RUN) flow/bpa_top_eco/placed_def.tcl \
	    > $(BUILD)/logs/placed_def.log 2>&1 || { tail -20 $(BUILD)/logs/placed_def.log; exit 1; }

# flat timing of both levels, with the clock report of release 1.3 beside release 1.2's
FLAT_RUN = release-1.3
FLAT_CLOCK_REPORT = doc/clock_report_1.3.rst

# scan shift on the ECO's netlist; the patch keeps every flop in its chain, so the chains are release 1.2's
.PHONY: patched-scan-shift
patched-scan-shift: $(BUILD)/$(FINAL_STAGE).v $(BASE_BUILD)/reports/6_scan_stitch.chains.txt
	$(CLEAN_ENV) $(MAKE) --no-print-directory LEVEL=bpa_top scan-shift SCAN_TOP_NETLIST=$(BUILD)/$(FINAL_STAGE).v \
	    SCAN_TOP_REPORT=$(BASE_BUILD)/reports/6_scan_stitch.chains.txt SCAN_BUILD=build/scan/$(LEVEL)



# revision field of the ECO's netlists, which read 0x03
REVISION_DESIGN = designs/$(LEVEL).json
NETLIST = $(BUILD)/$(FINAL_STAGE).v
REVISION_NETLISTS = $(BUILD)/1_synth.v $(BUILD)/$(FINAL_STAGE).v $(VIEWS)/$(DESIGN_NAME).v

# comparisons with release 1.2: masks, the lane's views, the top's abstract, and the spares used
SPARE_USE_DEF = $(BUILD)/$(FINAL_STAGE).def
SPARE_USED = $(BUILD)/spares_used.txt
include flow/bpa_top_eco/compare.mk

# the spares of the patch and those that the metal-only repair wired in
$(SPARE_USED): $(BUILD)/14_patch.spares $(BUILD)/$(FINAL_STAGE).odb
	{ cat $(BUILD)/14_patch.spares; grep '^spare ' $(REPORT_DIR)/$(FINAL_STAGE).changes.txt | tr ' ' '\n' \
	    | grep '^spare_' || true; } | sort -u > $@

# the layout that the metal-only repair leaves in its exercise keeps release 1.2's base layers and every held
# layer, as sign-off's frozen check of the ECO's configuration finds on it
.PHONY: metal-eco-exercise-frozen
METAL_ECO_FROZEN_OUT = build/signoff/$(LEVEL)_metal_exercise
metal-eco-exercise-frozen: $(METAL_ECO_BUILD)/hold/12_eco_metal.def
	signoff run signoff/$(LEVEL).toml --only frozen -D layout=$< --out $(METAL_ECO_FROZEN_OUT) \
	    > $(METAL_ECO_BUILD)/frozen.log 2>&1 || { tail -20 $(METAL_ECO_BUILD)/frozen.log; exit 1; }
	@grep -E 'frozen|SIGNOFF' $(METAL_ECO_BUILD)/frozen.log | tail -8

# the layout reads none of the patched sources' synthesis, so sign-off and the equivalence checks ask for it and
# for the sources themselves
signoff-run: $(ECO_SOURCES) $(ECO_PROBE) $(BUILD)/1_synth.v $(BUILD)/views/$(DESIGN_NAME).gds
$(BUILD)/equivalence.sum: $(BUILD)/1_synth.v
$(SYNTH_STAGES): $(BUILD)/1_synth.v
