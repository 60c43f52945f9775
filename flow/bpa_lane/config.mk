export DESIGN_NAME = bpa_lane
export SDC_FILE = constraints/bpa_lane_func.sdc
export SDC_MODES = constraints/bpa_lane_func.sdc constraints/bpa_lane_shift.sdc

# floorplan
# the die, the core and every pin are release 1.0's, so that the lane drops in for it. The die is 1,620
# sites wide, so that lanes at the top's pitch of 1,685 sites leave 29.9 um between them, and the core
# of 99 rows was sized for 50% from release 1.0's cells
export FLOORPLAN_DIE_AREA = 0 0 745.2 280.16
export FLOORPLAN_CORE_AREA = 5.52 5.44 739.68 274.72
export FLOORPLAN_PIN_TABLE = $(LEVEL_DIR)/pins.tsv
FLOORPLAN_PREREQUISITES = $(FLOORPLAN_PIN_TABLE) flow/pin_table.tcl

# layers
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# power grid
export PDN_STRAP_WIDTH = 1.6
export PDN_STRAP_PITCH = 54.4
export PDN_STRAP_OFFSET = 13.6

# scan
# two chains, both on core_clk, by index of scan_in and scan_out
export SCAN_CHAINS = 0:core_clk 1:core_clk

# placement
export PLACE_DENSITY = 0.60
export SCAN_BAND_ROWS = 4

# repair
# long port nets to the pins are the only ones that reach across the lane
export DETAIL_MAX_WIRE = 800
# the request outputs leave their flops through a buf_4, which gives them 0.1 ns more than the smallest buffer
export DETAIL_OUTPUT_BUFFER = sky130_fd_sc_hd__buf_4

# clocks of the level, for the equivalence check
export EQUIV_CLOCKS = core_clk
