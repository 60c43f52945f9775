# spare cells
# the specification's reach from any standard cell to the nearest cell of a spare group, in um
SPARE_REACH_bpa_top = 250
SPARE_REACH_bpa_lane = 120
export SPARE_REACH = $(SPARE_REACH_$(LEVEL))

# the closer reach among the control logic, where a level names its control units: the wire that the
# weakest register output there drives with its own loads and a group buffer's input within the slew limit
SPARE_CONTROL_REACH_bpa_top = 55
export SPARE_CONTROL_REACH = $(SPARE_CONTROL_REACH_$(LEVEL))
# the constraints' slew limit, to which the spare stage sizes the control logic's gates for a tap at that reach
export SPARE_TAP_SLEW = 0.5
# a control output that no drive of its kind lets meet the rule drives its loads through this buffer
export SPARE_TAP_BUFFER = sky130_fd_sc_hd__buf_4
# clock gates end the search for control logic, as registers and macros do
export SPARE_CLOCK_CELLS = *__dlclkp_* *__sdlclkp_*
# buffers, inverters and delay cells are passed by the search and left out of the control logic; clock
# buffers and inverters among them, since synthesis and repair also use them on data nets, and the search
# never enters the tree through a clock pin
export SPARE_REPEATER_CELLS = *__buf_* *__bufbuf_* *__bufinv_* *__inv_* *__clkbuf_* *__clkinv_* *__clkinvlp_* \
    *__dlygate* *__dlymetal* *__clkdlybuf*

# one group's cells by kind, master and count; the layout knows the kinds
# tie (its outputs tie every input) and flop (clock, scan and reset pins)
export SPARE_GROUP = inv:sky130_fd_sc_hd__inv_2:2 nand:sky130_fd_sc_hd__nand2_2:2 nor:sky130_fd_sc_hd__nor2_2:2 \
    aoi:sky130_fd_sc_hd__a21oi_2:1 oai:sky130_fd_sc_hd__o21ai_2:1 mux:sky130_fd_sc_hd__mux2_2:1 \
    xor:sky130_fd_sc_hd__xor2_2:1 buf:sky130_fd_sc_hd__buf_4:1 driver:sky130_fd_sc_hd__buf_8:1 \
    tie:sky130_fd_sc_hd__conb_1:1 flop:sky130_fd_sc_hd__sdfrtp_2:2

# the groups are placed with the scan chains, so a change here places them again
$(BUILD)/6_scan_stitch.sum: flow/spares.mk

# the spare stage sizes the control logic for a tap, and the post-route ECO sizes again what its repair changed
$(BUILD)/6_scan_stitch.sum $(BUILD)/12_eco.sum: flow/tap_sizing.tcl

# spare report
# the final layout's spare cells by kind, their share of the standard cells and the farthest cell from a
# group, and each group checked whole, tied and where the scan stage placed it
SPARE_DEF = $(BUILD)/$(FINAL_STAGE).def
SPARE_PLACED_DEF = $(BUILD)/6_scan_stitch.def
SPARE_SPEF = $(BUILD)/$(FINAL_STAGE).slow.spef
# the later stages' sizes for a tap, in the order of the flow
SPARE_LATER_TAPS = $(wildcard $(addprefix $(REPORT_DIR)/,9_global_route.taps.txt 12_eco.extracted.taps.txt \
    12_eco.repair.taps.txt))
SPARE_REPORT = python3 scripts/spare_report.py --group '$(SPARE_GROUP)' --limit $(SPARE_REACH) \
    --physical '$(TAP_CELL) $(ENDCAP_CELL) $(FILL_CELLS)' $(foreach lef,$(SC_LEF) $(ADDITIONAL_LEFS),--lef $(lef)) \
    $(if $(SPARE_CONTROL_UNITS),--control-units '$(SPARE_CONTROL_UNITS)' --control-data '$(SPARE_CONTROL_DATA)' \
    --control-limit $(SPARE_CONTROL_REACH) --clock-cells '$(SPARE_CLOCK_CELLS)' \
    --repeater-cells '$(SPARE_REPEATER_CELLS)' --dont-use '$(DONT_USE_CELLS)' --tap-slew $(SPARE_TAP_SLEW) --spef $(SPARE_SPEF) --rc-file $(RC_FILE) \
    --taps $(REPORT_DIR)/6_scan_stitch.taps.txt $(foreach list,$(SPARE_LATER_TAPS),--taps $(list)) \
    $(foreach lib,$(LIB_SLOW) $(ADDITIONAL_LIBS_SLOW) $(ADDITIONAL_LIBS),--liberty $(lib)))

.PHONY: spare-report spare-report-fails
spare-report: $(SPARE_DEF) $(SPARE_PLACED_DEF) $(SPARE_SPEF) scripts/spare_report.py
	@mkdir -p $(REPORT_DIR)
	@$(SPARE_REPORT) --placed $(SPARE_PLACED_DEF) $(SPARE_DEF) > $(REPORT_DIR)/spare_report.txt; \
	    status=$$?; cat $(REPORT_DIR)/spare_report.txt; exit $$status

# the report must fail on the final layout without the groups of one region (the top's north band, the
# lane's upper row), without the group that the good layout's report names as most needed by the control logic, with one control cell back at
# the drive that the spare stage sized up, with one that a later stage sized up back at its weak drive, and
# without one cell of some groups; a case is a sed script, or a python edit that also reads the flow's sizes
SPARE_REGION_CASE_bpa_top = spare_top_north_removed spare_top_control_removed spare_top_tap_weakened \
    spare_top_repair_weakened
SPARE_REGION_CASE_bpa_lane = spare_lane_row_removed
SPARE_BAD_CASES = $(SPARE_REGION_CASE_$(LEVEL)) spare_group_incomplete
spare_expect_spare_top_north_removed = ^FAIL reach
spare_expect_spare_top_control_removed = ^FAIL control reach
spare_expect_spare_top_tap_weakened = ^FAIL tap size
spare_expect_spare_top_repair_weakened = ^FAIL tap rule, gates that the flow left unsized
spare_expect_spare_lane_row_removed = ^FAIL reach
spare_expect_spare_group_incomplete = ^FAIL group .* has 0 xor
SPARE_BAD_BUILD = $(BUILD)/spare_bad

spare-report-fails: spare-report $(SPARE_DEF) $(SPARE_SPEF) scripts/spare_report.py \
    $(foreach case,$(SPARE_BAD_CASES),$(wildcard tests/cases/$(case).sed tests/cases/$(case).py))
	@mkdir -p $(SPARE_BAD_BUILD)
	@for case in $(SPARE_BAD_CASES); do \
	    if [ -f tests/cases/$$case.py ]; then \
	        python3 tests/cases/$$case.py $(SPARE_DEF) $(SPARE_BAD_BUILD)/$$case.def $(REPORT_DIR)/6_scan_stitch.taps.txt \
	            $(REPORT_DIR)/spare_report.txt $(SPARE_LATER_TAPS) || exit 1; \
	    else sed -f tests/cases/$$case.sed $(SPARE_DEF) > $(SPARE_BAD_BUILD)/$$case.def; fi; \
	    if cmp -s $(SPARE_DEF) $(SPARE_BAD_BUILD)/$$case.def; then echo "spares: the $$case edit changed nothing"; exit 1; fi; \
	    if $(SPARE_REPORT) $(SPARE_BAD_BUILD)/$$case.def > $(SPARE_BAD_BUILD)/$$case.txt 2>&1; then \
	        echo "spares: the report passed the $$case layout"; exit 1; fi; \
	done
	@$(foreach case,$(SPARE_BAD_CASES),grep -q '$(spare_expect_$(case))' $(SPARE_BAD_BUILD)/$(case).txt \
	    || { echo "spares: the report missed the fault of $(case)"; cat $(SPARE_BAD_BUILD)/$(case).txt; exit 1; }; \
	    echo "== $(case)"; grep -E '^(groups|FAIL|PASS)' $(SPARE_BAD_BUILD)/$(case).txt | head -8;)
	@echo "the spare report fails the damaged layouts, as it must"
