# kit, for the stages after placement
# sky130A's extraction rules come from its Calibre-fitted sets, slow with maximum RC and fast with minimum
export LIB_TYPICAL = $(LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
export RC_RULES_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane
export RC_RULES_SLOW = $(RC_RULES_DIR)/rules.openrcx.sky130A.max.calibre
export RC_RULES_FAST = $(RC_RULES_DIR)/rules.openrcx.sky130A.min.calibre
export RC_RULES_TYPICAL = $(RC_RULES_DIR)/rules.openrcx.sky130A.nom.calibre
export DIODE_CELL = sky130_fd_sc_hd__diode_2
export FILL_CELLS = sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
export HOLD_CELL_PATTERNS = *__dlygate* *__dlymetal* *__clkdlybuf* hold*
export CELL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
export LAYOUT_TECH = $(PLATFORM_DIR)/sky130hd.lyt
ADDITIONAL_GDS ?=
PNR_CTS_ARGS ?=
# a level may name its own script for the clock tree or the global route, and a stage of its own that
# the clock tree starts from
CTS_TCL ?= flow/8_cts.tcl
PRE_CTS_STAGE ?= 7_detail_place
GLOBAL_ROUTE_TCL ?= flow/9_global_route.tcl
export ADDITIONAL_GDS PNR_CTS_ARGS
BACKEND_KIT_VARIABLES = LIB_TYPICAL RC_RULES_SLOW RC_RULES_FAST RC_RULES_TYPICAL DIODE_CELL \
    FILL_CELLS HOLD_CELL_PATTERNS CELL_GDS LAYOUT_TECH PNR_CTS_ARGS SDC_MODES ADDITIONAL_GDS

# the stage whose database is signed off and handed over
FINAL_STAGE = 12_eco
FINAL_DB = $(BUILD)/$(FINAL_STAGE).odb

-include $(LEVEL_DIR)/backend.mk
BACKEND_VARIABLES := $(call settings_in,$(wildcard $(LEVEL_DIR)/backend.mk))
backend_settings = $(filter $(addsuffix _%,$(1)),$(BACKEND_VARIABLES))

VIEWS = $(BUILD)/views
BACKEND_COMMON = $(FLOW_COMMON) flow/report_stage.tcl $(SDC_MODES)

.PHONY: cts global_route detail_route route finish eco gds views picture

# clock tree
$(BUILD)/8_cts.sum: $(BUILD)/$(PRE_CTS_STAGE).odb $(CTS_TCL) $(BACKEND_COMMON) FORCE
	$(call stamp,$(KIT_VARIABLES) $(BACKEND_KIT_VARIABLES) $(call backend_settings,CTS) CLOCK_NAME)

$(BUILD)/8_cts.odb $(BUILD)/8_cts.def &: $(BUILD)/8_cts.sum
	$(call layout_stage,8_cts,$(BUILD)/$(PRE_CTS_STAGE).odb,$(CTS_TCL))

# global route and antenna repair
$(BUILD)/9_global_route.sum: $(BUILD)/8_cts.odb $(GLOBAL_ROUTE_TCL) $(BACKEND_COMMON) FORCE
	$(call stamp,$(KIT_VARIABLES) $(BACKEND_KIT_VARIABLES) $(call backend_settings,ROUTE) CLOCK_NAME)

$(BUILD)/9_global_route.odb $(BUILD)/9_global_route.def &: $(BUILD)/9_global_route.sum
	$(call layout_stage,9_global_route,$(BUILD)/8_cts.odb,$(GLOBAL_ROUTE_TCL))

# detailed route
# a level may name a script for just before the detailed route and one for just after it
PRE_DETAIL_ROUTE_TCL ?=
POST_DETAIL_ROUTE_TCL ?=
export PRE_DETAIL_ROUTE_TCL POST_DETAIL_ROUTE_TCL
$(BUILD)/10_detail_route.sum: $(BUILD)/9_global_route.odb flow/10_detail_route.tcl $(PRE_DETAIL_ROUTE_TCL) \
    $(POST_DETAIL_ROUTE_TCL) $(BACKEND_COMMON) FORCE
	$(call stamp,$(KIT_VARIABLES) $(BACKEND_KIT_VARIABLES) $(call backend_settings,ROUTE) CLOCK_NAME)

$(BUILD)/10_detail_route.odb $(BUILD)/10_detail_route.def &: $(BUILD)/10_detail_route.sum
	$(call layout_stage,10_detail_route,$(BUILD)/9_global_route.odb)

# fill and final database
$(BUILD)/11_finish.sum: $(BUILD)/10_detail_route.odb flow/11_finish.tcl $(BACKEND_COMMON) FORCE
	$(call stamp,$(KIT_VARIABLES) $(BACKEND_KIT_VARIABLES) $(call backend_settings,FINISH) CLOCK_NAME)

$(BUILD)/11_finish.odb $(BUILD)/11_finish.def $(BUILD)/11_finish.slow.spef $(BUILD)/11_finish.fast.spef &: \
    $(BUILD)/11_finish.sum
	$(call layout_stage,11_finish,$(BUILD)/10_detail_route.odb)

# post-route ECO
# setup, hold, slew and capacitance repair on the routed database with incremental routing, and with
# nothing to fix the outputs are copies of the inputs
ECO_SETUP_MARGIN ?= 0
ECO_HOLD_MARGIN ?= 0
export ECO_SETUP_MARGIN ECO_HOLD_MARGIN
$(BUILD)/12_eco.sum: $(BUILD)/11_finish.odb flow/12_eco.tcl $(PRE_DETAIL_ROUTE_TCL) $(POST_DETAIL_ROUTE_TCL) \
    $(BACKEND_COMMON) FORCE
	$(call stamp,$(KIT_VARIABLES) $(BACKEND_KIT_VARIABLES) $(call backend_settings,ROUTE REPAIR) CLOCK_NAME \
	    ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SLEW_LIMIT)

$(BUILD)/12_eco.odb $(BUILD)/12_eco.def $(BUILD)/12_eco.slow.spef $(BUILD)/12_eco.fast.spef &: $(BUILD)/12_eco.sum
	$(call layout_stage,12_eco,$(BUILD)/11_finish.odb)

# the ECO on a copy of the routed database, asked for a hold margin that the layout does not have
ECO_EXERCISE_BUILD = $(BUILD)/eco_exercise
ECO_EXERCISE_HOLD_MARGIN = 0.2
eco_exercise = @mkdir -p $(ECO_EXERCISE_BUILD)/$(1)/reports; \
	cp $(BUILD)/11_finish.odb $(BUILD)/11_finish.def $(BUILD)/11_finish.slow.spef $(BUILD)/11_finish.fast.spef \
	    $(ECO_EXERCISE_BUILD)/$(1)/; \
	STAGE_INPUT=$(ECO_EXERCISE_BUILD)/$(1)/11_finish.odb STAGE_OUTPUT=$(ECO_EXERCISE_BUILD)/$(1)/12_eco \
	    REPORT_DIR=$(ECO_EXERCISE_BUILD)/$(1)/reports $(2) $(CORNER_LIBS) $(PNR_RUN) flow/12_eco.tcl \
	    > $(ECO_EXERCISE_BUILD)/$(1)/12_eco.log 2>&1
.PHONY: eco-exercise
eco-exercise: $(BUILD)/11_finish.odb
	$(call eco_exercise,hold,ECO_HOLD_MARGIN=$(ECO_EXERCISE_HOLD_MARGIN) ECO_SETUP_MARGIN=0) \
	    || { tail -20 $(ECO_EXERCISE_BUILD)/hold/12_eco.log; exit 1; }
	@grep -E '^(to_fix|missed|instances_|nets_|after (slow|fast) func|after (router|antenna))' \
	    $(ECO_EXERCISE_BUILD)/hold/reports/12_eco.changes.txt
	@grep -qE '^instances_added [1-9]' $(ECO_EXERCISE_BUILD)/hold/reports/12_eco.changes.txt \
	    || { echo "eco: the hold margin added no cells"; exit 1; }

# layout, merged with the kit's cells
$(VIEWS)/gds.sum: $(BUILD)/$(FINAL_STAGE).def flow/gds.py $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(CELL_GDS) \
    $(ADDITIONAL_GDS) $(LAYOUT_TECH) FORCE
	$(call stamp,DESIGN_NAME)

$(VIEWS)/$(DESIGN_NAME).gds: $(VIEWS)/gds.sum
	@mkdir -p $(BUILD)/logs
	GDS_INPUT=$(BUILD)/$(FINAL_STAGE).def GDS_OUTPUT=$@ $(PYTHON_EXE) flow/gds.py > $(BUILD)/logs/gds.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/gds.log; exit 1; }

# hand-off views
# each corner's timing view is written in a session of its own with only that corner's library loaded,
# and the abstract and the netlist come with the slow corner
VIEW_CORNERS = slow fast typical
view_lib_slow = $(LIB_SLOW)
view_lib_fast = $(LIB_FAST)
view_lib_typical = $(LIB_TYPICAL)
# hardened blocks' views of the corner, read beside the level's own macros
view_blocks_slow = $(ADDITIONAL_LIBS_SLOW)
view_blocks_fast = $(ADDITIONAL_LIBS_FAST)
view_blocks_typical = $(ADDITIONAL_LIBS_TYPICAL)
view_rc_slow = $(RC_RULES_SLOW)
view_rc_fast = $(RC_RULES_FAST)
view_rc_typical = $(RC_RULES_TYPICAL)
view_name = $(DESIGN_NAME)_$(patsubst sky130_fd_sc_hd__%.lib,%,$(notdir $(view_lib_$(1))))
view_abstract = $(if $(filter slow,$(1)),$(VIEWS)/$(DESIGN_NAME).lef $(VIEWS)/$(DESIGN_NAME).v)

define view_rules
$(VIEWS)/$(1).sum: $(FINAL_DB) flow/views.tcl $(SDC_FILE) $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
    $(view_lib_$(1)) $(view_rc_$(1)) $(ADDITIONAL_LIBS) $(view_blocks_$(1)) FORCE
	$$(call stamp,$(KIT_VARIABLES) $(BACKEND_KIT_VARIABLES) CLOCK_NAME)

$(VIEWS)/$(call view_name,$(1)).lib $(VIEWS)/$(call view_name,$(1)).spef $(call view_abstract,$(1)) &: $(VIEWS)/$(1).sum
	@mkdir -p $(BUILD)/logs $(REPORT_DIR)
	STAGE_INPUT=$(FINAL_DB) STAGE_OUTPUT=$(VIEWS)/$(call view_name,$(1)) VIEW_CORNER=$(1) \
	    VIEW_LIB=$(view_lib_$(1)) VIEW_RC_RULES=$(view_rc_$(1)) VIEW_ABSTRACT=$(if $(call view_abstract,$(1)),1,0) \
	    ADDITIONAL_LIBS='$(strip $(ADDITIONAL_LIBS) $(view_blocks_$(1)))' \
	    $(PNR_RUN) flow/views.tcl > $(BUILD)/logs/views_$(1).log 2>&1 \
	    || { tail -20 $(BUILD)/logs/views_$(1).log; exit 1; }
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rules,$(corner))))

# hand-off constraints
# each mode's SDC is written from the routed database with plain numbers for the sign-off corners, and is
# read back on the views alone by the timing analyzer in a fresh session
HANDOFF_CORNERS = slow fast typical
upper = $(shell echo $(1) | tr a-z A-Z)
HANDOFF_TOLERANCE ?= 0.005
STA_RUN = sta -no_init -no_splash -exit
mode_of = $(lastword $(subst _, ,$(basename $(notdir $(1)))))
HANDOFF_MODES = $(foreach sdc,$(SDC_MODES),$(call mode_of,$(sdc)))
handoff_sdc = $(VIEWS)/$(DESIGN_NAME)_$(1)_$(patsubst sky130_fd_sc_hd__%.lib,%,$(notdir $(view_lib_$(2)))).sdc
readback_report = $(REPORT_DIR)/readback.$(1).$(2).txt
# the final stage reports the functional mode at the slow and fast corners only
readback_final = $(if $(filter slow fast,$(2)),$(if $(filter $(SDC_FILE),$(filter %_$(1).sdc,$(SDC_MODES))),$(REPORT_DIR)/$(FINAL_STAGE).summary.txt))

define handoff_rules
$(VIEWS)/handoff_$(1).sum: $(FINAL_DB) flow/handoff_sdc.tcl $(filter %_$(1).sdc,$(SDC_MODES)) $(TECH_LEF) $(SC_LEF) \
    $(ADDITIONAL_LEFS) $(ADDITIONAL_LIBS) $(LIB_SLOW) $(LIB_FAST) $(ADDITIONAL_LIBS_SLOW) $(ADDITIONAL_LIBS_FAST) \
    $(LIB_TYPICAL) $(ADDITIONAL_LIBS_TYPICAL) $(foreach corner,$(HANDOFF_CORNERS),$(VIEWS)/$(call view_name,$(corner)).spef) FORCE
	$$(call stamp,$(KIT_VARIABLES) $(BACKEND_KIT_VARIABLES) CLOCK_NAME HANDOFF_CORNERS)

$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sdc,$(1),$(corner))) &: $(VIEWS)/handoff_$(1).sum
	@mkdir -p $(BUILD)/logs $(REPORT_DIR)
	STAGE_INPUT=$(FINAL_DB) HANDOFF_MODE=$(1) HANDOFF_MODE_SDC=$(filter %_$(1).sdc,$(SDC_MODES)) \
	    HANDOFF_CORNERS='$(HANDOFF_CORNERS)' \
	    $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_OUTPUT_$(call upper,$(corner))=$(call handoff_sdc,$(1),$(corner)) \
	    HANDOFF_SPEF_$(call upper,$(corner))=$(VIEWS)/$(call view_name,$(corner)).spef) \
	    $(CORNER_LIBS) LIB_TYPICAL='$(strip $(LIB_TYPICAL) $(ADDITIONAL_LIBS_TYPICAL))' \
	    $(PNR_RUN) flow/handoff_sdc.tcl > $(BUILD)/logs/handoff_$(1).log 2>&1 \
	    || { tail -20 $(BUILD)/logs/handoff_$(1).log; exit 1; }

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call readback_rules,$(1),$(corner))))
endef

define readback_rules
$(call readback_report,$(1),$(2)): $(call handoff_sdc,$(1),$(2)) flow/sdc_readback.tcl $(VIEWS)/$(DESIGN_NAME).v \
    $(VIEWS)/$(call view_name,$(2)).spef
	@mkdir -p $(REPORT_DIR)
	READBACK_SDC=$(call handoff_sdc,$(1),$(2)) READBACK_REFERENCE=$(REPORT_DIR)/handoff.$(1).$(2).reference \
	    READBACK_LIBS='$(strip $(view_lib_$(2)) $(view_blocks_$(2)) $(ADDITIONAL_LIBS))' \
	    READBACK_NETLIST=$(VIEWS)/$(DESIGN_NAME).v READBACK_SPEF=$(VIEWS)/$(call view_name,$(2)).spef \
	    READBACK_MODE=$(1) READBACK_CORNER=$(2) READBACK_TOLERANCE=$(HANDOFF_TOLERANCE) \
	    READBACK_FINAL=$(call readback_final,$(1),$(2)) \
	    $(STA_RUN) flow/sdc_readback.tcl > $$@.log 2>&1 || { grep -E '^(FAIL|Error)' $$@.log; tail -5 $$@.log; exit 1; }
	grep -E '^(PASS|FAIL)' $$@.log > $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_rules,$(mode))))
HANDOFF_VIEWS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sdc,$(mode),$(corner))))
HANDOFF_READBACKS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call readback_report,$(mode),$(corner))))

.PHONY: handoff-sdc handoff-sdc-fails
handoff-sdc: $(HANDOFF_READBACKS)
	@cat $(HANDOFF_READBACKS)

# the read-back must fail on a hand-off SDC that lost its outputs' setup budgets, or whose first output
# takes a budget longer than its clock period
HANDOFF_BAD_CASES = outputs_dropped one_output_late
HANDOFF_BAD_BUILD = $(BUILD)/handoff_bad
handoff-sdc-fails: $(call handoff_sdc,func,slow) $(call readback_report,func,slow)
	@mkdir -p $(HANDOFF_BAD_BUILD)
	@for case in $(HANDOFF_BAD_CASES); do \
	    sed -f tests/cases/handoff_sdc_$$case.sed $(call handoff_sdc,func,slow) > $(HANDOFF_BAD_BUILD)/$$case.sdc; \
	    if cmp -s $(call handoff_sdc,func,slow) $(HANDOFF_BAD_BUILD)/$$case.sdc; then \
	        echo "handoff: the $$case edit changed nothing"; exit 1; fi; \
	    if READBACK_SDC=$(HANDOFF_BAD_BUILD)/$$case.sdc READBACK_REFERENCE=$(REPORT_DIR)/handoff.func.slow.reference \
	        READBACK_LIBS='$(strip $(view_lib_slow) $(view_blocks_slow) $(ADDITIONAL_LIBS))' \
	        READBACK_NETLIST=$(VIEWS)/$(DESIGN_NAME).v READBACK_SPEF=$(VIEWS)/$(call view_name,slow).spef \
	        READBACK_MODE=func READBACK_CORNER=slow READBACK_TOLERANCE=$(HANDOFF_TOLERANCE) READBACK_FINAL= \
	        $(STA_RUN) flow/sdc_readback.tcl > $(HANDOFF_BAD_BUILD)/$$case.log 2>&1; then \
	        echo "handoff: the read-back passed the $$case case"; exit 1; fi; \
	    echo "== $$case"; grep '^FAIL' $(HANDOFF_BAD_BUILD)/$$case.log || { tail -5 $(HANDOFF_BAD_BUILD)/$$case.log; exit 1; }; \
	done

cts: $(BUILD)/8_cts.odb
global_route: $(BUILD)/9_global_route.odb
detail_route: $(BUILD)/10_detail_route.odb
route: detail_route
finish: $(BUILD)/11_finish.odb
eco: $(FINAL_DB)
gds: $(VIEWS)/$(DESIGN_NAME).gds
views: gds $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(call view_name,$(corner)).lib) $(HANDOFF_READBACKS)

# layout picture for the documents, from the final DEF
PICTURE_WIDTH ?= 640
doc/$(DESIGN_NAME).png: $(BUILD)/$(FINAL_STAGE).def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/picture.log; exit 1; }

picture: doc/$(DESIGN_NAME).png
