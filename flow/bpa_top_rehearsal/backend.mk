# the final stage is named before the top's rules are read, since their prerequisites name it
FINAL_STAGE = 14_eco
include flow/bpa_top/backend.mk

# the names that the top's files set, so that the lane's and the top's makes run without them
LEVEL_VARIABLES += $(call settings_in,flow/bpa_top/config.mk) $(call settings_in,flow/bpa_top/backend.mk)

# revision change
# a scripted change of met3 on a copy of the top's routed database
$(BUILD)/13_revision.sum: $(BASE_BUILD)/12_eco.odb flow/bpa_top_rehearsal/13_revision.tcl $(REVISION_GEOMETRY) \
    $(SRAM_VIEW_FILES) $(BACKEND_COMMON) FORCE
	$(call stamp,$(KIT_VARIABLES) $(BACKEND_KIT_VARIABLES) CLOCK_NAME REVISION_VALUE)

$(BUILD)/13_revision.odb $(BUILD)/13_revision.def $(BUILD)/13_revision.slow.spef $(BUILD)/13_revision.fast.spef &: \
    $(BUILD)/13_revision.sum
	$(call layout_stage,13_revision,$(BASE_BUILD)/12_eco.odb,flow/bpa_top_rehearsal/13_revision.tcl)

# the top's post-route ECO stage, as a check that must find nothing to fix: its outputs must be its inputs, and
# the layout free of router and antenna violations, or the stage's outputs are deleted
$(BUILD)/14_eco.sum: $(BUILD)/13_revision.odb flow/12_eco.tcl $(PRE_DETAIL_ROUTE_TCL) $(POST_DETAIL_ROUTE_TCL) \
    $(BACKEND_COMMON) FORCE
	$(call stamp,$(KIT_VARIABLES) $(BACKEND_KIT_VARIABLES) $(call backend_settings,ROUTE REPAIR) CLOCK_NAME \
	    ROUTE_LAYER_ADJUSTMENTS ROUTE_DETAIL_ITERATIONS ROUTE_ANTENNA_MARGIN REPAIR_SLEW_MARGIN \
	    ECO_SETUP_MARGIN ECO_HOLD_MARGIN)

# $(1) input stem, $(2) output stem, $(3) reports of the stage
define eco_unchanged
	@grep -qx 'to_fix none' $(3)/14_eco.changes.txt \
	    || { echo "eco: the changed layout has something to fix"; grep -E '^(to_fix|before)' $(3)/14_eco.changes.txt; exit 1; }
	@for suffix in odb def slow.spef fast.spef; do \
	    cmp -s $(1).$$suffix $(2).$$suffix || { echo "eco: $(2).$$suffix differs from its input"; exit 1; }; \
	done
	@grep -qx 'router_violations 0' $(3)/14_eco.summary.txt && grep -qx 'antenna_violations 0' $(3)/14_eco.summary.txt \
	    || { echo "eco: the changed layout has router or antenna violations"; grep violations $(3)/14_eco.summary.txt; exit 1; }
	@echo "eco: nothing to fix in the changed layout, and nothing changed"
endef

$(BUILD)/14_eco.odb $(BUILD)/14_eco.def $(BUILD)/14_eco.slow.spef $(BUILD)/14_eco.fast.spef &: $(BUILD)/14_eco.sum
	$(call layout_stage,14_eco,$(BUILD)/13_revision.odb,flow/12_eco.tcl)
	for report in $(REPORT_DIR)/12_eco.*; do mv $$report $(REPORT_DIR)/14_eco.$${report#$(REPORT_DIR)/12_eco.}; done
	$(call eco_unchanged,$(BUILD)/13_revision,$(BUILD)/14_eco,$(REPORT_DIR))

# the check must fail where the stage has work: here on the changed layout asked for a hold margin that it does
# not have
ECO_CHECK_BAD_BUILD = $(BUILD)/eco_check_bad
ECO_CHECK_BAD_HOLD_MARGIN = 0.2
.PHONY: eco-check-fails
eco-check-fails: $(BUILD)/13_revision.odb
	@rm -rf $(ECO_CHECK_BAD_BUILD)
	@mkdir -p $(ECO_CHECK_BAD_BUILD)/reports
	-STAGE_INPUT=$(BUILD)/13_revision.odb STAGE_OUTPUT=$(ECO_CHECK_BAD_BUILD)/14_eco REPORT_DIR=$(ECO_CHECK_BAD_BUILD)/reports \
	    ECO_HOLD_MARGIN=$(ECO_CHECK_BAD_HOLD_MARGIN) $(CORNER_LIBS) $(PNR_RUN) flow/12_eco.tcl \
	    > $(ECO_CHECK_BAD_BUILD)/14_eco.log 2>&1
	@for report in $(ECO_CHECK_BAD_BUILD)/reports/12_eco.*; do \
	    mv $$report $(ECO_CHECK_BAD_BUILD)/reports/14_eco.$${report#$(ECO_CHECK_BAD_BUILD)/reports/12_eco.}; done
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-unchanged-bad > $(ECO_CHECK_BAD_BUILD)/check.txt 2>&1; then \
	    echo "eco: the check passed a layout with work"; cat $(ECO_CHECK_BAD_BUILD)/check.txt; exit 1; fi
	@grep '^eco:' $(ECO_CHECK_BAD_BUILD)/check.txt
	@echo "the ECO check fails the layout with work, as it must"

.PHONY: eco-unchanged-bad
eco-unchanged-bad:
	$(call eco_unchanged,$(BUILD)/13_revision,$(ECO_CHECK_BAD_BUILD)/14_eco,$(ECO_CHECK_BAD_BUILD)/reports)

.PHONY: revision-change eco-check
revision-change: $(BUILD)/13_revision.odb
eco-check: $(BUILD)/14_eco.odb
