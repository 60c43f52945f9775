# spare cells
# the specification's reach from any standard cell to the nearest cell of a spare group, in um
SPARE_REACH_bpa_top = 250
SPARE_REACH_bpa_lane = 120
export SPARE_REACH = $(SPARE_REACH_$(LEVEL))

# one group's cells by kind, master and count; the layout knows the kinds
# tie (its outputs tie every input) and flop (clock, scan and reset pins)
export SPARE_GROUP = inv:sky130_fd_sc_hd__inv_2:2 nand:sky130_fd_sc_hd__nand2_2:2 nor:sky130_fd_sc_hd__nor2_2:2 \
    aoi:sky130_fd_sc_hd__a21oi_2:1 oai:sky130_fd_sc_hd__o21ai_2:1 mux:sky130_fd_sc_hd__mux2_2:1 \
    xor:sky130_fd_sc_hd__xor2_2:1 buf:sky130_fd_sc_hd__buf_4:1 tie:sky130_fd_sc_hd__conb_1:1 \
    flop:sky130_fd_sc_hd__sdfrtp_2:2

# the groups are placed with the scan chains, so a change here places them again
$(BUILD)/6_scan_stitch.sum: flow/spares.mk

# spare report
# the final layout's spare cells by kind, their share of the standard cells and the farthest cell from a
# group, and each group checked whole, tied and where the scan stage placed it
SPARE_DEF = $(BUILD)/$(FINAL_STAGE).def
SPARE_PLACED_DEF = $(BUILD)/6_scan_stitch.def
SPARE_REPORT = python3 scripts/spare_report.py --group '$(SPARE_GROUP)' --limit $(SPARE_REACH) \
    --physical '$(TAP_CELL) $(ENDCAP_CELL) $(FILL_CELLS)' $(foreach lef,$(SC_LEF) $(ADDITIONAL_LEFS),--lef $(lef))

.PHONY: spare-report spare-report-fails
spare-report: $(SPARE_DEF) $(SPARE_PLACED_DEF) scripts/spare_report.py
	@mkdir -p $(REPORT_DIR)
	@$(SPARE_REPORT) --placed $(SPARE_PLACED_DEF) $(SPARE_DEF) > $(REPORT_DIR)/spare_report.txt; \
	    status=$$?; cat $(REPORT_DIR)/spare_report.txt; exit $$status

# the report must fail on the final layout without the groups of one region (the top's north band, the
# lane's upper row), and without one cell of some groups
SPARE_REGION_CASE_bpa_top = spare_top_north_removed
SPARE_REGION_CASE_bpa_lane = spare_lane_row_removed
SPARE_BAD_CASES = $(SPARE_REGION_CASE_$(LEVEL)) spare_group_incomplete
spare_expect_spare_top_north_removed = ^FAIL reach
spare_expect_spare_lane_row_removed = ^FAIL reach
spare_expect_spare_group_incomplete = ^FAIL group .* has 0 xor
SPARE_BAD_BUILD = $(BUILD)/spare_bad

spare-report-fails: $(SPARE_DEF) scripts/spare_report.py $(foreach case,$(SPARE_BAD_CASES),tests/cases/$(case).sed)
	@mkdir -p $(SPARE_BAD_BUILD)
	@for case in $(SPARE_BAD_CASES); do \
	    sed -f tests/cases/$$case.sed $(SPARE_DEF) > $(SPARE_BAD_BUILD)/$$case.def; \
	    if cmp -s $(SPARE_DEF) $(SPARE_BAD_BUILD)/$$case.def; then echo "spares: the $$case edit changed nothing"; exit 1; fi; \
	    if $(SPARE_REPORT) $(SPARE_BAD_BUILD)/$$case.def > $(SPARE_BAD_BUILD)/$$case.txt 2>&1; then \
	        echo "spares: the report passed the $$case layout"; exit 1; fi; \
	done
	@$(foreach case,$(SPARE_BAD_CASES),grep -q '$(spare_expect_$(case))' $(SPARE_BAD_BUILD)/$(case).txt \
	    || { echo "spares: the report missed the fault of $(case)"; cat $(SPARE_BAD_BUILD)/$(case).txt; exit 1; }; \
	    echo "== $(case)"; grep -E '^(groups|FAIL|PASS)' $(SPARE_BAD_BUILD)/$(case).txt | head -6;)
	@echo "the spare report fails the damaged layouts, as it must"
