# idle-register clock gates

# each design assertion on the gated registers must fire on a copy of its unit that breaks what it guards, in
# one short run of the top's bench or of the lane's, and the assertions that fire must be exactly those named
REGISTER_GATES_BUILD = build/register_gates
REGISTER_GATES_CASES = drain_store_short gather_capture_early geometry_run_late fetch_context_late \
    fetch_context_open

# each case gives its unit, its bench, run and seed, and a text from the first line of each assertion that
# must fire
# the drain's check of an arrival at a full store cannot fire alone. While the credits balance, a full store
# has no read in flight, so its case gives the store one entry too few, and the check on to_store fires with it.
register_gates_file_drain_store_short = rtl/bpa_drain.sv
register_gates_run_drain_store_short = bench drain 0
register_gates_text_drain_store_short = from_store && store_read_q == store_write_q;to_store |-> store_count_q

register_gates_file_gather_capture_early = rtl/bpa_gather.sv
register_gates_run_gather_capture_early = bench apb_errors 0
register_gates_text_gather_capture_early = valid_2_q[j] |-> bank_read_q

register_gates_file_geometry_run_late = rtl/bpa_geometry.sv
register_gates_run_geometry_run_late = bench apb_errors 0
register_gates_text_geometry_run_late = state_q == RUN && slot_q >=

register_gates_file_fetch_context_late = rtl/bpa_lane_fetch.sv
register_gates_run_fetch_context_late = lane-bench pulses 1
register_gates_text_fetch_context_late = context_gate_open:

register_gates_file_fetch_context_open = rtl/bpa_lane_fetch.sv
register_gates_run_fetch_context_open = lane-bench pulses 1
register_gates_text_fetch_context_open = context_entry_held:

# the copy of a case's unit
register_gates_copy = $(REGISTER_GATES_BUILD)/$(1)/$(notdir $(register_gates_file_$(1)))

# $(1) case, $(2) the copy of its unit, $(3) its folder
register_gates_bench = $(MAKE) --no-print-directory bench TEST=$(word 2,$(register_gates_run_$(1))) \
    SEED=$(word 3,$(register_gates_run_$(1))) BENCH_BUILD=$(3) \
    XPROP_RTL='$(patsubst $(register_gates_file_$(1)),$(2),$(XPROP_RTL))'
register_gates_bench_log = $(2)/$(word 2,$(register_gates_run_$(1))).$(word 3,$(register_gates_run_$(1))).log
register_gates_lane-bench = $(MAKE) --no-print-directory lane-bench LANE_TEST=$(word 2,$(register_gates_run_$(1))) \
    SEED=$(word 3,$(register_gates_run_$(1))) BENCH_BUILD=$(3) \
    LANE_RTL='$(patsubst $(register_gates_file_$(1)),$(2),$(LANE_RTL))'
register_gates_lane-bench_log = $(2)/lane.$(word 2,$(register_gates_run_$(1))).$(word 3,$(register_gates_run_$(1))).log

# $(1) case
define register_gates_case
	@mkdir -p $(REGISTER_GATES_BUILD)/$(1)
	@sed -f tests/cases/register_gates_$(1).sed $(register_gates_file_$(1)) > $(call register_gates_copy,$(1))
	@if cmp -s $(register_gates_file_$(1)) $(call register_gates_copy,$(1)); then \
	    echo "register gates: the $(1) edit changed nothing"; exit 1; fi
	@rm -f $(call register_gates_$(firstword $(register_gates_run_$(1)))_log,$(1),$(REGISTER_GATES_BUILD)/$(1))
	@if $(call register_gates_$(firstword $(register_gates_run_$(1))),$(1),$(call register_gates_copy,$(1)),$(REGISTER_GATES_BUILD)/$(1)) \
	    > $(REGISTER_GATES_BUILD)/$(1).log 2>&1; then \
	    echo "register gates: the bench passed the $(1) copy"; exit 1; fi
	@set -f; copy=$(call register_gates_copy,$(1)); \
	    log=$(call register_gates_$(firstword $(register_gates_run_$(1)))_log,$(1),$(REGISTER_GATES_BUILD)/$(1)); \
	    test -f $$log || { echo "register gates: no log of the $(1) run"; cat $(REGISTER_GATES_BUILD)/$(1).log; exit 1; }; \
	    texts='$(register_gates_text_$(1))'; expected=; IFS=';'; \
	    for text in $$texts; do \
	        test $$(grep -cF "$$text" $$copy) -eq 1 || { echo "register gates: '$$text' is not one line of $$copy"; exit 1; }; \
	        line=$$(grep -nF "$$text" $$copy | cut -d: -f1); \
	        start=$$(head -n $$line $$copy | grep -n 'assert property' | tail -1 | cut -d: -f1); \
	        expected="$$expected$$copy:$$start "; \
	    done; unset IFS; \
	    expected=$$(printf '%s\n' $$expected | sort -u); \
	    fired=$$(grep -oE '$(call SIM_ASSERTION_FAILED,[^ :]+)' $$log | cut -d: -f1,2 | sort -u); \
	    echo "== $(1)"; grep -E '^BENCH|, [0-9]+ errors$$' $$log; \
	    for place in $$fired; do \
	        echo "assertion at $$place failed $$(grep -cF "$$place: " $$log) times:" $$(sed -n "$$(($${place##*:} + 1))p" $$copy); \
	    done; \
	    test -n "$$fired" || { echo "register gates: no assertion failed on the $(1) copy"; \
	        grep -m20 -E 'rror|FAIL' $$log; exit 1; }; \
	    test "$$fired" = "$$expected" || { echo "register gates: expected to fail:" $$expected; exit 1; }

endef

.PHONY: register-gate-assertion-fails
register-gate-assertion-fails:
	$(foreach case,$(REGISTER_GATES_CASES),$(call register_gates_case,$(case)))
	@echo "the design's assertions on the gated registers fail on the broken copies, as they must"
