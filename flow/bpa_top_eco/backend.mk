# the final stage is named before the top's rules are read, since their prerequisites name it
FINAL_STAGE = 14_repair
include flow/bpa_top/backend.mk

# the names that the top's files set, so that the lane's and the top's makes run without them
LEVEL_VARIABLES += $(call settings_in,flow/bpa_top/config.mk) $(call settings_in,flow/bpa_top/backend.mk)

# functional patch
# the patched synthesis against release 1.0's routed netlist gives the cones to copy; the registers of the
# patch take the clock leaf and place of the interrupt status
ECO_ANCHOR = u_registers.irq_status_q[0]$$_DFF_PP0_
ECO_LIBERTY = $(LIB_SLOW) $(ADDITIONAL_LIBS) $(LANE_LIB_SLOW)
$(BUILD)/13_patch.edits.tcl $(REPORT_DIR)/13_patch.cones.txt &: $(BUILD)/1_synth.v $(RELEASE_BUILD)/12_eco.v \
    $(RELEASE_BUILD)/12_eco.def flow/bpa_top_eco/cones.py $(ECO_LIBERTY)
	@mkdir -p $(REPORT_DIR)
	python3 flow/bpa_top_eco/cones.py --released $(RELEASE_BUILD)/12_eco.v --patched $(BUILD)/1_synth.v \
	    --def $(RELEASE_BUILD)/12_eco.def --liberty $(ECO_LIBERTY) --anchor '$(ECO_ANCHOR)' \
	    --edits $(BUILD)/13_patch.edits.tcl --summary $(REPORT_DIR)/13_patch.cones.txt

$(BUILD)/13_patch.sum: $(BUILD)/13_patch.edits.tcl $(RELEASE_BUILD)/12_eco.odb \
    $(RELEASE_BUILD)/reports/6_scan_stitch.chains.txt flow/bpa_top_eco/13_patch.tcl $(BACKEND_COMMON) FORCE
	$(call stamp,$(KIT_VARIABLES) $(BACKEND_KIT_VARIABLES) $(call backend_settings,ROUTE) CLOCK_NAME \
	    ROUTE_LAYER_ADJUSTMENTS ROUTE_DETAIL_ITERATIONS ROUTE_ANTENNA_MARGIN SCAN_CHAINS SCAN_NAME_MAP)

$(BUILD)/13_patch.odb $(BUILD)/13_patch.def $(BUILD)/13_patch.slow.spef $(BUILD)/13_patch.fast.spef &: \
    $(BUILD)/13_patch.sum
	@mkdir -p $(BUILD)/logs $(REPORT_DIR)
	STAGE_INPUT=$(RELEASE_BUILD)/12_eco.odb STAGE_OUTPUT=$(BUILD)/13_patch ECO_EDITS=$(BUILD)/13_patch.edits.tcl \
	    ECO_RELEASED_CHAINS=$(RELEASE_BUILD)/reports/6_scan_stitch.chains.txt $(CORNER_LIBS) \
	    $(PNR_RUN) flow/bpa_top_eco/13_patch.tcl > $(BUILD)/logs/13_patch.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/13_patch.log; exit 1; }

# repair
# the top's ECO stage on the patched layout, with its reports under their own names
$(BUILD)/14_repair.sum: $(BUILD)/13_patch.odb flow/12_eco.tcl $(BACKEND_COMMON) FORCE
	$(call stamp,$(KIT_VARIABLES) $(BACKEND_KIT_VARIABLES) $(call backend_settings,ROUTE REPAIR) CLOCK_NAME \
	    ROUTE_LAYER_ADJUSTMENTS ROUTE_DETAIL_ITERATIONS ROUTE_ANTENNA_MARGIN REPAIR_SLEW_MARGIN \
	    ECO_SETUP_MARGIN ECO_HOLD_MARGIN)

$(BUILD)/14_repair.odb $(BUILD)/14_repair.def $(BUILD)/14_repair.slow.spef $(BUILD)/14_repair.fast.spef &: \
    $(BUILD)/14_repair.sum
	@mkdir -p $(BUILD)/logs $(REPORT_DIR)
	STAGE_INPUT=$(BUILD)/13_patch.odb STAGE_OUTPUT=$(BUILD)/14_repair $(CORNER_LIBS) $(PNR_RUN) flow/12_eco.tcl \
	    > $(BUILD)/logs/14_repair.log 2>&1 || { tail -20 $(BUILD)/logs/14_repair.log; exit 1; }
	for report in $(REPORT_DIR)/12_eco.*; do cp $$report $(REPORT_DIR)/14_repair.$${report#$(REPORT_DIR)/12_eco.}; done

.PHONY: patch repair
patch: $(BUILD)/13_patch.odb
repair: $(BUILD)/14_repair.odb

# flat timing of both levels, with the clock report of release 1.1 beside release 1.0's
FLAT_RUN = release-1.1
FLAT_CLOCK_REPORT = doc/clock_report_1.1.rst

# the [frozen] table of the sign-off, from the change reports; the committed table must equal it
FROZEN_TABLE = signoff/bpa_top_eco.frozen.toml
FROZEN_INPUTS = $(REPORT_DIR)/13_patch.changes.txt $(REPORT_DIR)/14_repair.changes.txt $(REPORT_DIR)/13_patch.cones.txt
$(REPORT_DIR)/13_patch.changes.txt $(REPORT_DIR)/13_patch.chains.txt: $(BUILD)/13_patch.odb
$(REPORT_DIR)/14_repair.changes.txt: $(BUILD)/14_repair.odb
.PHONY: frozen-table frozen-table-check
frozen-table: $(FROZEN_INPUTS) scripts/frozen_table.py
	python3 scripts/frozen_table.py --patch $(REPORT_DIR)/13_patch.changes.txt \
	    --repair $(REPORT_DIR)/14_repair.changes.txt --cones $(REPORT_DIR)/13_patch.cones.txt \
	    --start $(RELEASE_BUILD)/12_eco.def --output $(FROZEN_TABLE)

frozen-table-check: $(FROZEN_INPUTS) scripts/frozen_table.py
	python3 scripts/frozen_table.py --patch $(REPORT_DIR)/13_patch.changes.txt \
	    --repair $(REPORT_DIR)/14_repair.changes.txt --cones $(REPORT_DIR)/13_patch.cones.txt \
	    --start $(RELEASE_BUILD)/12_eco.def --output $(BUILD)/frozen.toml
	@cmp -s $(BUILD)/frozen.toml $(FROZEN_TABLE) \
	    || { echo "frozen table: $(FROZEN_TABLE) differs from this build's; run make LEVEL=$(LEVEL) frozen-table"; \
	         diff $(FROZEN_TABLE) $(BUILD)/frozen.toml | head -20; exit 1; }
	@echo "frozen table: $(FROZEN_TABLE) is this build's"

signoff-run: frozen-table-check $(BUILD)/views/$(DESIGN_NAME).gds

# the lane is not rebuilt: its views must equal release 1.0's, the GDS with its dates masked
LANE_DIGESTS = eco/lane_views_1.0.sha256
LANE_VIEW_FILES = $(sort $(filter-out %.sum,$(wildcard $(LANE_VIEWS)/*)))
.PHONY: lane-views-check lane-views-check-fails lane-digests
lane-views-check: $(LANE_LEF)
	python3 scripts/view_digests.py --compare $(LANE_DIGESTS) $(LANE_VIEW_FILES)

lane-digests: $(LANE_LEF)
	python3 scripts/view_digests.py $(LANE_VIEW_FILES) > $(LANE_DIGESTS)

# the comparison must fail on a record in which one view differs
lane-views-check-fails: $(LANE_LEF) tests/cases/lane_views_one_differs.sed
	@mkdir -p $(BUILD)
	@sed -f tests/cases/lane_views_one_differs.sed $(LANE_DIGESTS) > $(BUILD)/lane_views_bad.sha256
	@if cmp -s $(LANE_DIGESTS) $(BUILD)/lane_views_bad.sha256; then echo "lane views: the edit changed nothing"; exit 1; fi
	@if python3 scripts/view_digests.py --compare $(BUILD)/lane_views_bad.sha256 $(LANE_VIEW_FILES) \
	    > $(BUILD)/lane_views_bad.txt 2>&1; then echo "lane views: the comparison passed a changed view"; exit 1; fi
	@grep 'differs' $(BUILD)/lane_views_bad.txt
	@echo "the lane view comparison fails the changed record, as it must"

# the abstract keeps release 1.0's outline and pins
.PHONY: lef-check
lef-check: $(BUILD)/views/$(DESIGN_NAME).lef $(RELEASE_BUILD)/views/$(DESIGN_NAME).lef
	@cmp $(RELEASE_BUILD)/views/$(DESIGN_NAME).lef $(VIEWS)/$(DESIGN_NAME).lef \
	    && echo "lef: $(VIEWS)/$(DESIGN_NAME).lef equals release 1.0's byte for byte"

# scan shift and the four-state reset check on the ECO's netlist and the patched RTL
.PHONY: patched-scan-shift patched-xprop
patched-scan-shift: $(BUILD)/$(FINAL_STAGE).v $(REPORT_DIR)/13_patch.chains.txt
	$(CLEAN_ENV) $(MAKE) --no-print-directory LEVEL=bpa_top scan-shift SCAN_TOP_NETLIST=$(BUILD)/$(FINAL_STAGE).v \
	    SCAN_TOP_REPORT=$(REPORT_DIR)/13_patch.chains.txt SCAN_BUILD=build/scan/$(LEVEL)

patched-xprop: $(ECO_SOURCES)
	$(MAKE) --no-print-directory xprop XPROP_RTL='$(RTL_FILES)' XPROP_BUILD=build/xprop/$(LEVEL)

# the patch stage must refuse a clock leaf behind a clock gate: here that of a geometry staging word
.PHONY: patch-clock-fails
PATCH_BAD_BUILD = $(BUILD)/patch_bad
patch-clock-fails: $(BUILD)/13_patch.edits.tcl tests/cases/patch_gated_anchor.sed
	@mkdir -p $(PATCH_BAD_BUILD)/reports
	@sed -f tests/cases/patch_gated_anchor.sed $(BUILD)/13_patch.edits.tcl > $(PATCH_BAD_BUILD)/edits.tcl
	@if cmp -s $(BUILD)/13_patch.edits.tcl $(PATCH_BAD_BUILD)/edits.tcl; then echo "patch: the edit changed nothing"; exit 1; fi
	@if STAGE_INPUT=$(RELEASE_BUILD)/12_eco.odb STAGE_OUTPUT=$(PATCH_BAD_BUILD)/13_patch \
	    REPORT_DIR=$(PATCH_BAD_BUILD)/reports ECO_EDITS=$(PATCH_BAD_BUILD)/edits.tcl \
	    ECO_RELEASED_CHAINS=$(RELEASE_BUILD)/reports/6_scan_stitch.chains.txt $(CORNER_LIBS) \
	    $(PNR_RUN) flow/bpa_top_eco/13_patch.tcl > $(PATCH_BAD_BUILD)/13_patch.log 2>&1; then \
	    echo "patch: the stage took a gated clock leaf"; exit 1; fi
	@grep 'FLW-0050' $(PATCH_BAD_BUILD)/13_patch.log || { tail -5 $(PATCH_BAD_BUILD)/13_patch.log; exit 1; }
	@echo "the patch stage refuses the gated leaf, as it must"

$(BUILD)/14_repair.placed.def: $(BUILD)/14_repair.odb flow/bpa_top_eco/placed_def.tcl
	STAGE_INPUT=$< STAGE_OUTPUT=$(BUILD)/14_repair.placed $(CORNER_LIBS) $(PNR_RUN) flow/bpa_top_eco/placed_def.tcl \
	    > $(BUILD)/logs/placed_def.log 2>&1 || { tail -20 $(BUILD)/logs/placed_def.log; exit 1; }

# the patched bench's geometry run, whose pulse at 1.5 bins a pixel must set the overrun flag once
ECO_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(LEVEL).json"))["bench"]["files"]))')
.PHONY: patched-geometries
patched-geometries: $(ECO_SOURCES)
	$(MAKE) --no-print-directory bench TEST=geometries SEED=1 XPROP_RTL='$(RTL_FILES)' \
	    BENCH_FILES='$(ECO_BENCH_FILES)' BENCH_BUILD=build/bench/$(LEVEL)
	@grep 'geometries:' build/bench/$(LEVEL)/geometries.1.log
