# metal-only route of listed nets on a routed database
# the nets are routed on these layers alone, and every other net keeps its wiring
METAL_ROUTE_LAYERS ?= met1 met3
export METAL_ROUTE_LAYERS
METAL_ROUTE_SCRIPTS = flow/metal_route.tcl flow/metal_route_scratch.tcl flow/metal_route.py

# $(1) stage, $(2) input database, $(3) net list, one net a line: a name alone for a net without wiring, routed
# whole, or "NAME extend INST/PIN ..." for a net that keeps its wiring and gains a branch to the listed pins
define metal_route
	@mkdir -p $(BUILD)/logs $(REPORT_DIR)
	STAGE_INPUT=$(2) STAGE_OUTPUT=$(BUILD)/$(1) METAL_ROUTE_NETS=$(3) $(CORNER_LIBS) $(PNR_RUN) flow/metal_route.tcl \
	    > $(BUILD)/logs/$(1).log 2>&1 \
	    || { tail -20 $(BUILD)/logs/$(1).log; exit 1; }
	@grep -E '^(nets_|layers|branch|wire_length_um|router_violations|layout_violations|antenna_violations|other_|contacts_|routed_nets_open|extended_)' \
	    $(REPORT_DIR)/$(1).route.txt
endef

# the stage must fail where the listed nets can't reach their pins on the layers given, here met2 and met3
# above pins on li1, and where an extended net's listed pin is one that its wiring already reaches. Its comparison
# must fail on its own result with another net's wire moved by 10 database units, with a routed net's wire put on
# met4 and with an extended net's old wiring short of one statement
# $(1) stage, $(2) its input database, $(3) its net list
define metal_route_fails
	@rm -rf $(BUILD)/$(1)_bad
	@mkdir -p $(BUILD)/$(1)_bad/reports
	@if STAGE_INPUT=$(2) STAGE_OUTPUT=$(BUILD)/$(1)_bad/$(1) REPORT_DIR=$(BUILD)/$(1)_bad/reports METAL_ROUTE_NETS=$(3) \
	    METAL_ROUTE_LAYERS='met2 met3' $(CORNER_LIBS) $(PNR_RUN) flow/metal_route.tcl > $(BUILD)/$(1)_bad/$(1).log 2>&1; then \
	    echo "metal route: the stage passed nets routed above their pins' layers"; exit 1; fi
	@grep -qE '^contacts_outside_pins [1-9]' $(BUILD)/$(1)_bad/reports/$(1).route.txt \
	    || { echo "metal route: the stage missed the contacts outside the pins"; tail -5 $(BUILD)/$(1)_bad/$(1).log; exit 1; }
	@grep -E '^(contacts_outside_pins|routed_wires_off_layers)' $(BUILD)/$(1)_bad/reports/$(1).route.txt
	python3 tests/cases/metal_route_bad_def.py $(BUILD)/$(1).def $(3) $(BUILD)/$(1)_bad/moved.def $(BUILD)/$(1)_bad/lifted.def \
	    $(BUILD)/$(1)_bad/dropped.def $(BUILD)/$(1)_bad/reached.nets
	@if STAGE_INPUT=$(2) STAGE_OUTPUT=$(BUILD)/$(1)_bad/reached REPORT_DIR=$(BUILD)/$(1)_bad/reports \
	    METAL_ROUTE_NETS=$(BUILD)/$(1)_bad/reached.nets $(CORNER_LIBS) $(PNR_RUN) flow/metal_route.tcl \
	    > $(BUILD)/$(1)_bad/reached.log 2>&1; then \
	    echo "metal route: the stage passed a listed pin that the net's wiring already reaches"; exit 1; fi
	@grep 'FLW-0074.*already reaches' $(BUILD)/$(1)_bad/reached.log \
	    || { echo "metal route: the stage missed the pin already reached"; tail -5 $(BUILD)/$(1)_bad/reached.log; exit 1; }
	@for case in moved:other_nets_changed lifted:routed_wires_off_layers dropped:extended_wiring_lost; do \
	    if python3 flow/metal_route.py --input $(BUILD)/$(1).scratch/input.def --router $(BUILD)/$(1).scratch/routed.def \
	        --result $(BUILD)/$(1)_bad/$${case%%:*}.def --nets $(3) --layers $(METAL_ROUTE_LAYERS) --lef $(TECH_LEF) \
	        > $(BUILD)/$(1)_bad/$${case%%:*}.txt 2>&1; then \
	        echo "metal route: the comparison passed the $${case%%:*} case"; exit 1; fi; \
	    grep -E "^$${case#*:} [1-9]" $(BUILD)/$(1)_bad/$${case%%:*}.txt \
	        || { echo "metal route: the comparison missed the $${case%%:*} case"; exit 1; }; \
	done
	@echo "the metal route stage and its comparison fail the bad cases, as they must"
endef
