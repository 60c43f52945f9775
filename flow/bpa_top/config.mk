export DESIGN_NAME = bpa_top
export PLATFORM = sky130hd

# views
# the lane is hardened on its own, and its flow writes the abstract and timing views that the top reads
LANE_VIEWS = build/bpa_lane/views
export LANE_LEF = $(LANE_VIEWS)/bpa_lane.lef
export LANE_LIB_SLOW = $(LANE_VIEWS)/bpa_lane_ss_100C_1v60.lib
export LANE_LIB_FAST = $(LANE_VIEWS)/bpa_lane_ff_n40C_1v95.lib
export SRAM_VIEWS = build/bpa_top/views
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef $(LANE_LEF)
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
export ADDITIONAL_LIBS_SLOW = $(LANE_LIB_SLOW)
export ADDITIONAL_LIBS_FAST = $(LANE_LIB_FAST)
ADDITIONAL_LIBS_TYPICAL = $(LANE_VIEWS)/bpa_lane_tt_025C_1v80.lib

# synthesis
export SYNTH_BLACKBOXES = bpa_lane
# at 10.0 ns the top's synthesis takes more effort, which shortens its paths where the layout misses the clock
export SYNTH_EFFORT = high
export SDC_FILE = constraints/bpa_top_func.sdc

# floorplan
export FLOORPLAN_TCL = flow/bpa_top/floorplan.tcl
# the die, the core and every pin are release 1.0's, so that the top drops in for it; the core was sized
# for 44% at 1.6:1 from release 1.0's cells and macros
export FLOORPLAN_DIE_AREA = 0 0 3488.18 2189.6
export FLOORPLAN_CORE_AREA = 10.12 10.88 3478.06 2178.72
export FLOORPLAN_PIN_TABLE = $(LEVEL_DIR)/pins.tsv
FLOORPLAN_PREREQUISITES = $(FLOORPLAN_PIN_TABLE) flow/pin_table.tcl
export MACRO_PITCH_SITES = 1685
export LANE_SRAM_GAP = 40
export SOUTH_BAND_SHARE = 0.30
export CROSSBAR_BAND_SHARE = 0.40

# power grid
export PDN_TCL = flow/bpa_top/pdn.tcl
export POST_PDN_TCL = flow/bpa_top/sram_drivers.tcl flow/bpa_top/sram_clock_gates.tcl

# layers
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5

# scan
# two chains of the core domain and one of the APB domain, by index of scan_in and scan_out; the lanes' own
# chains take indexes 0 to 7 through the RTL
export SCAN_CHAINS = 8:core_clk 9:core_clk 10:apb_clk
export SCAN_BAND_ROWS = 8
# no chain may begin or end on a synchronizer's first stage
export SCAN_END_FORBIDDEN = *.stage1$$*

# spare cells
# the units whose control logic has the closer spare grid, less the drain's pixel data registers
export SPARE_CONTROL_UNITS = u_registers u_sequencer u_apb u_drain
export SPARE_CONTROL_DATA = u_drain.capture_q u_drain.i_word_q u_drain.store_q u_drain.data_q

# placement
export PLACE_DENSITY = 0.35
# the revision field's tie cells are placed and fixed after the first placement
PLACED_CELL_SCRIPTS += flow/bpa_top/revision.tcl

# repair
# the longest nets cross the die from the line banks to the lanes and the south band
export DETAIL_MAX_WIRE = 800

# the lane's views come from its own flow, run without this level's settings
# the back end's settings are unset too, since a lane stage stamped with one of them from the environment
# would run again; ADDITIONAL_GDS is set before the level's back-end file is read
SYNTH_PREREQUISITES += $(LANE_LEF) $(LANE_LIB_SLOW) $(LANE_LIB_FAST)
$(LANE_LEF) $(LANE_LIB_SLOW) $(LANE_LIB_FAST) $(ADDITIONAL_LIBS_TYPICAL) $(LANE_VIEWS)/bpa_lane.v \
    $(LANE_VIEWS)/bpa_lane_ss_100C_1v60.spef \
    $(LANE_VIEWS)/bpa_lane_ff_n40C_1v95.spef &: FORCE
	env $(foreach variable,$(LEVEL_VARIABLES) $(BACKEND_VARIABLES) ADDITIONAL_GDS,-u $(variable)) \
	    $(MAKE) --no-print-directory LEVEL=bpa_lane views

# checks
CHECK_FLOORPLAN_DEF = $(BUILD)/7_detail_place.def

# clocks of the level, for the equivalence check
export EQUIV_CLOCKS = core_clk apb_clk
