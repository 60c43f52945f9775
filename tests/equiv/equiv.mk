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
