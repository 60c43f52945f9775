export DESIGN_NAME = bpa_lane
export SDC_FILE = constraints/bpa_lane_func.sdc
export SDC_MODES = constraints/bpa_lane_func.sdc constraints/bpa_lane_shift.sdc

# floorplan
# the die is 1,620 sites wide, so that lanes at the top's pitch of 1,685 sites leave 29.9 um between them;
# the core height follows from the cells, the scan flops they become and the taps, at the utilization
export FLOORPLAN_DIE_SITES = 1620
export FLOORPLAN_MARGIN_SITES = 12
export FLOORPLAN_MARGIN_ROWS = 2
export FLOORPLAN_UTILIZATION = 50
export FLOORPLAN_ACC_SRAM_LEF = $(SRAM_DIR)/lef/$(SRAM_MASTER).lef
export FLOORPLAN_PIN_LAYERS = met3 met2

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

# clocks of the level, for the equivalence check
export EQUIV_CLOCKS = core_clk
