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
# a level may name its own script for the clock tree or the global route
CTS_TCL ?= flow/8_cts.tcl
GLOBAL_ROUTE_TCL ?= flow/9_global_route.tcl
export ADDITIONAL_GDS PNR_CTS_ARGS
BACKEND_KIT_VARIABLES = LIB_TYPICAL RC_RULES_SLOW RC_RULES_FAST RC_RULES_TYPICAL DIODE_CELL \
    FILL_CELLS HOLD_CELL_PATTERNS CELL_GDS LAYOUT_TECH PNR_CTS_ARGS SDC_MODES ADDITIONAL_GDS

-include $(LEVEL_DIR)/backend.mk
BACKEND_VARIABLES := $(call settings_in,$(wildcard $(LEVEL_DIR)/backend.mk))
backend_settings = $(filter $(addsuffix _%,$(1)),$(BACKEND_VARIABLES))

VIEWS = $(BUILD)/views
BACKEND_COMMON = $(FLOW_COMMON) flow/report_stage.tcl $(SDC_MODES)

.PHONY: cts global_route detail_route route finish gds views picture

# clock tree
$(BUILD)/8_cts.sum: $(BUILD)/7_detail_place.odb $(CTS_TCL) $(BACKEND_COMMON) FORCE
	$(call stamp,$(KIT_VARIABLES) $(BACKEND_KIT_VARIABLES) $(call backend_settings,CTS) CLOCK_NAME)

$(BUILD)/8_cts.odb $(BUILD)/8_cts.def &: $(BUILD)/8_cts.sum
	$(call layout_stage,8_cts,$(BUILD)/7_detail_place.odb,$(CTS_TCL))

# global route and antenna repair
$(BUILD)/9_global_route.sum: $(BUILD)/8_cts.odb $(GLOBAL_ROUTE_TCL) $(BACKEND_COMMON) FORCE
	$(call stamp,$(KIT_VARIABLES) $(BACKEND_KIT_VARIABLES) $(call backend_settings,ROUTE) CLOCK_NAME)

$(BUILD)/9_global_route.odb $(BUILD)/9_global_route.def &: $(BUILD)/9_global_route.sum
	$(call layout_stage,9_global_route,$(BUILD)/8_cts.odb,$(GLOBAL_ROUTE_TCL))

# detailed route
$(BUILD)/10_detail_route.sum: $(BUILD)/9_global_route.odb flow/10_detail_route.tcl $(BACKEND_COMMON) FORCE
	$(call stamp,$(KIT_VARIABLES) $(BACKEND_KIT_VARIABLES) $(call backend_settings,ROUTE) CLOCK_NAME)

$(BUILD)/10_detail_route.odb $(BUILD)/10_detail_route.def &: $(BUILD)/10_detail_route.sum
	$(call layout_stage,10_detail_route,$(BUILD)/9_global_route.odb)

# fill and final database
$(BUILD)/11_finish.sum: $(BUILD)/10_detail_route.odb flow/11_finish.tcl $(BACKEND_COMMON) FORCE
	$(call stamp,$(KIT_VARIABLES) $(BACKEND_KIT_VARIABLES) $(call backend_settings,FINISH) CLOCK_NAME)

$(BUILD)/11_finish.odb $(BUILD)/11_finish.def $(BUILD)/11_finish.slow.spef $(BUILD)/11_finish.fast.spef &: \
    $(BUILD)/11_finish.sum
	$(call layout_stage,11_finish,$(BUILD)/10_detail_route.odb)

# layout, merged with the kit's cells
$(VIEWS)/gds.sum: $(BUILD)/11_finish.def flow/gds.py $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(CELL_GDS) \
    $(ADDITIONAL_GDS) $(LAYOUT_TECH) FORCE
	$(call stamp,DESIGN_NAME)

$(VIEWS)/$(DESIGN_NAME).gds: $(VIEWS)/gds.sum
	@mkdir -p $(BUILD)/logs
	GDS_INPUT=$(BUILD)/11_finish.def GDS_OUTPUT=$@ $(PYTHON_EXE) flow/gds.py > $(BUILD)/logs/gds.log 2>&1 \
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
$(VIEWS)/$(1).sum: $(BUILD)/11_finish.odb flow/views.tcl $(SDC_FILE) $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
    $(view_lib_$(1)) $(view_rc_$(1)) $(ADDITIONAL_LIBS) $(view_blocks_$(1)) FORCE
	$$(call stamp,$(KIT_VARIABLES) $(BACKEND_KIT_VARIABLES) CLOCK_NAME)

$(VIEWS)/$(call view_name,$(1)).lib $(VIEWS)/$(call view_name,$(1)).spef $(call view_abstract,$(1)) &: $(VIEWS)/$(1).sum
	@mkdir -p $(BUILD)/logs $(REPORT_DIR)
	STAGE_INPUT=$(BUILD)/11_finish.odb STAGE_OUTPUT=$(VIEWS)/$(call view_name,$(1)) VIEW_CORNER=$(1) \
	    VIEW_LIB=$(view_lib_$(1)) VIEW_RC_RULES=$(view_rc_$(1)) VIEW_ABSTRACT=$(if $(call view_abstract,$(1)),1,0) \
	    ADDITIONAL_LIBS='$(strip $(ADDITIONAL_LIBS) $(view_blocks_$(1)))' \
	    $(PNR_RUN) flow/views.tcl > $(BUILD)/logs/views_$(1).log 2>&1 \
	    || { tail -20 $(BUILD)/logs/views_$(1).log; exit 1; }
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rules,$(corner))))

cts: $(BUILD)/8_cts.odb
global_route: $(BUILD)/9_global_route.odb
detail_route: $(BUILD)/10_detail_route.odb
route: detail_route
finish: $(BUILD)/11_finish.odb
gds: $(VIEWS)/$(DESIGN_NAME).gds
views: gds $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(call view_name,$(corner)).lib)

# layout picture for the documents, from the final DEF
PICTURE_WIDTH ?= 640
doc/$(DESIGN_NAME).png: $(BUILD)/11_finish.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/picture.log; exit 1; }

picture: doc/$(DESIGN_NAME).png
