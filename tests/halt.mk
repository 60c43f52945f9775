# halt on error

# the design's assertions on the halt must fail on registers whose gate takes the halt bit's old value, so that a
# write that sets it with a flag already set lets RUN through for a cycle, and on registers in which both events,
# or the overrun alone, clear RUN only a cycle after their edge, through the flag
HALT_BUILD = build/halt
HALT_BAD_FILE = rtl/bpa_registers.sv
HALT_BAD_CASES = gate_old_value event_late overrun_late

# $(1) case
define halt_bad_case
	@mkdir -p $(HALT_BUILD)/$(1)
	@sed -f tests/cases/halt_$(1).sed $(HALT_BAD_FILE) > $(HALT_BUILD)/$(1)/$(notdir $(HALT_BAD_FILE))
	@if cmp -s $(HALT_BAD_FILE) $(HALT_BUILD)/$(1)/$(notdir $(HALT_BAD_FILE)); then \
	    echo "halt: the $(1) edit changed nothing"; exit 1; fi
	@printf '%s\n' $(XPROP_DEFINES) $(BENCH_DEFINES) $(CELL_MODELS) \
	    $(patsubst $(HALT_BAD_FILE),$(HALT_BUILD)/$(1)/$(notdir $(HALT_BAD_FILE)),$(XPROP_RTL)) \
	    tb/sram_model.sv $(BENCH_FILES) > $(HALT_BUILD)/$(1)/files.f
	@if $(call SIM_RUN,$(HALT_BUILD)/$(1)/files.f,bpa_tb) +test=halt +seed=1 > $(HALT_BUILD)/$(1).log 2>&1; then \
	    echo "halt: the bench passed the $(1) registers"; exit 1; fi
	@echo "== $(1)"; grep -E 'BENCH|errors' $(HALT_BUILD)/$(1).log
	@copy=$(HALT_BUILD)/$(1)/$(notdir $(HALT_BAD_FILE)); \
	    lines=$$(grep -oE '$(call SIM_ASSERTION_FAILED,$(HALT_BUILD)/$(1)/$(notdir $(HALT_BAD_FILE)))' \
	        $(HALT_BUILD)/$(1).log | cut -d: -f2 | sort -n | uniq -c); \
	    test -n "$$lines" || { echo "halt: no assertion of the registers failed on the $(1) edit"; \
	        grep -m20 -E 'rror|FAIL' $(HALT_BUILD)/$(1).log; exit 1; }; \
	    echo "$$lines" | while read count line; do \
	        echo "assertion at line $$line failed $$count times:" $$(sed -n "$$((line + 1))p" $$copy); \
	    done

endef

.PHONY: halt-assertion-fails
halt-assertion-fails:
	$(foreach case,$(HALT_BAD_CASES),$(call halt_bad_case,$(case)))
	@echo "the design's assertions fail on the broken halt, as they must"

# the halt run's trials must meet the cycle in which the core takes each kind of write at the edge of a line
# error, as the probe of the registers finds them: a CTRL write that sets RUN and HALT_ON_ERROR from either
# value of HALT_ON_ERROR, one that sets RUN and clears HALT_ON_ERROR, and a clear of LINE_ERROR
HALT_COINCIDENT = "writes of 3 with HALT_ON_ERROR at 1" "writes of 3 with HALT_ON_ERROR at 0" \
    "writes of 1 with HALT_ON_ERROR at 1" "clears of LINE_ERROR"

# $(1) log of the halt run
define halt_coincidence
	@for kind in $(HALT_COINCIDENT); do \
	    grep -qE "^halt probe: $$kind,? at the edge of a line error: [1-9]" $(1) \
	        || { echo "halt: no $$kind met a line error in the cycle that took it"; exit 1; }; \
	done
	@grep -E '^halt probe: (CTRL write|clear) ' $(1)
endef

.PHONY: halt-coincidence halt-coincidence-fails
halt-coincidence:
	$(MAKE) --no-print-directory bench TEST=halt SEED=1
	$(call halt_coincidence,$(BENCH_BUILD)/halt.1.log)

# the check must fail on a bench whose trials start too late to meet the write
HALT_LATE_BUILD = $(HALT_BUILD)/trials_late
halt-coincidence-fails:
	@mkdir -p $(HALT_LATE_BUILD)
	@sed -f tests/cases/halt_trials_late.sed tb/bpa_tb.sv > $(HALT_LATE_BUILD)/bpa_tb.sv
	@if cmp -s tb/bpa_tb.sv $(HALT_LATE_BUILD)/bpa_tb.sv; then echo "halt: the edit changed nothing"; exit 1; fi
	@$(MAKE) --no-print-directory bench TEST=halt SEED=1 BENCH_BUILD=$(HALT_LATE_BUILD) \
	    BENCH_FILES='$(patsubst tb/bpa_tb.sv,$(HALT_LATE_BUILD)/bpa_tb.sv,$(BENCH_FILES))' \
	    > $(HALT_LATE_BUILD).log 2>&1 || true
	@if $(MAKE) --no-print-directory halt-coincidence-check HALT_LOG=$(HALT_LATE_BUILD)/halt.1.log \
	    > $(HALT_LATE_BUILD).check.log 2>&1; then echo "halt: the check passed trials that miss the write"; exit 1; fi
	@cat $(HALT_LATE_BUILD).check.log
	@echo "the coincidence check fails the late trials, as it must"

.PHONY: halt-coincidence-check
halt-coincidence-check:
	@test -f $(HALT_LOG) || { echo "halt: no log $(HALT_LOG)"; exit 1; }
	$(call halt_coincidence,$(HALT_LOG))
