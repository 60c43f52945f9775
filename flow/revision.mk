# revision field
# the scripts of the revision cells read the procedures of their landing geometry
REVISION_GEOMETRY = flow/bpa_top/revision_geometry.tcl
$(BUILD)/6_scan_stitch.sum $(BUILD)/10_detail_route.sum $(BUILD)/12_eco.sum: $(REVISION_GEOMETRY)

# the landing geometry of the final layout, read from its DEF
REVISION_CHECK_DEF ?= $(BUILD)/$(FINAL_STAGE).def
.PHONY: revision-geometry revision-geometry-fails
revision-geometry: $(REVISION_CHECK_DEF) flow/bpa_top/revision_check.tcl
	@mkdir -p $(REPORT_DIR)
	@status=0; CHECK_DEF=$< $(CHECK_OPENROAD) flow/bpa_top/revision_check.tcl > $(REPORT_DIR)/revision_check.txt 2>&1 \
	    || status=1; grep -E '^(PASS|FAIL|[0-9]+ failed)|ERROR|Error' $(REPORT_DIR)/revision_check.txt; exit $$status

# the check must fail on a layout whose bit 0 jumper lands on the output that the netlist does not name, and in
# which another net has a met3 wire in the slot of bit 1
REVISION_BAD_BUILD = $(BUILD)/revision_bad
REVISION_BAD_FAILURES = "bit 0" "blockage 1"
revision-geometry-fails: $(REVISION_CHECK_DEF) flow/bpa_top/revision_check.tcl tests/cases/revision_bad_def.py
	@mkdir -p $(REVISION_BAD_BUILD)
	python3 tests/cases/revision_bad_def.py $< $(REVISION_BAD_BUILD)/bad.def
	@if CHECK_DEF=$(REVISION_BAD_BUILD)/bad.def $(CHECK_OPENROAD) flow/bpa_top/revision_check.tcl \
	    > $(REVISION_BAD_BUILD)/revision_check.txt 2>&1; then echo "revision check passed a bad layout"; exit 1; fi
	@for item in $(REVISION_BAD_FAILURES); do \
	    grep -q "^FAIL $$item:" $(REVISION_BAD_BUILD)/revision_check.txt \
	        || { echo "revision check missed: $$item"; cat $(REVISION_BAD_BUILD)/revision_check.txt; exit 1; }; \
	done
	@grep '^FAIL' $(REVISION_BAD_BUILD)/revision_check.txt
	@echo "revision check fails the bad layout, as it must"
