# sequential equivalence of sequencer mutants with the RTL

MUTANT_EQUIV_BUILD ?= build/equiv
MUTANT_EQUIV_RTL = rtl/bpa_sequencer.sv
MUTANT_EQUIV_JOB = tests/equiv/sequencer.sby
MUTANT_EQUIV_MITER = tests/equiv/sequencer_miter.sv

.PHONY: mutant-equivalence

# the surviving mutant whose pulse-length counter also counts outside a pulse must be proved equal to the
# RTL under the sequencer's input contract, and the proof must fail on last_pulse_cycles, with a
# counterexample, for a counter that restarts at 0 and for that mutant without the lane contract
# any answer other than the expected PASS or FAIL fails the target
# $(1) run, $(2) mutation, $(3) task, $(4) expected answer, $(5) output that must differ on a FAIL
define mutant_equivalence_run
	@mkdir -p $(MUTANT_EQUIV_BUILD)
	@sed -f tests/cases/sequencer_$(2).sed $(MUTANT_EQUIV_RTL) > $(MUTANT_EQUIV_BUILD)/$(2).sv
	@if cmp -s $(MUTANT_EQUIV_RTL) $(MUTANT_EQUIV_BUILD)/$(2).sv; then \
	    echo "equivalence: the $(2) edit changed nothing"; exit 1; fi
	@SEQUENCER_MUTANT=$(MUTANT_EQUIV_BUILD)/$(2).sv TMPDIR=/tmp sby -f -d $(MUTANT_EQUIV_BUILD)/$(1) \
	    $(MUTANT_EQUIV_JOB) $(3) > $(MUTANT_EQUIV_BUILD)/$(1).log 2>&1; \
	answer=$$(cut -d' ' -f1 $(MUTANT_EQUIV_BUILD)/$(1)/status 2>/dev/null); \
	echo "== $(1): $${answer:-no answer}, expected $(4)"; \
	grep -E 'Property proved|summary: (engine_|counterexample|  failed)|DONE' $(MUTANT_EQUIV_BUILD)/$(1).log; \
	test "$$answer" = "$(4)" || { tail -20 $(MUTANT_EQUIV_BUILD)/$(1).log; exit 1; }; \
	if [ "$(4)" = FAIL ]; then \
	    test -s $(MUTANT_EQUIV_BUILD)/$(1)/engine_0/trace.vcd || { echo "equivalence: no counterexample"; exit 1; }; \
	    line=$$(sed -nE 's/.*failed assertion .* at sequencer_miter\.sv:([0-9]+)\..*/\1/p' \
	        $(MUTANT_EQUIV_BUILD)/$(1).log | head -1); \
	    test -n "$$line" || { echo "equivalence: no failed assertion named"; exit 1; }; \
	    sed -n "$${line}p" $(MUTANT_EQUIV_MITER) | grep '$(5)' \
	        || { echo "equivalence: the counterexample is not on $(5)"; exit 1; }; \
	fi

endef

mutant-equivalence:
	$(call mutant_equivalence_run,counts_outside_pulse,counts_outside_pulse,contract,PASS)
	$(call mutant_equivalence_run,count_starts_at_zero,count_starts_at_zero,contract,FAIL,last_pulse_cycles)
	$(call mutant_equivalence_run,counts_outside_pulse_without_lane_contract,counts_outside_pulse,without_lane_contract,FAIL,last_pulse_cycles)
	@echo "the mutant is equivalent under the lane contract, and the proof fails where it must"

# the surviving lane mutant whose context gate of return buffer entry 1 opens without pixel_valid must be
# proved equal to the lane at its ports from the core reset, and the proof must find the difference of a gate
# that also opens on a full buffer, when entry 1 may hold the oldest pixel
# the mutant is synthesized like the lane and compared with the lane's RTL, so run it with LEVEL=bpa_lane
LANE_MUTANT_BUILD ?= build/equiv/lane
LANE_MUTANT_RTL = rtl/bpa_lane_fetch.sv
LANE_MUTANT_WALL_S ?= 300

.PHONY: fetch-mutant-equivalence

# $(1) mutation, $(2) expected exit: 0 a proof, 1 a difference
define fetch_mutant_run
	@mkdir -p $(LANE_MUTANT_BUILD)/$(1)
	@sed -f tests/cases/lane_fetch_$(1).sed $(LANE_MUTANT_RTL) > $(LANE_MUTANT_BUILD)/$(1)/$(notdir $(LANE_MUTANT_RTL))
	@if cmp -s $(LANE_MUTANT_RTL) $(LANE_MUTANT_BUILD)/$(1)/$(notdir $(LANE_MUTANT_RTL)); then \
	    echo "equivalence: the $(1) edit changed nothing"; exit 1; fi
	@SYNTH_OUTPUT=$(LANE_MUTANT_BUILD)/$(1)/netlist.v DONT_USE_CELLS='$(DONT_USE_SYNTH)' \
	    RTL_FILES='$(patsubst $(LANE_MUTANT_RTL),$(LANE_MUTANT_BUILD)/$(1)/$(notdir $(LANE_MUTANT_RTL)),$(RTL_FILES))' \
	    $(SYNTH_RUN) > $(LANE_MUTANT_BUILD)/$(1)/synth.log 2>&1 || { tail -20 $(LANE_MUTANT_BUILD)/$(1)/synth.log; exit 1; }
	@status=0; SYNTH_STAGES=$(LANE_MUTANT_BUILD)/$(1)/netlist.stages EQUIV_RESETS=core_rst_n=0 \
	    EQUIV_WALL_S=$(LANE_MUTANT_WALL_S) $(EQUIV_MUTANT_RUN) $(LANE_MUTANT_BUILD)/$(1)/netlist.v \
	    $(LANE_MUTANT_BUILD)/$(1)/proof > $(LANE_MUTANT_BUILD)/$(1).log 2>&1 || status=$$?; \
	echo "== $(1): exit $$status, expected $(2)"; tail -3 $(LANE_MUTANT_BUILD)/$(1).log; \
	test $$status -eq $(2) || exit 1; \
	if [ $(2) -ne 0 ]; then \
	    grep -oE '$(EQUIV_PORT_DIFFERENCE)' $(call EQUIV_LOG,$(LANE_MUTANT_BUILD)/$(1)/proof) \
	        || { echo "equivalence: the difference is at no port of the lane"; exit 1; }; \
	fi

endef

fetch-mutant-equivalence:
	@test "$(LEVEL)" = bpa_lane || { echo "equivalence: the lane mutant is checked with LEVEL=bpa_lane"; exit 1; }
	$(call fetch_mutant_run,full_entry_loaded,1)
	$(call fetch_mutant_run,free_entry_loaded,0)
	@echo "the lane mutant is equivalent at the lane's ports, and the proof fails where it must"
