export SDC_MODES = constraints/bpa_top_func.sdc constraints/bpa_top_shift.sdc

# reset tree
# the synchronized core reset gets a tree of its own, built from the placed sinks before the clock tree and
# kept out of every later repair; the lanes' reset budget of 6.5 ns rests on its arrival target
PRE_CTS_STAGE = 7_reset_tree
export RESET_TRUNK_BUFFER = sky130_fd_sc_hd__buf_16
export RESET_TAP_BUFFER = sky130_fd_sc_hd__buf_12
export RESET_LEAF_BUFFER = sky130_fd_sc_hd__buf_6
export RESET_REPEATER_SPACING = 600
export RESET_BRANCH_SPACING = 300
export RESET_CLUSTER_SINKS = 24
export RESET_CLUSTER_SPAN = 150
export RESET_NODE_FANOUT = 6
export RESET_MAX_ARRIVAL = 5.5

$(BUILD)/7_reset_tree.sum: $(BUILD)/7_detail_place.odb flow/bpa_top/reset_tree.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(KIT_VARIABLES) $(call backend_settings,RESET))

$(BUILD)/7_reset_tree.odb $(BUILD)/7_reset_tree.def &: $(BUILD)/7_reset_tree.sum
	$(call layout_stage,7_reset_tree,$(BUILD)/7_detail_place.odb,flow/bpa_top/reset_tree.tcl)

.PHONY: reset_tree
reset_tree: $(BUILD)/7_reset_tree.odb

# clock tree
# the tree builder reads each lane's own insertion from its timing view and drives the lane's clock pin that
# much earlier, and it balances each gated macro clock pin through its gate with the lanes' flops and the
# top's registers
export CLOCK_NAME = core_clk
export CTS_ROOT_BUFFER = sky130_fd_sc_hd__clkbuf_16
export CTS_BUFFERS = sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8
# the tree builder keeps about 0.45 ns of this bound back for legalization and routing. At 0.25 ns it padded
# every branch toward the slowest, and its insertion then followed small changes of placement, from 4.56 to
# 5.07 ns over three layouts, where 0.4 ns gave 3.98 to 3.99 ns on the same layouts
export CTS_MAX_SKEW = 0.4
# sign-off holds clock pins to 150 ps at the typical corner; a bound of 0.25 ns at the slow corner gave
# 158 ps there on leaf nets, and 0.22 ns held every pin
export CTS_MAX_SLEW = 0.22
# at 10.0 ns one build joined the root to its two branches by 800 um of wire, at 0.59 ns of slew at the slow
# corner, so no wire of the tree runs longer than this
export CTS_BUFFER_DISTANCE = 700
# at release 1.0 the tree drove each lane's clock pin 0.2 ns earlier than the lane's insertion asked for,
# and a clkbuf_8 beside the pin made that up; at release 1.2 the tree meets the lanes' views within
# 0.07 ns, the buffer's 0.33 ns put the lanes' flops 0.27 ns after the top's mean and the skew across both
# levels at 0.704 ns, so no buffer is inserted
export CTS_LANE_BUFFER =

# the top's tree and global route repair each mode with its own constraints
CTS_TCL = flow/bpa_top/8_cts.tcl
GLOBAL_ROUTE_TCL = flow/bpa_top/9_global_route.tcl
# its repair ends with the control logic sized for a tap again
$(BUILD)/9_global_route.sum: flow/tap_sizing.tcl

# repair after the tree
# sign-off's extraction put three pins of the scan enable's tree at 0.517 ns where the flow's read under
# 0.5 ns, so the electrical repair aims a fifth under the limit
export REPAIR_SLEW_MARGIN = 20
# sign-off's extraction read 0.509 ns on a net that the ECO stage's own read at 0.499 ns, so the stage counts slew
# misses against 0.48 ns, 4% under the SDC's limit, and repairs them with the margin above
export ECO_SLEW_LIMIT = 0.48
# at 10.0 ns repair keeps setup margin in hand at each stage, since routing takes some of it and flat setup
# must keep 0.10 ns
export CTS_SETUP_MARGIN = 0.5
export CTS_HOLD_MARGIN = 0.1

# routing
export ROUTE_LAYER_ADJUSTMENTS = met1 0.15 met2 0.05 met3 0.05 met4 0 met5 0
export ROUTE_SETUP_MARGIN = 0.5
export ROUTE_HOLD_MARGIN = 0.1
export ROUTE_ANTENNA_MARGIN = 30
export ROUTE_CONGESTION_ITERATIONS = 100
export ROUTE_DETAIL_ITERATIONS = 64

# the post-route ECO repairs setup to this margin
ECO_SETUP_MARGIN = 0.15

# layout
# the lane's layout and the kit's SRAM are merged into the top's GDS
ADDITIONAL_GDS = $(LANE_VIEWS)/bpa_lane.gds $(SRAM_DIR)/gds/$(SRAM_MASTER).gds

# flat timing of both levels
# the specification's limits on clock insertion, skew and the share of hold cells, and release 1.5's goal
# on setup, which leaves a later ECO room
FLAT_MAX_INSERTION ?= 6.0
FLAT_MAX_SKEW ?= 0.7
FLAT_MAX_HOLD_SHARE ?= 8
FLAT_MIN_SETUP ?= 0.10
# the lane's budgets keep this much above what the assembled top delivers, on the late side
LANE_BUDGET_SPARE = 0.3
export FLAT_MAX_INSERTION FLAT_MAX_SKEW FLAT_MAX_HOLD_SHARE FLAT_MIN_SETUP
export FLAT_SRAM_PINS = *u_macro/addr0* *u_macro/addr1* *u_macro/wmask0*
export FLAT_TOP_NETLIST = $(BUILD)/$(FINAL_STAGE).v
export FLAT_TOP_SPEF_SLOW = $(BUILD)/$(FINAL_STAGE).slow.spef
export FLAT_TOP_SPEF_FAST = $(BUILD)/$(FINAL_STAGE).fast.spef
export FLAT_LANE_NETLIST = $(LANE_VIEWS)/bpa_lane.v
export FLAT_LANE_SPEF_SLOW = $(LANE_VIEWS)/bpa_lane_ss_100C_1v60.spef
export FLAT_LANE_SPEF_FAST = $(LANE_VIEWS)/bpa_lane_ff_n40C_1v95.spef
# the lane's port budgets are read from its functional constraints
export FLAT_LANE_SDC = constraints/bpa_lane_func.sdc
FLAT_RUN ?= release-1.5
FLAT_ENVIRONMENT ?=
FLAT_MODES = $(foreach sdc,$(SDC_MODES),$(lastword $(subst _, ,$(basename $(notdir $(sdc))))))
# the reports of flat timing, apart for the 80 MHz grade
FLAT_REPORTS ?= $(REPORT_DIR)
FLAT_CLOCK_REPORT ?= doc/clock_report_1.5.rst
FLAT_RESET_REPORT ?= doc/reset_report.rst

.PHONY: flat-timing flat-timing-80
# the 80 MHz grade: flat timing of the same layout at 12.5 ns, every check as at 10.0 ns, its reports apart
FLAT_80_REPORTS = $(REPORT_DIR)/grade_80
flat-timing-80:
	@mkdir -p $(FLAT_80_REPORTS)
	$(MAKE) --no-print-directory flat-timing FLAT_ENVIRONMENT=CORE_PERIOD=12.5 FLAT_REPORTS=$(FLAT_80_REPORTS) \
	    FLAT_RUN=$(FLAT_RUN)-80mhz FLAT_CLOCK_REPORT=$(FLAT_80_REPORTS)/clock_report.rst \
	    FLAT_RESET_REPORT=$(FLAT_80_REPORTS)/reset_report.rst

$(BUILD)/$(FINAL_STAGE).v: $(BUILD)/$(FINAL_STAGE).odb flow/bpa_top/netlist.tcl
	STAGE_INPUT=$< STAGE_OUTPUT=$(BUILD)/$(FINAL_STAGE) $(CORNER_LIBS) $(PNR_RUN) flow/bpa_top/netlist.tcl \
	    > $(BUILD)/logs/netlist.log 2>&1 || { tail -20 $(BUILD)/logs/netlist.log; exit 1; }

flat-timing: $(BUILD)/$(FINAL_STAGE).v $(FLAT_TOP_SPEF_SLOW) $(FLAT_TOP_SPEF_FAST) $(FLAT_LANE_NETLIST) \
    $(FLAT_LANE_SPEF_SLOW) $(FLAT_LANE_SPEF_FAST) $(FLAT_LANE_SDC) flow/bpa_top/flat_timing.tcl \
    scripts/clock_report.py scripts/lane_budgets.py scripts/reset_report.py
	@mkdir -p $(FLAT_REPORTS)
	@status=0; for sdc in $(SDC_MODES); do \
	    mode=$$(basename $$sdc .sdc); mode=$${mode##*_}; \
	    $(FLAT_ENVIRONMENT) REPORT_DIR=$(FLAT_REPORTS) FLAT_SDC=$$sdc FLAT_MODE=$$mode $(PNR_RUN) flow/bpa_top/flat_timing.tcl \
	        > $(FLAT_REPORTS)/flat_timing.$$mode.log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL|[0-9]+ failed)|ERROR|Error' $(FLAT_REPORTS)/flat_timing.$$mode.log; \
	done; \
	python3 scripts/clock_report.py --run $(FLAT_RUN) --level $(LEVEL) --output $(FLAT_CLOCK_REPORT) \
	    $(foreach mode,$(FLAT_MODES),--figures $(mode) $(FLAT_REPORTS)/flat_timing.$(mode).clock_figures.txt) \
	    || status=1; \
	python3 scripts/lane_budgets.py --spare $(LANE_BUDGET_SPARE) --output $(FLAT_REPORTS)/lane_budgets.rst \
	    $(FLAT_REPORTS)/flat_timing.func.lane_budgets.txt || status=1; \
	python3 scripts/reset_report.py --run $(FLAT_RUN) --limit $(RESET_MAX_ARRIVAL) --output $(FLAT_RESET_REPORT) \
	    $(FLAT_REPORTS)/flat_timing.func.reset_figures.txt || status=1; \
	exit $$status

# the reset report must refuse figures whose reset reaches a lane after the tree's target, and a
# removal check that fails
.PHONY: reset-report-fails
reset-report-fails: tests/cases/reset_figures_late.txt scripts/reset_report.py
	@mkdir -p $(REPORT_DIR)
	@if python3 scripts/reset_report.py --run damaged --limit $(RESET_MAX_ARRIVAL) \
	    --output $(REPORT_DIR)/reset_report_late.rst $< > $(REPORT_DIR)/reset_report_late.txt 2>&1; then \
	    echo "reset report passed a late reset"; exit 1; fi
	@grep -q 'FAIL reset arrival u_lane3' $(REPORT_DIR)/reset_report_late.txt \
	    || { echo "reset report missed the late lane pin"; cat $(REPORT_DIR)/reset_report_late.txt; exit 1; }
	@grep -q 'FAIL reset removal tree' $(REPORT_DIR)/reset_report_late.txt \
	    || { echo "reset report missed the failed removal"; cat $(REPORT_DIR)/reset_report_late.txt; exit 1; }
	@cat $(REPORT_DIR)/reset_report_late.txt
	@echo "the reset report refuses a late reset and a failed removal, as it must"

# the clock report must refuse figures with a value cut off, a lane's sinks missing and SRAM clock pins
# without a gate of their own (the damaged figures are release 1.2's, whose macro clocks are ungated), the budget table
# a group that lost its figure, and the budget check the figures of a release 1.2 build whose released core
# reset reached the lanes 0.191 ns after their budget, and those of a release 1.5 build whose request outputs
# kept 0.271 ns above what the top needed
.PHONY: clock-report-fails
clock-report-fails: tests/cases/clock_figures_bad.txt tests/cases/lane_budgets_bad.txt \
    tests/cases/lane_budgets_spare_short.txt
	@mkdir -p $(REPORT_DIR)
	@rm -f $(REPORT_DIR)/clock_report_bad.rst $(REPORT_DIR)/lane_budgets_bad.rst
	@if python3 scripts/clock_report.py --run damaged --output $(REPORT_DIR)/clock_report_bad.rst \
	    --figures func $< > $(REPORT_DIR)/clock_report_bad.txt 2>&1; then \
	    echo "clock report written from damaged figures"; exit 1; fi
	@if python3 scripts/lane_budgets.py --output $(REPORT_DIR)/lane_budgets_bad.rst $(word 2,$^) \
	    > $(REPORT_DIR)/lane_budgets_bad.txt 2>&1; then \
	    echo "budget table written from damaged figures"; exit 1; fi
	@test ! -e $(REPORT_DIR)/clock_report_bad.rst || { echo "clock report left a file behind"; exit 1; }
	@test ! -e $(REPORT_DIR)/lane_budgets_bad.rst || { echo "budget table left a file behind"; exit 1; }
	@grep -q 'unparsed line' $(REPORT_DIR)/clock_report_bad.txt \
	    || { echo "clock report missed the cut value"; cat $(REPORT_DIR)/clock_report_bad.txt; exit 1; }
	@grep -q 'missing figure.* u_lane2 ' $(REPORT_DIR)/clock_report_bad.txt \
	    || { echo "clock report missed the lost sinks"; cat $(REPORT_DIR)/clock_report_bad.txt; exit 1; }
	@grep -q 'missing figure.* u_acc_bank0.u_macro/clk0 gate_late' $(REPORT_DIR)/clock_report_bad.txt \
	    || { echo "clock report missed the ungated macro pins"; cat $(REPORT_DIR)/clock_report_bad.txt; exit 1; }
	@grep -q 'missing figure.* margin' $(REPORT_DIR)/lane_budgets_bad.txt \
	    || { echo "budget table missed the lost margin"; cat $(REPORT_DIR)/lane_budgets_bad.txt; exit 1; }
	@if python3 scripts/lane_budgets.py --output $(REPORT_DIR)/lane_budgets_late.rst \
	    tests/cases/lane_budgets_reset_late.txt > $(REPORT_DIR)/lane_budgets_late.txt 2>&1; then \
	    echo "budget check passed a lost margin"; exit 1; fi
	@grep -q 'FAIL lane budget input max core_rst_n' $(REPORT_DIR)/lane_budgets_late.txt \
	    || { echo "budget check missed the late reset"; cat $(REPORT_DIR)/lane_budgets_late.txt; exit 1; }
	@if python3 scripts/lane_budgets.py --spare $(LANE_BUDGET_SPARE) --output $(REPORT_DIR)/lane_budgets_short.rst \
	    tests/cases/lane_budgets_spare_short.txt > $(REPORT_DIR)/lane_budgets_short.txt 2>&1; then \
	    echo "budget check passed a margin under the spare"; exit 1; fi
	@grep -q 'FAIL lane budget output max gq_valid,gq_bin\[\*\],gq_lo,gq_hi: margin 0.271' $(REPORT_DIR)/lane_budgets_short.txt \
	    || { echo "budget check missed the short request margin"; cat $(REPORT_DIR)/lane_budgets_short.txt; exit 1; }
	@cat $(REPORT_DIR)/clock_report_bad.txt $(REPORT_DIR)/lane_budgets_bad.txt $(REPORT_DIR)/lane_budgets_late.txt \
	    $(REPORT_DIR)/lane_budgets_short.txt
	@echo "both generators refuse the damaged figures, and the budget check a lost margin and a short spare, as they must"

# flat timing must refuse a top in which one SRAM clock pin takes the clock ahead of its gate
SRAM_GATE_BAD_BUILD = $(BUILD)/sram_gate_bad
.PHONY: sram-gates-fails
sram-gates-fails: $(BUILD)/$(FINAL_STAGE).v tests/cases/sram_gate_bypassed.py flow/bpa_top/flat_timing.tcl
	@mkdir -p $(SRAM_GATE_BAD_BUILD)
	python3 tests/cases/sram_gate_bypassed.py $< $(SRAM_GATE_BAD_BUILD)/bad.v
	@if FLAT_TOP_NETLIST=$(SRAM_GATE_BAD_BUILD)/bad.v FLAT_SDC=$(firstword $(SDC_MODES)) FLAT_MODE=func \
	    REPORT_DIR=$(SRAM_GATE_BAD_BUILD) $(PNR_RUN) flow/bpa_top/flat_timing.tcl \
	    > $(SRAM_GATE_BAD_BUILD)/flat_timing.txt 2>&1; then echo "flat timing passed an ungated macro pin"; exit 1; fi
	@grep -q '^FAIL sram clock gate u_acc_bank0.u_macro/clk0:' $(SRAM_GATE_BAD_BUILD)/flat_timing.txt \
	    || { echo "flat timing missed the ungated pin"; tail -20 $(SRAM_GATE_BAD_BUILD)/flat_timing.txt; exit 1; }
	@grep '^FAIL' $(SRAM_GATE_BAD_BUILD)/flat_timing.txt
	@echo "flat timing fails the ungated macro pin, as it must"

# revision field
# the landing geometry of its bits is drawn around the detailed route
PRE_DETAIL_ROUTE_TCL = flow/bpa_top/revision_route.tcl
POST_DETAIL_ROUTE_TCL = flow/bpa_top/revision_wires.tcl
include flow/revision.mk
