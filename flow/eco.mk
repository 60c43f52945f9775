# metal-only ECO exercises
# the post-route ECO stage in its metal-only mode on a copy of a routed top, once with a hold margin that a
# few endpoints miss, which the spares must repair, and once with one that they cannot meet, which must
# fail and name the violation
METAL_ECO_INPUT ?= $(BUILD)/12_eco.odb
METAL_ECO_BUILD = $(BUILD)/metal_eco_exercise
METAL_ROUTE_TCL ?= flow/metal_route.tcl
# the sign-off goals allow three nets for each of at most four spare units
ECO_METAL_REPAIRS ?= 4
export METAL_ROUTE_TCL ECO_METAL_REPAIRS
# release 1.2's routed top has three endpoints under 0.106 ns of hold at the fast corner, missing it by 0.5
# to 1.7 ps, and about two thousand under 0.25 ns, far more than the spare units allowed
METAL_ECO_HOLD_MARGIN ?= 0.106
METAL_ECO_FAILING_MARGIN ?= 0.25
METAL_ECO_COPY = $(addprefix $(basename $(METAL_ECO_INPUT)),.odb .def .slow.spef .fast.spef)
metal_eco = mkdir -p $(METAL_ECO_BUILD)/$(1)/reports; \
	cp $(METAL_ECO_COPY) $(METAL_ECO_BUILD)/$(1)/; \
	STAGE_INPUT=$(METAL_ECO_BUILD)/$(1)/$(notdir $(METAL_ECO_INPUT)) STAGE_OUTPUT=$(METAL_ECO_BUILD)/$(1)/12_eco_metal \
	    REPORT_DIR=$(METAL_ECO_BUILD)/$(1)/reports ECO_MODE=metal ECO_HOLD_MARGIN=$(2) ECO_SETUP_MARGIN=0 \
	    $(CORNER_LIBS) $(PNR_RUN) flow/12_eco.tcl > $(METAL_ECO_BUILD)/$(1)/12_eco_metal.log 2>&1

.PHONY: metal-eco-exercise metal-eco-exercise-fails
metal-eco-exercise: $(METAL_ECO_INPUT)
	@$(call metal_eco,hold,$(METAL_ECO_HOLD_MARGIN)) || { tail -20 $(METAL_ECO_BUILD)/hold/12_eco_metal.log; exit 1; }
	@grep -E '^(to_fix|missed|instances_|nets_|spare|after (slow|fast) )' $(METAL_ECO_BUILD)/hold/reports/12_eco.changes.txt
	@grep -qE '^spares_used [1-9]' $(METAL_ECO_BUILD)/hold/reports/12_eco.changes.txt \
	    || { echo "eco: the metal-only mode wired in no spare"; exit 1; }

metal-eco-exercise-fails: $(METAL_ECO_INPUT)
	@if $(call metal_eco,fails,$(METAL_ECO_FAILING_MARGIN)); then \
	    echo "eco: the metal-only mode passed a margin that the spares cannot meet"; exit 1; fi
	@grep -E 'ERROR FLW-00(61|64)' $(METAL_ECO_BUILD)/fails/12_eco_metal.log \
	    || { echo "eco: the metal-only mode failed without naming the violation"; tail -20 $(METAL_ECO_BUILD)/fails/12_eco_metal.log; exit 1; }
