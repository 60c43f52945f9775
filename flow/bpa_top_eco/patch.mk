# functional patch
# release 1.3's gates go on spare cells of release 1.2's routed top by connectivity alone. The stage destroys
# the wires of every net that it changes and lists those nets in 14_patch.nets for the router.
PATCH_INPUT ?= build/bpa_top/12_eco.odb
PATCH_BUILD ?= $(BUILD)
PATCH_REPORTS = $(PATCH_BUILD)/reports
PATCH_STAGE = flow/bpa_top_eco/14_patch.tcl

$(PATCH_BUILD)/14_patch.sum: $(PATCH_INPUT) $(PATCH_STAGE) $(FLOW_COMMON) flow/spares.mk FORCE
	$(call stamp,$(KIT_VARIABLES) SPARE_GROUP)

$(PATCH_BUILD)/14_patch.odb $(PATCH_BUILD)/14_patch.def $(PATCH_BUILD)/14_patch.nets $(PATCH_BUILD)/14_patch.spares &: $(PATCH_BUILD)/14_patch.sum
	@mkdir -p $(PATCH_BUILD)/logs $(PATCH_REPORTS)
	STAGE_INPUT=$(PATCH_INPUT) STAGE_OUTPUT=$(PATCH_BUILD)/14_patch REPORT_DIR=$(PATCH_REPORTS) $(CORNER_LIBS) \
	    $(PNR_RUN) $(PATCH_STAGE) > $(PATCH_BUILD)/logs/14_patch.log 2>&1 \
	    || { tail -20 $(PATCH_BUILD)/logs/14_patch.log; exit 1; }

# netlist of the patched layout without taps and fill
$(PATCH_BUILD)/14_patch.v: $(PATCH_BUILD)/14_patch.odb flow/bpa_top/netlist.tcl
	STAGE_INPUT=$< STAGE_OUTPUT=$(PATCH_BUILD)/14_patch $(CORNER_LIBS) $(PNR_RUN) flow/bpa_top/netlist.tcl \
	    > $(PATCH_BUILD)/logs/14_patch_netlist.log 2>&1 || { tail -20 $(PATCH_BUILD)/logs/14_patch_netlist.log; exit 1; }

.PHONY: patch patch-equivalence patch-equivalence-fails patch-clock-fails
patch: $(PATCH_BUILD)/14_patch.odb

# equivalence of the patched layout with the patched RTL and its synthesis stages, scan held off, from a
# reset of both domains, with the level's own sources unless others are named
PATCH_RTL_FILES ?= $(RTL_FILES)
PATCH_RTL_DEFINES ?= $(RTL_DEFINES)
PATCH_SYNTH_STAGES ?= $(SYNTH_STAGES)
PATCH_EQUIV_RESETS = core_rst_n=0 apb_rst_n=0
PATCH_EQUIV_RUN = RTL_FILES='$(PATCH_RTL_FILES)' RTL_DEFINES='$(PATCH_RTL_DEFINES)' SYNTH_STAGES=$(PATCH_SYNTH_STAGES) \
    EQUIV_RESETS='$(PATCH_EQUIV_RESETS)' $(EQUIV_RUN)
patch-equivalence: $(PATCH_BUILD)/14_patch.v $(PATCH_SYNTH_STAGES)
	$(PATCH_EQUIV_RUN) $< $(PATCH_BUILD)/patch_equivalence

# the check must find a difference in release 1.2's layout, which has no halt, and in the patch with the
# halt bit's write multiplexer swapped; no answer fails the target as a pass would
PATCH_BASE_NETLIST ?= build/bpa_top/12_eco.v
PATCH_EQUIV_BAD = $(PATCH_BUILD)/patch_equivalence_bad
patch-equivalence-fails: $(PATCH_BUILD)/14_patch.v $(PATCH_BASE_NETLIST) tests/cases/patch_halt_write_swapped.sed \
    $(PATCH_SYNTH_STAGES)
	@mkdir -p $(PATCH_EQUIV_BAD)
	sed -f tests/cases/patch_halt_write_swapped.sed $< > $(PATCH_EQUIV_BAD)/halt_write_swapped.v
	@if cmp -s $< $(PATCH_EQUIV_BAD)/halt_write_swapped.v; then echo "patch: the halt_write_swapped edit changed nothing"; exit 1; fi
	@for case in $(PATCH_BASE_NETLIST) $(PATCH_EQUIV_BAD)/halt_write_swapped.v; do \
	    name=$$(basename $$case .v); status=0; \
	    $(PATCH_EQUIV_RUN) $$case $(PATCH_EQUIV_BAD)/$$name > $(PATCH_EQUIV_BAD)/$$name.txt 2>&1 \
	        || status=$$?; \
	    echo "== $$name: exit $$status"; grep -o 'Verdict: [A-Z-]* (exit [0-9])' $(PATCH_EQUIV_BAD)/$$name.txt; \
	    test $$status -eq 1 || { echo "patch: the check did not find the difference in $$name"; exit 1; }; \
	done
	@echo "the equivalence check finds both differences, as it must"

# the stage must stop on its clock rule when it is made to take the flop of the apb_clk group beside the
# APB logic, and write no layout
PATCH_APB_GROUP = south_0_5
PATCH_CLOCK_BAD = $(PATCH_BUILD)/patch_clock_bad
patch-clock-fails: $(PATCH_INPUT) $(PATCH_STAGE)
	@rm -rf $(PATCH_CLOCK_BAD)
	@mkdir -p $(PATCH_CLOCK_BAD)/reports
	@if PATCH_FLOP_GROUP=$(PATCH_APB_GROUP) STAGE_INPUT=$(PATCH_INPUT) STAGE_OUTPUT=$(PATCH_CLOCK_BAD)/14_patch \
	    REPORT_DIR=$(PATCH_CLOCK_BAD)/reports $(CORNER_LIBS) $(PNR_RUN) $(PATCH_STAGE) \
	    > $(PATCH_CLOCK_BAD)/14_patch.log 2>&1; then \
	    echo "patch: the stage took the flop of $(PATCH_APB_GROUP)"; exit 1; fi
	@grep -E 'FLW-0105.*spare_$(PATCH_APB_GROUP)_flop.* apb_clk' $(PATCH_CLOCK_BAD)/14_patch.log \
	    || { echo "patch: the stage stopped, but not on its clock rule"; tail -5 $(PATCH_CLOCK_BAD)/14_patch.log; exit 1; }
	@test ! -e $(PATCH_CLOCK_BAD)/14_patch.odb || { echo "patch: the stage wrote a layout"; exit 1; }
	@echo "the patch stage refuses the apb_clk group's flop, as it must"
