# gated SRAM clocks

SRAM_BUILD = build/sram_gates
SRAM_FILE = rtl/bpa_sram.sv
SRAM_PROBE = tests/sram_gates/sram_clock_probe.sv
SRAM_INSTANCES = line_bank0 line_bank1 line_bank2 line_bank3 acc_bank0 acc_bank1 acc_bank2 acc_bank3

# $(1) case, $(2) the RTL files, $(3) run, $(4) seed
define sram_case_run
	@printf '%s\n' $(XPROP_DEFINES) $(BENCH_DEFINES) $(CELL_MODELS) $(2) tb/sram_model.sv $(BENCH_FILES) \
	    > $(SRAM_BUILD)/$(1)/files.f
	@if $(call SIM_RUN,$(SRAM_BUILD)/$(1)/files.f,bpa_tb) +test=$(3) +seed=$(4) > $(SRAM_BUILD)/$(1).log 2>&1; then \
	    echo "sram: the bench passed the $(1) copy"; exit 1; fi
endef

# $(1) case, $(2) the file that holds the assertion, $(3) its label, $(4) the instance in which it must fire
define sram_assertion_fired
	@line=$$(grep -n '$(3): assert property' $(2) | cut -d: -f1); \
	    test -n "$$line" || { echo "sram: no assertion $(3) in $(2)"; exit 1; }; \
	    fired=$$(grep -oE '$(call SIM_ASSERTION_FAILED,$(2))' $(SRAM_BUILD)/$(1).log | cut -d: -f2 | sort -un); \
	    test "$$fired" = "$$line" || { echo "sram: the $(1) copy fired lines '$$fired' of $(2), not $(3) at $$line"; \
	        grep -m10 -E 'rror|FAIL' $(SRAM_BUILD)/$(1).log; exit 1; }; \
	    grep -q 'Scope: bpa_tb\.dut\.u_$(4)\.$(3)$$' $(SRAM_BUILD)/$(1).log \
	        || { echo "sram: $(3) did not fire in u_$(4) on the $(1) copy"; exit 1; }; \
	    scopes=$$(grep -oE 'Scope: bpa_tb\.dut\.u_[a-z_0-9]+\.$(3)$$' $(SRAM_BUILD)/$(1).log | cut -d. -f3 | sort -u | tr '\n' ' '); \
	    echo "$(1): line $$line ($(3)) failed $$(grep -cE '$(call SIM_ASSERTION_FAILED,$(2))' $(SRAM_BUILD)/$(1).log) times, in $$scopes"
endef

# the read check must fire when the line banks lose their extra edge, on the run whose pulses read the last
# words of a half that was just filled
SRAM_EXTRA_BUILD = $(SRAM_BUILD)/no_extra_edge
SRAM_LOADER_FILE = rtl/bpa_line_loader.sv

.PHONY: sram-extra-edge-fails
sram-extra-edge-fails:
	@mkdir -p $(SRAM_EXTRA_BUILD)
	@sed -f tests/cases/sram_no_extra_edge.sed $(SRAM_LOADER_FILE) > $(SRAM_EXTRA_BUILD)/$(notdir $(SRAM_LOADER_FILE))
	@if cmp -s $(SRAM_LOADER_FILE) $(SRAM_EXTRA_BUILD)/$(notdir $(SRAM_LOADER_FILE)); then \
	    echo "sram: the no_extra_edge edit changed nothing"; exit 1; fi
	$(call sram_case_run,no_extra_edge,$(patsubst $(SRAM_LOADER_FILE),$(SRAM_EXTRA_BUILD)/$(notdir $(SRAM_LOADER_FILE)),$(XPROP_RTL)),pairs_edges,0)
	$(call sram_assertion_fired,no_extra_edge,$(SRAM_FILE),read_meets_held_write,line_bank2)
	@echo "the read check fails the line banks without their extra edge, as it must"

# each gate's check must fire on a copy in which that gate alone is always enabled: the instance takes a copy
# of the wrapper whose enable is tied high
SRAM_OPEN_CASES = $(foreach instance,$(SRAM_INSTANCES),$(instance).port0 $(instance).port1)

# $(1) instance, $(2) port
define sram_open_case
	@mkdir -p $(SRAM_BUILD)/$(1)_$(2)_open
	@sed -f tests/cases/sram_$(2)_open.sed $(SRAM_FILE) > $(SRAM_BUILD)/$(1)_$(2)_open/bpa_sram_$(2)_open.sv
	@sed 's/^\( *\)bpa_sram u_$(1) (/\1bpa_sram_$(2)_open u_$(1) (/' rtl/bpa_top.sv > $(SRAM_BUILD)/$(1)_$(2)_open/bpa_top.sv
	@if cmp -s rtl/bpa_top.sv $(SRAM_BUILD)/$(1)_$(2)_open/bpa_top.sv; then echo "sram: no instance u_$(1)"; exit 1; fi
	$(call sram_case_run,$(1)_$(2)_open,$(patsubst rtl/bpa_top.sv,$(SRAM_BUILD)/$(1)_$(2)_open/bpa_top.sv $(SRAM_BUILD)/$(1)_$(2)_open/bpa_sram_$(2)_open.sv,$(XPROP_RTL)),apb_errors,0)
	$(call sram_assertion_fired,$(1)_$(2)_open,$(SRAM_BUILD)/$(1)_$(2)_open/bpa_sram_$(2)_open.sv,$(2)_edge,$(1))

endef

.PHONY: sram-gate-assertion-fails
sram-gate-assertion-fails:
	$(foreach case,$(SRAM_OPEN_CASES),$(call sram_open_case,$(basename $(case)),$(subst .,,$(suffix $(case)))))
	@echo "the gate checks fail each of the 16 gates held open, as they must"

# the checks that a gate opens must fire on wrappers whose gates stay closed in reset, and on a loader that
# gives no extra edge after a discard
# $(1) case, $(2) the file that the case edits, $(3) the assertion, $(4) an instance in which it must fire
define sram_closed_case
	@mkdir -p $(SRAM_BUILD)/$(1)
	@sed -f tests/cases/sram_$(1).sed $(2) > $(SRAM_BUILD)/$(1)/$(notdir $(2))
	@if cmp -s $(2) $(SRAM_BUILD)/$(1)/$(notdir $(2)); then echo "sram: the $(1) edit changed nothing"; exit 1; fi
	$(call sram_case_run,$(1),$(patsubst $(2),$(SRAM_BUILD)/$(1)/$(notdir $(2)),$(XPROP_RTL)),apb_errors,0)
	$(call sram_assertion_fired,$(1),$(SRAM_BUILD)/$(1)/$(notdir $(2)),$(3),$(4))

endef

.PHONY: sram-open-assertion-fails
sram-open-assertion-fails:
	$(call sram_closed_case,port0_closed_in_reset,$(SRAM_FILE),port0_open,line_bank0)
	$(call sram_closed_case,port1_closed_in_reset,$(SRAM_FILE),port1_open,acc_bank0)
	$(call sram_closed_case,discard_edge_lost,$(SRAM_LOADER_FILE),extra_edge_timing,line_loader)
	@echo "the checks that the gates open fail the closed gates and the lost extra edge, as they must"

# toggle rates on the workload, from the probe bound into every wrapper
SRAM_RATES_BUILD = $(SRAM_BUILD)/rates
SRAM_RATES_TABLE = $(SRAM_BUILD)/sram_toggle_rates.rst

# $(1) bench build folder, $(2) RTL files
define sram_rates_run
	$(MAKE) --no-print-directory bench TEST=workload SEED=0 BENCH_BUILD=$(1) XPROP_RTL='$(2)' \
	    BENCH_PROBES='$(BENCH_PROBES) $(SRAM_PROBE)'
endef

.PHONY: sram-toggle-rates sram-toggle-rates-fails
sram-toggle-rates:
	$(call sram_rates_run,$(SRAM_RATES_BUILD),$(XPROP_RTL))
	python3 tests/sram_gates/toggle_table.py --period-ns $(BENCH_PERIOD) $(SRAM_RATES_BUILD)/workload.0.log $(SRAM_RATES_TABLE)

# the table must fail on a log that lacks one pin's counts, and on a wrapper whose port 0 pin takes the clock
# past its gate
SRAM_UNGATED_BUILD = $(SRAM_BUILD)/ungated
sram-toggle-rates-fails: sram-toggle-rates
	@mkdir -p $(SRAM_UNGATED_BUILD)
	@sed -f tests/cases/sram_rates_line_lost.sed $(SRAM_RATES_BUILD)/workload.0.log > $(SRAM_BUILD)/line_lost.log
	@if cmp -s $(SRAM_RATES_BUILD)/workload.0.log $(SRAM_BUILD)/line_lost.log; then echo "sram: the line_lost edit changed nothing"; exit 1; fi
	@if python3 tests/sram_gates/toggle_table.py --period-ns $(BENCH_PERIOD) $(SRAM_BUILD)/line_lost.log $(SRAM_BUILD)/line_lost.rst \
	    > $(SRAM_BUILD)/line_lost.out 2>&1; then echo "sram: the table passed a log without acc_bank2 port 1"; exit 1; fi
	@grep 'no count of acc_bank2 port 1' $(SRAM_BUILD)/line_lost.out
	@sed -f tests/cases/sram_port0_ungated.sed $(SRAM_FILE) > $(SRAM_UNGATED_BUILD)/$(notdir $(SRAM_FILE))
	@if cmp -s $(SRAM_FILE) $(SRAM_UNGATED_BUILD)/$(notdir $(SRAM_FILE)); then echo "sram: the ungated edit changed nothing"; exit 1; fi
	@$(call sram_rates_run,$(SRAM_UNGATED_BUILD),$(patsubst $(SRAM_FILE),$(SRAM_UNGATED_BUILD)/$(notdir $(SRAM_FILE)),$(XPROP_RTL))) \
	    > $(SRAM_UNGATED_BUILD).log 2>&1 || { echo "sram: the ungated copy's bench failed"; tail -5 $(SRAM_UNGATED_BUILD).log; exit 1; }
	@if python3 tests/sram_gates/toggle_table.py --period-ns $(BENCH_PERIOD) $(SRAM_UNGATED_BUILD)/workload.0.log $(SRAM_UNGATED_BUILD)/table.rst \
	    > $(SRAM_BUILD)/ungated.out 2>&1; then echo "sram: the table passed an ungated pin"; exit 1; fi
	@grep 'not clocked by its gate' $(SRAM_BUILD)/ungated.out
	@echo "the toggle table fails a missing count and an ungated pin, as it must"
