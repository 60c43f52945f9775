# pin table
# written once from release 1.0's routed layout of the level, whose DEF PIN_TABLE_LAYOUT names, and kept
# with the level's scripts; it is not part of the build
PIN_TABLE_LAYOUT ?=
.PHONY: pin-table lef-check lef-check-fails
pin-table:
	@test -n "$(PIN_TABLE_LAYOUT)" || { echo "pin table: PIN_TABLE_LAYOUT must name release 1.0's routed DEF of $(LEVEL)"; exit 1; }
	python3 scripts/pin_table.py $(PIN_TABLE_LAYOUT) --output $(FLOORPLAN_PIN_TABLE) \
	    --command "make LEVEL=$(LEVEL) pin-table PIN_TABLE_LAYOUT=<release 1.0's build>/$(LEVEL)/12_eco.def"

# abstract against the table
# names, directions, layers and shapes of the pins, their order along each edge, and the outline
LEF_CHECK_LEF = $(BUILD)/views/$(DESIGN_NAME).lef
lef-check: $(LEF_CHECK_LEF) $(FLOORPLAN_PIN_TABLE) scripts/lef_check.py scripts/pin_table.py
	@mkdir -p $(REPORT_DIR)
	@status=0; python3 scripts/lef_check.py $(LEF_CHECK_LEF) $(FLOORPLAN_PIN_TABLE) > $(REPORT_DIR)/lef_check.txt 2>&1 \
	    || status=1; grep -vE '^PASS pin ' $(REPORT_DIR)/lef_check.txt; exit $$status

# the check must fail on the abstract with one pin moved by a track, and with its size changed; each case
# names the verdict that must fail
LEF_BAD_CASES = pin_moved:pin size_changed:outline
LEF_BAD_BUILD = $(BUILD)/lef_bad
lef-check-fails: $(LEF_CHECK_LEF) $(FLOORPLAN_PIN_TABLE) scripts/lef_check.py \
    $(foreach case,$(LEF_BAD_CASES),tests/cases/lef_$(LEVEL)_$(firstword $(subst :, ,$(case))).sed)
	@mkdir -p $(LEF_BAD_BUILD)
	@for entry in $(LEF_BAD_CASES); do \
	    bad=$${entry%%:*}; failure=$${entry#*:}; \
	    sed -f tests/cases/lef_$(LEVEL)_$$bad.sed $(LEF_CHECK_LEF) > $(LEF_BAD_BUILD)/$$bad.lef; \
	    if cmp -s $(LEF_CHECK_LEF) $(LEF_BAD_BUILD)/$$bad.lef; then echo "lef: the $$bad edit changed nothing"; exit 1; fi; \
	    if python3 scripts/lef_check.py $(LEF_BAD_BUILD)/$$bad.lef $(FLOORPLAN_PIN_TABLE) \
	        > $(LEF_BAD_BUILD)/$$bad.txt 2>&1; then echo "lef: the check passed the $$bad case"; exit 1; fi; \
	    echo "== $$bad"; grep "^FAIL $$failure" $(LEF_BAD_BUILD)/$$bad.txt \
	        || { echo "lef: the check missed the $$bad case"; cat $(LEF_BAD_BUILD)/$$bad.txt; exit 1; }; \
	done
	@echo "the LEF check fails both damaged abstracts, as it must"
