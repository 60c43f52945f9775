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
# the margin is 2 ps above the routed top's worst hold slack at the fast corner in either mode, after the
# full-mask ECO stage, so that only the worst endpoints miss it; about two thousand endpoints lie under 0.25 ns,
# far more than the spare units allowed
METAL_ECO_SLACK_REPORT = $(BUILD)/reports/12_eco.changes.txt
METAL_ECO_HOLD_MARGIN ?= $(shell awk '/^(before|after) fast (func|shift) hold_wns_ns / { \
    if (!($$1 in worst) || $$5 < worst[$$1]) worst[$$1] = $$5 } \
    END { key = ("after" in worst) ? "after" : "before"; if (key in worst) printf "%.4f", worst[key] + 0.002 }' \
    $(METAL_ECO_SLACK_REPORT) 2> /dev/null)
METAL_ECO_FAILING_MARGIN ?= 0.25
METAL_ECO_COPY = $(addprefix $(basename $(METAL_ECO_INPUT)),.odb .def .slow.spef .fast.spef)
metal_eco = mkdir -p $(METAL_ECO_BUILD)/$(1)/reports; \
	cp $(METAL_ECO_COPY) $(METAL_ECO_BUILD)/$(1)/; \
	STAGE_INPUT=$(METAL_ECO_BUILD)/$(1)/$(notdir $(METAL_ECO_INPUT)) STAGE_OUTPUT=$(METAL_ECO_BUILD)/$(1)/12_eco_metal \
	    REPORT_DIR=$(METAL_ECO_BUILD)/$(1)/reports ECO_MODE=metal ECO_HOLD_MARGIN=$(2) ECO_SETUP_MARGIN=0 \
	    $(CORNER_LIBS) $(PNR_RUN) flow/12_eco.tcl > $(METAL_ECO_BUILD)/$(1)/12_eco_metal.log 2>&1

.PHONY: metal-eco-exercise metal-eco-exercise-fails
metal-eco-exercise: $(METAL_ECO_INPUT)
	@test -n "$(METAL_ECO_HOLD_MARGIN)" || { echo "eco: no fast-corner hold slack in $(METAL_ECO_SLACK_REPORT)"; exit 1; }
	@echo "metal-only exercise at a hold margin of $(METAL_ECO_HOLD_MARGIN) ns"
	@$(call metal_eco,hold,$(METAL_ECO_HOLD_MARGIN)) || { tail -20 $(METAL_ECO_BUILD)/hold/12_eco_metal.log; exit 1; }
	@grep -E '^(to_fix|missed|instances_|nets_|spare|after (slow|fast) )' $(METAL_ECO_BUILD)/hold/reports/12_eco.changes.txt
	@grep -qE '^spares_used [1-9]' $(METAL_ECO_BUILD)/hold/reports/12_eco.changes.txt \
	    || { echo "eco: the metal-only mode wired in no spare"; exit 1; }

metal-eco-exercise-fails: $(METAL_ECO_INPUT)
	@if $(call metal_eco,fails,$(METAL_ECO_FAILING_MARGIN)); then \
	    echo "eco: the metal-only mode passed a margin that the spares cannot meet"; exit 1; fi
	@grep -E 'ERROR FLW-00(61|64)' $(METAL_ECO_BUILD)/fails/12_eco_metal.log \
	    || { echo "eco: the metal-only mode failed without naming the violation"; tail -20 $(METAL_ECO_BUILD)/fails/12_eco_metal.log; exit 1; }

# the layout that the metal-only repair leaves in its exercise keeps the routed top's base layers and every held
# layer, as sign-off's frozen check finds on it
.PHONY: metal-eco-exercise-frozen
METAL_ECO_FROZEN_OUT = build/signoff/$(LEVEL)_metal_exercise
metal-eco-exercise-frozen: $(METAL_ECO_BUILD)/hold/12_eco_metal.def
	signoff run signoff/$(LEVEL)_metal_exercise.toml --only frozen -D layout=$< --out $(METAL_ECO_FROZEN_OUT) \
	    > $(METAL_ECO_BUILD)/frozen.log 2>&1 || { tail -20 $(METAL_ECO_BUILD)/frozen.log; exit 1; }
	@grep -E 'frozen|SIGNOFF' $(METAL_ECO_BUILD)/frozen.log | tail -8
