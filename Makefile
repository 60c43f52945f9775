# the layout repeats exactly only at a fixed thread count, and the recorded runs used eight
THREADS ?= 8
.DEFAULT_GOAL := all
LEVEL ?= bpa_lane
BUILD = build/$(LEVEL)
LEVEL_DIR = flow/$(LEVEL)

# the 80 MHz grade's period is given only to the steps that time that grade
unexport CORE_PERIOD
include tools/tools.mk
include flow/config.mk
include $(LEVEL_DIR)/config.mk

# the names that a settings file assigns, read from the file so that a value inherited from another
# level's make is still counted
settings_in = $(sort $(shell sed -nE 's/^(export[[:space:]]+)?([A-Z][A-Z0-9_]*)[[:space:]]*[:?+]?=.*/\2/p' $(1)))
LEVEL_VARIABLES := $(call settings_in,$(LEVEL_DIR)/config.mk)

export THREADS LEVEL LEVEL_DIR
export REPORT_DIR = $(BUILD)/reports
export RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(LEVEL).json"))["files"]))')
export RTL_DEFINES := $(shell python3 -c 'import json; print(" ".join(f"{k}={v}" for k, v in (json.load(open("designs/$(LEVEL).json")).get("defines") or {}).items()))')

# a level may name its own scripts for the floorplan and the power grid, a hook after the grid, and
# files that its synthesis or floorplan needs first (with rules for them in its config.mk)
ADDITIONAL_LEFS ?=
ADDITIONAL_LIBS ?=
SYNTH_BLACKBOXES ?=
SYNTH_PREREQUISITES ?=
FLOORPLAN_PREREQUISITES ?=
FLOORPLAN_TCL ?= $(LEVEL_DIR)/floorplan.tcl
PDN_TCL ?= $(LEVEL_DIR)/pdn.tcl
POST_PDN_TCL ?=
export ADDITIONAL_LEFS ADDITIONAL_LIBS SYNTH_BLACKBOXES FLOORPLAN_TCL PDN_TCL POST_PDN_TCL

# corner views of a level's hardened blocks, which layout sessions read with the kit's library of that corner
ADDITIONAL_LIBS_SLOW ?=
ADDITIONAL_LIBS_FAST ?=
CORNER_LIBS = LIB_SLOW='$(strip $(LIB_SLOW) $(ADDITIONAL_LIBS_SLOW))' LIB_FAST='$(strip $(LIB_FAST) $(ADDITIONAL_LIBS_FAST))'

.PHONY: all ci synth floorplan pdn scan_swap global_place scan_stitch detail_place place \
    timing equivalence check-floorplan check-floorplan-fails check-place check-place-fails \
    signoff-sources early-placed early-synth clean FORCE
.SECONDARY:
.DELETE_ON_ERROR:

all: detail_place

# content stamps
# a stage runs again only when the content of one of its inputs, or the value of one of its settings,
# has changed; its settings are the kit's, and the level's named for the stage (any other level setting
# counts for the floorplan)
KIT_VARIABLES = PLATFORM_DIR LIB_SLOW LIB_FAST TECH_LEF SC_LEF RC_FILE TRACKS_FILE SRAM_MASTER SITE \
    TAP_CELL ENDCAP_CELL TAP_DISTANCE DONT_USE_CELLS POWER_NET GROUND_NET DESIGN_NAME SDC_FILE \
    ADDITIONAL_LEFS ADDITIONAL_LIBS MIN_ROUTING_LAYER MAX_ROUTING_LAYER PADDED_CELLS
STAGE_PREFIXES = SYNTH FLOORPLAN PDN SCAN SPARE PLACE DETAIL CTS ROUTE FINISH EQUIV
level_settings = $(filter $(addsuffix _%,$(1)),$(LEVEL_VARIABLES))
floorplan_settings = $(call level_settings,FLOORPLAN) \
    $(filter-out $(addsuffix _%,$(STAGE_PREFIXES)) $(KIT_VARIABLES),$(LEVEL_VARIABLES))

define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); $(foreach v,$(sort $(1)),printf '%s=%s\n' '$(v)' '$($(v))';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# a hardened block's timing views and abstract steer every layout stage of the level that holds it
FLOW_COMMON = flow/open.tcl flow/save.tcl $(SDC_FILE) $(ADDITIONAL_LIBS_SLOW) $(ADDITIONAL_LIBS_FAST) $(ADDITIONAL_LEFS)

# one layout stage: $(1) stage, $(2) input database or netlist, $(3) the level's own script for it, if any, $(4)
# settings of the stage's own
define layout_stage
	@mkdir -p $(BUILD)/logs $(REPORT_DIR)
	STAGE_INPUT=$(2) STAGE_OUTPUT=$(BUILD)/$(1) $(4) $(CORNER_LIBS) $(PNR_RUN) $(or $(3),flow/$(1).tcl) \
	    > $(BUILD)/logs/$(1).log 2>&1 \
	    || { tail -20 $(BUILD)/logs/$(1).log; exit 1; }
endef

# run-time views of the SRAM, for a level that holds it
ifdef SRAM_VIEWS
SRAM_VIEW_FILES = $(SRAM_VIEWS)/$(SRAM_MASTER).lef $(SRAM_VIEWS)/$(SRAM_MASTER)_TT_1p8V_25C.lib
SRAM_VIEWS_TCL ?= $(LEVEL_DIR)/sram_views.tcl
$(SRAM_VIEW_FILES) &: $(SRAM_VIEWS_TCL)
	tclsh $< $(SRAM_VIEWS)
SYNTH_PREREQUISITES += $(SRAM_VIEW_FILES)
endif

# synthesis
SYNTH_INPUTS = $(RTL_FILES) $(SDC_FILE) tools/synth.tcl designs/$(LEVEL).json $(SYNTH_PREREQUISITES)
$(BUILD)/1_synth.sum: $(SYNTH_INPUTS) FORCE
	$(call stamp,$(KIT_VARIABLES) DONT_USE_SYNTH SYNTH_BLACKBOXES RTL_FILES RTL_DEFINES $(call level_settings,SYNTH))

$(BUILD)/1_synth.v: $(BUILD)/1_synth.sum
	@mkdir -p $(BUILD)/logs
	SYNTH_OUTPUT=$@ DONT_USE_CELLS='$(DONT_USE_SYNTH)' $(SYNTH_RUN) > $(BUILD)/logs/1_synth.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/1_synth.log; exit 1; }

# floorplan
$(BUILD)/2_floorplan.sum: $(BUILD)/1_synth.v flow/2_floorplan.tcl $(FLOORPLAN_TCL) $(FLOORPLAN_PREREQUISITES) \
    $(FLOW_COMMON) FORCE
	$(call stamp,$(KIT_VARIABLES) $(floorplan_settings))

$(BUILD)/2_floorplan.odb $(BUILD)/2_floorplan.def &: $(BUILD)/2_floorplan.sum
	$(call layout_stage,2_floorplan,$(BUILD)/1_synth.v)

# power grid
$(BUILD)/3_pdn.sum: $(BUILD)/2_floorplan.odb flow/3_pdn.tcl $(PDN_TCL) $(POST_PDN_TCL) $(FLOW_COMMON) FORCE
	$(call stamp,$(KIT_VARIABLES) $(call level_settings,PDN))

$(BUILD)/3_pdn.odb $(BUILD)/3_pdn.def &: $(BUILD)/3_pdn.sum
	$(call layout_stage,3_pdn,$(BUILD)/2_floorplan.odb)

# scan flops
$(BUILD)/4_scan_swap.sum: $(BUILD)/3_pdn.odb flow/4_scan_swap.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(KIT_VARIABLES) SCAN_FLOP_PATTERN SCAN_NAME_MAP $(call level_settings,SCAN))

$(BUILD)/4_scan_swap.odb $(BUILD)/4_scan_swap.def &: $(BUILD)/4_scan_swap.sum
	$(call layout_stage,4_scan_swap,$(BUILD)/3_pdn.odb)

# global placement
$(BUILD)/5_global_place.sum: $(BUILD)/4_scan_swap.odb flow/5_global_place.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(KIT_VARIABLES) $(call level_settings,PLACE))

$(BUILD)/5_global_place.odb $(BUILD)/5_global_place.def &: $(BUILD)/5_global_place.sum
	$(call layout_stage,5_global_place,$(BUILD)/4_scan_swap.odb)

# scan chains
# cells that are placed and fixed after the first placement (spares, and a level's own) join the chains
PLACED_CELL_SCRIPTS ?=
export PLACED_CELL_SCRIPTS
$(BUILD)/6_scan_stitch.sum: $(BUILD)/5_global_place.odb flow/6_scan_stitch.tcl $(PLACED_CELL_SCRIPTS) $(FLOW_COMMON) FORCE
	$(call stamp,$(KIT_VARIABLES) $(call level_settings,SCAN SPARE))

$(BUILD)/6_scan_stitch.odb $(BUILD)/6_scan_stitch.def $(BUILD)/6_scan_stitch.v &: $(BUILD)/6_scan_stitch.sum
	$(call layout_stage,6_scan_stitch,$(BUILD)/5_global_place.odb)

# repair and detailed placement
$(BUILD)/7_detail_place.sum: $(BUILD)/6_scan_stitch.odb flow/7_detail_place.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(KIT_VARIABLES) $(call level_settings,DETAIL))

$(BUILD)/7_detail_place.odb $(BUILD)/7_detail_place.def $(BUILD)/7_detail_place.v &: $(BUILD)/7_detail_place.sum
	$(call layout_stage,7_detail_place,$(BUILD)/6_scan_stitch.odb)

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
scan_swap: $(BUILD)/4_scan_swap.odb
global_place: $(BUILD)/5_global_place.odb
scan_stitch: $(BUILD)/6_scan_stitch.odb
detail_place: $(BUILD)/7_detail_place.odb
place: detail_place
FORCE:

# timing of a saved stage, with the level's functional constraints
STAGE ?= 7_detail_place
TIMING_SCRIPT ?= flow/report_timing.tcl
timing: $(BUILD)/$(STAGE).odb
	STAGE_INPUT=$< STAGE_OUTPUT=$(BUILD)/timing $(CORNER_LIBS) $(PNR_RUN) $(TIMING_SCRIPT) | tee $(REPORT_DIR)/$(STAGE).timing.txt

# equivalence of the stitched netlist with the RTL, scan held off
EQUIV_WALL_S ?= 900
export EQUIV_WALL_S
export SYNTH_STAGES = $(BUILD)/1_synth.stages
EQUIV_NETLIST ?= $(BUILD)/6_scan_stitch.v
$(BUILD)/equivalence.sum: $(EQUIV_NETLIST) $(RTL_FILES) $(EQUIV_INPUTS) FORCE
	$(call stamp,$(KIT_VARIABLES) RTL_DEFINES EQUIV_CLOCKS EQUIV_RESETS SCAN_ENABLE_PORT SCAN_OUT_PORT EQUIV_WALL_S)

$(BUILD)/equivalence.pass: $(BUILD)/equivalence.sum
	$(EQUIV_RUN) $(EQUIV_NETLIST) $(BUILD)/equivalence
	touch $@

equivalence: $(BUILD)/equivalence.pass

# layout checks
# the placed design against its constraints, macros and supplies, in every mode; and against the
# floorplan and scan targets of the level
CHECK_OPENROAD = openroad -no_init -no_splash -exit
define place_check
	@mkdir -p $(REPORT_DIR)
	@status=0; for sdc in $(2); do \
	    report=$(REPORT_DIR)/place_check.$$(basename $$sdc .sdc).txt; \
	    CHECK_DEF=$(1) CHECK_SDC=$$sdc $(CORNER_LIBS) $(CHECK_OPENROAD) flow/checks/place_check.tcl > $$report 2>&1 \
	        || status=1; \
	    echo "== $$sdc"; grep -E '^(PASS|FAIL|[0-9]+ failed)|ERROR' $$report; \
	done; exit $$status
endef

check-place: $(BUILD)/6_scan_stitch.def
	$(call place_check,$<,$(SDC_MODES))

CHECK_TARGETS ?= $(LEVEL_DIR)/targets.tcl
# a level with macros is judged after legalization, since global placement leaves cells over them
CHECK_FLOORPLAN_DEF ?= $(BUILD)/6_scan_stitch.def
define floorplan_check
	@mkdir -p $(REPORT_DIR)
	@status=0; CHECK_DEF=$(1) CHECK_TARGETS=$(2) $(CHECK_OPENROAD) flow/checks/floorplan_check.tcl > $(3) 2>&1 \
	    || status=1; grep -E '^(PASS|FAIL|[0-9]+ failed)|ERROR' $(3); exit $$status
endef

check-floorplan: $(CHECK_FLOORPLAN_DEF) $(CHECK_TARGETS)
	$(call floorplan_check,$<,$(CHECK_TARGETS),$(REPORT_DIR)/floorplan_check.txt)

# the check must fail on a layout that misses its targets: one that has another outline, is under-filled,
# has pins on the wrong edges and layers, a flop off the chains and a chain on the wrong clock
BAD_FLOORPLAN_FAILURES = outline utilization pins layers "chain 1" chains
check-floorplan-fails: tests/cases/floorplan_bad.def $(CHECK_TARGETS)
	@mkdir -p $(REPORT_DIR)
	@if CHECK_DEF=$< CHECK_TARGETS=$(CHECK_TARGETS) $(CHECK_OPENROAD) flow/checks/floorplan_check.tcl \
	    > $(REPORT_DIR)/floorplan_check_bad.txt 2>&1; then echo "floorplan check passed a bad layout"; exit 1; fi
	@for item in $(BAD_FLOORPLAN_FAILURES); do \
	    grep -q "^FAIL $$item:" $(REPORT_DIR)/floorplan_check_bad.txt \
	        || { echo "floorplan check missed: $$item"; cat $(REPORT_DIR)/floorplan_check_bad.txt; exit 1; }; \
	done
	@grep '^FAIL' $(REPORT_DIR)/floorplan_check_bad.txt
	@echo "floorplan check fails the bad layout, as it must"

# the placement check must fail on an SDC that names a missing port and leaves an output untimed, a
# macro off the grid and half outside the core, and a cell with no supply
BAD_PLACE_FAILURES = sdc constrained "macro u_sram" supplies
check-place-fails: tests/cases/place_bad.def tests/cases/place_bad.sdc
	@mkdir -p $(REPORT_DIR)
	@if ADDITIONAL_LEFS=$(SRAM_DIR)/lef/$(SRAM_MASTER).lef ADDITIONAL_LIBS= CHECK_DEF=$< CHECK_SDC=$(word 2,$^) \
	    $(CHECK_OPENROAD) flow/checks/place_check.tcl > $(REPORT_DIR)/place_check_bad.txt 2>&1; then \
	    echo "placement check passed a bad layout"; exit 1; fi
	@for item in $(BAD_PLACE_FAILURES); do \
	    grep -q "^FAIL $$item:" $(REPORT_DIR)/place_check_bad.txt \
	        || { echo "placement check missed: $$item"; cat $(REPORT_DIR)/place_check_bad.txt; exit 1; }; \
	done
	@grep '^FAIL' $(REPORT_DIR)/place_check_bad.txt
	@echo "placement check fails the bad layout, as it must"

# signoff of the sources, the early sign-off of placed or synthesized levels
SIGNOFF = signoff run signoff/$(LEVEL).toml
SIGNOFF_CORES ?= 8
# the source checks of CI
SOURCE_CHECKS_bpa_lane = lock,design,bench,coverage,mutants
SOURCE_CHECKS_bpa_top = lock,design,bench,coverage,mutants
signoff-sources:
	$(SIGNOFF) --only $(SOURCE_CHECKS_$(LEVEL))

early-placed: $(BUILD)/6_scan_stitch.def
	$(SIGNOFF) --early $<

early-synth: $(BUILD)/1_synth.v
	$(SIGNOFF) --early $<

# levels by name
lane-%:
	$(MAKE) LEVEL=bpa_lane $*

top-%:
	$(MAKE) LEVEL=bpa_top $*

clean:
	rm -rf $(BUILD)

# continuous integration
# each step runs in its own make and is counted; a step that cannot run fails
CI_STEPS = lane-signoff-sources top-signoff-sources lane-scan_stitch lane-check-place lane-check-place-fails \
    lane-equivalence lane-early-placed top-early-synth lane-check-floorplan lane-check-floorplan-fails \
    xprop xprop-fails bench-all mutant-equivalence model-check model-check-fails top-clock-report-fails \
    lane-handoff-sdc lane-handoff-sdc-fails lane-lef-check lane-lef-check-fails lane-spare-report \
    lane-spare-report-fails revision-cells revision-cells-fails bench-revision-fails overrun-assertion-fails \
    halt-assertion-fails halt-coincidence halt-coincidence-fails sram-extra-edge-fails sram-gate-assertion-fails \
    sram-open-assertion-fails sram-toggle-rates-fails register-gate-assertion-fails unit-equivalence unit-equivalence-fails \
    path-classes-fails
ci:
	@mkdir -p build/ci
	@passed=0; failed=0; for step in $(CI_STEPS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step > build/ci/$$step.log 2>&1; then \
	        result=PASS; passed=$$((passed + 1)); \
	    else \
	        result=FAIL; failed=$$((failed + 1)); \
	    fi; \
	    echo "$$result $$step, $$(($$(date +%s) - start)) s"; \
	    if [ $$result = FAIL ]; then tail -15 build/ci/$$step.log | sed 's/^/    /'; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# stages after placement, and the post-route ECO stage's metal-only exercises
include flow/metal_route.mk
include flow/eco.mk
include flow/backend.mk
include flow/pins.mk
include flow/spares.mk

# simulation checks
include tests/tests.mk
include tests/revision.mk
include tests/halt.mk
include tests/sram_gates.mk
include tests/register_gates.mk
include tests/equiv/equiv.mk
include tests/equiv/units.mk

# sign-off of every level, then the project's own checks
# each level is built from its sources first, the lane before the top; a failing step stops nothing after
# it, so every miss of one run is known, and the target fails if any step failed
SIGNOFF_STEPS = lane-views top-views lane-signoff-run top-signoff-run top-flat-timing top-clock-report-fails \
    top-reset-report-fails top-sram-gates-fails lane-bench-gates lane-scan-shift top-scan-shift xprop \
    lane-check-floorplan top-check-floorplan lane-equivalence top-equivalence lane-spare-report top-spare-report \
    lane-spare-report-fails top-spare-report-fails lane-lef-check top-lef-check revision-cells-all \
    top-revision-geometry top-revision-geometry-fails sram-toggle-rates sram-toggle-rates-fails \
    sram-extra-edge-fails sram-gate-assertion-fails sram-open-assertion-fails register-gate-assertion-fails \
    register-activity mutant-equivalence unit-equivalence unit-equivalence-fails top-flat-timing-80 lane-power-80 top-power-80 \
    top-metal-eco-exercise top-metal-eco-exercise-frozen top-metal-eco-exercise-fails lane-eco-exercise top-eco-exercise
.PHONY: signoff signoff-run
# the release bars hold, so that an open item fails
SIGNOFF_RELEASE ?= --release
signoff-run:
	$(SIGNOFF) -j $(SIGNOFF_CORES) $(SIGNOFF_RELEASE)

# the top's power on the workload at 80 MHz, from sign-off's power check alone on the same layout at 12.5 ns
.PHONY: power-80
power-80:
	$(SIGNOFF) -D grade=80mhz -j $(SIGNOFF_CORES) --only power --out build/signoff/$(LEVEL)_80mhz

signoff:
	@mkdir -p build/logs
	@failed=0; for step in $(SIGNOFF_STEPS); do \
	    if $(MAKE) --no-print-directory $$step > build/logs/signoff.$$step.log 2>&1; then \
	        echo "PASS $$step"; else echo "FAIL $$step"; failed=$$((failed + 1)); fi; \
	    grep -E '^SIGNOFF ' build/logs/signoff.$$step.log || true; \
	done; test $$failed -eq 0

# cycle model of the arbitration against the RTL's directed geometry runs, and the table that the
# specification cites
MODEL_BUILD = build/model
MODEL_RTL_LOG = $(BENCH_BUILD)/geometries.1.log
.PHONY: model-check model-check-fails model-cycles
model-check:
	@mkdir -p $(MODEL_BUILD)
	$(MAKE) --no-print-directory bench TEST=geometries SEED=1
	python3 model/arbitration.py --rtl $(MODEL_RTL_LOG) --rst > $(MODEL_BUILD)/model_cycles.table

# the comparison must fail on a run whose length differs from the model's in one pulse
model-check-fails:
	@mkdir -p $(MODEL_BUILD)
	@test -f $(MODEL_RTL_LOG) || { echo "model: no geometries run in $(MODEL_RTL_LOG)"; exit 1; }
	sed -f tests/cases/geometries_one_pulse_longer.sed $(MODEL_RTL_LOG) > $(MODEL_BUILD)/geometries_bad.log
	@if cmp -s $(MODEL_RTL_LOG) $(MODEL_BUILD)/geometries_bad.log; then echo "model: the edit changed nothing"; exit 1; fi
	@if python3 model/arbitration.py --rtl $(MODEL_BUILD)/geometries_bad.log > $(MODEL_BUILD)/bad.txt 2>&1; then \
	    echo "model: the comparison passed a wrong pulse length"; exit 1; fi
	@grep 'differ between the model and the RTL' $(MODEL_BUILD)/bad.txt

model-cycles: model-check
	{ cat runs/model_cycles.head; cat $(MODEL_BUILD)/model_cycles.table; } > runs/model_cycles.rst

# transitions at the SRAMs' address and mask pins, from the last flat timing of the top
SRAM_PIN_RUN ?= top-8
.PHONY: sram-pin-table
sram-pin-table:
	python3 scripts/sram_pin_table.py build/bpa_top/reports/flat_timing.func.sram_pins.txt $(SRAM_PIN_RUN) \
	    > build/sram_pin_slew.rst
	cp build/sram_pin_slew.rst runs/sram_pin_slew.rst
