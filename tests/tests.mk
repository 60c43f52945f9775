# simulation checks of the netlists and the RTL

CELL_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
    $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v

.PHONY: scan-shift scan-shift-fails xprop xprop-fails

# scan shift
# the lane runs its routed netlist, or the placed one before routing, and the top its newest netlist
# with the lane's; flops get a clock-to-output delay of 1 ns, because the clock trees run without delay
# and a flop late on its tree could otherwise take its predecessor's new value at the same edge
SCAN_BUILD = build/scan/$(LEVEL)
SCAN_LANE_NETLIST = $(firstword $(wildcard build/bpa_lane/views/bpa_lane.v build/bpa_lane/7_detail_place.v))
SCAN_TOP_CANDIDATES = $(wildcard build/bpa_top/12_eco.v build/bpa_top/7_detail_place.v)
SCAN_TOP_NETLIST = $(if $(SCAN_TOP_CANDIDATES),$(firstword $(shell ls -t $(SCAN_TOP_CANDIDATES))))
SCAN_LANE_REPORT = build/bpa_lane/reports/6_scan_stitch.chains.txt
SCAN_TOP_REPORT = build/bpa_top/reports/6_scan_stitch.chains.txt
SCAN_DEFINES = +define+FUNCTIONAL +define+UNIT_DELAY=\#1

ifeq ($(LEVEL),bpa_top)
SCAN_NETLIST = $(SCAN_TOP_NETLIST)
SCAN_CHAIN_ARGS = --lane-report $(SCAN_LANE_REPORT) --lane-netlist $(SCAN_LANE_NETLIST) \
    --top-report $(SCAN_TOP_REPORT) --top-netlist $(SCAN_TOP_NETLIST)
SCAN_SOURCES = $(SCAN_LANE_NETLIST) tb/sram_model.sv
SCAN_DEFINES += +define+SCAN_LEVEL_TOP
else
SCAN_NETLIST = $(SCAN_LANE_NETLIST)
SCAN_CHAIN_ARGS = --lane-report $(SCAN_LANE_REPORT) --lane-netlist $(SCAN_LANE_NETLIST)
SCAN_SOURCES =
endif

# $(1) run name, $(2) the netlist under test
define scan_shift
	@mkdir -p $(SCAN_BUILD)
	@test -n "$(SCAN_LANE_NETLIST)" -a -n "$(2)" || { echo "scan: no netlist of $(LEVEL) to simulate"; exit 1; }
	python3 tests/scan/chain_lengths.py $(SCAN_CHAIN_ARGS) > $(SCAN_BUILD)/$(1).chains.f
	printf '%s\n' $(SCAN_DEFINES) $(CELL_MODELS) $(SCAN_SOURCES) $(2) tests/scan/scan_shift_tb.sv \
	    > $(SCAN_BUILD)/$(1).files.f
	$(call SIM_RUN,$(SCAN_BUILD)/$(1).files.f,scan_shift_tb) $(SIM_NETLIST_ARGS) -f $(SCAN_BUILD)/$(1).chains.f \
	    > $(SCAN_BUILD)/$(1).log 2>&1
endef

scan-shift:
	@echo "scan: $(SCAN_NETLIST)"
	@$(call scan_shift,shift,$(SCAN_NETLIST)) || { grep -E 'scan:|rror' $(SCAN_BUILD)/shift.log | head -40; exit 1; }
	@grep 'scan:' $(SCAN_BUILD)/shift.log

# the shift must fail on a netlist with one scan input tied low, and on one whose chain goes through an
# inverted output, and must say which
SCAN_BAD_CASES = stuck inverted
scan_expect_stuck = fails
scan_expect_inverted = inverted
scan-shift-fails:
	@for case in $(SCAN_BAD_CASES); do \
	    mkdir -p $(SCAN_BUILD); \
	    sed -f tests/cases/scan_$$case.sed $(SCAN_NETLIST) > $(SCAN_BUILD)/$$case.v; \
	    if cmp -s $(SCAN_NETLIST) $(SCAN_BUILD)/$$case.v; then echo "scan: $$case edit changed nothing"; exit 1; fi; \
	done
	@$(call scan_shift,stuck,$(SCAN_BUILD)/stuck.v) && { echo "scan: the shift passed a stuck chain"; exit 1; } || true
	@$(call scan_shift,inverted,$(SCAN_BUILD)/inverted.v) && { echo "scan: the shift passed an inverted chain"; exit 1; } || true
	@for case in $(SCAN_BAD_CASES); do \
	    grep -q 'scan: chain .* fails' $(SCAN_BUILD)/$$case.log || { echo "scan: $$case run did not fail on a chain"; \
	        tail -20 $(SCAN_BUILD)/$$case.log; exit 1; }; \
	    echo "== $$case"; grep 'scan: chain .* fails' $(SCAN_BUILD)/$$case.log; \
	done
	@grep -q 'inverted' $(SCAN_BUILD)/inverted.log || { echo "scan: inversion not reported"; exit 1; }
	@echo "scan shift fails the broken netlists, as it must"

# unknown outputs after reset
# the top's RTL from an unknown start, the clock gates on the kit's cell models; a level of patched sources
# names its own design
BENCH_DESIGN ?= designs/bpa_top.json
XPROP_BUILD ?= build/xprop
XPROP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_DESIGN)"))["files"]))')
TOP_DEFINES := $(shell python3 -c 'import json; print(" ".join(f"+define+{k}={v}" for k, v in (json.load(open("$(BENCH_DESIGN)")).get("defines") or {}).items()))')
BENCH_DEFINES := $(shell python3 -c 'import json; print(" ".join(f"+define+{k}={v}" for k, v in (json.load(open("$(BENCH_DESIGN)"))["bench"].get("defines") or {}).items()))')
XPROP_DEFINES = +define+FUNCTIONAL +define+UNIT_DELAY= $(TOP_DEFINES)

# $(1) run name, $(2) the RTL files
define xprop_run
	@mkdir -p $(XPROP_BUILD)
	printf '%s\n' $(XPROP_DEFINES) $(CELL_MODELS) $(2) tb/sram_model.sv tests/xprop/reset_x_tb.sv \
	    > $(XPROP_BUILD)/$(1).files.f
	$(call SIM_RUN,$(XPROP_BUILD)/$(1).files.f,reset_x_tb) > $(XPROP_BUILD)/$(1).log 2>&1
endef

xprop:
	@$(call xprop_run,reset,$(XPROP_RTL)) || { grep -E 'xprop:|rror' $(XPROP_BUILD)/reset.log | head -40; exit 1; }
	@grep 'xprop:' $(XPROP_BUILD)/reset.log

# the check must fail on an APB block whose interrupt flop has lost its reset, and name the output
XPROP_BAD_FILE = rtl/bpa_apb.sv
xprop-fails:
	@mkdir -p $(XPROP_BUILD)/bad
	@sed -f tests/cases/xprop_no_reset.sed $(XPROP_BAD_FILE) > $(XPROP_BUILD)/bad/$(notdir $(XPROP_BAD_FILE))
	@if cmp -s $(XPROP_BAD_FILE) $(XPROP_BUILD)/bad/$(notdir $(XPROP_BAD_FILE)); then \
	    echo "xprop: the edit changed nothing"; exit 1; fi
	@$(call xprop_run,bad,$(patsubst $(XPROP_BAD_FILE),$(XPROP_BUILD)/bad/$(notdir $(XPROP_BAD_FILE)),$(XPROP_RTL))) \
	    && { echo "xprop: the check passed a flop without reset"; exit 1; } || true
	@grep -q 'xprop: apb_irq is' $(XPROP_BUILD)/bad.log || { echo "xprop: apb_irq not reported"; \
	    tail -20 $(XPROP_BUILD)/bad.log; exit 1; }
	@grep -m3 'xprop:' $(XPROP_BUILD)/bad.log
	@echo "xprop check fails the flop without reset, as it must"

# the testbench outside sign-off, in four states: make bench TEST=lines SEED=1
BENCH_BUILD ?= build/bench
TEST = workload
SEED = 0
# the bench runs outside sign-off carry the probe of the registers, which sign-off's bench may not have since it
# reaches inside the design
BENCH_PROBES = tb/bpa_tb_halt_probe.sv
# the first clock's period of the design, as sign-off runs the bench
BENCH_PERIOD ?= $(shell python3 -c 'import json; print(json.load(open("$(BENCH_DESIGN)"))["clocks"][0]["period_ns"])')
BENCH_LOG = $(BENCH_BUILD)/$(TEST).$(SEED).log
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["files"]))') $(BENCH_PROBES)

.PHONY: bench
bench:
	@mkdir -p $(BENCH_BUILD)
	printf '%s\n' $(XPROP_DEFINES) $(BENCH_DEFINES) $(CELL_MODELS) $(XPROP_RTL) tb/sram_model.sv $(BENCH_FILES) \
	    > $(BENCH_BUILD)/files.f
	$(call SIM_RUN,$(BENCH_BUILD)/files.f,bpa_tb) +test=$(TEST) +seed=$(SEED) +period_ns=$(BENCH_PERIOD) \
	    > $(BENCH_LOG) 2>&1 || { grep -E 'rror|FAIL' $(BENCH_LOG) | head -20; exit 1; }
	@grep -E 'pixels checked|BENCH' $(BENCH_LOG)
	@grep -q 'BENCH PASS' $(BENCH_LOG)

# the design's assertions on the overrun flag must fail on registers that compare in a pulse's start cycle, and
# on registers that set the flag one cycle late, which the bench's own timing windows allow
OVERRUN_BUILD = build/overrun
OVERRUN_BAD_FILE = rtl/bpa_registers.sv
OVERRUN_BAD_CASES = in_start_cycle flag_late

# $(1) case
define overrun_bad_case
	@mkdir -p $(OVERRUN_BUILD)/$(1)
	@sed -f tests/cases/overrun_$(1).sed $(OVERRUN_BAD_FILE) > $(OVERRUN_BUILD)/$(1)/$(notdir $(OVERRUN_BAD_FILE))
	@if cmp -s $(OVERRUN_BAD_FILE) $(OVERRUN_BUILD)/$(1)/$(notdir $(OVERRUN_BAD_FILE)); then \
	    echo "overrun: the $(1) edit changed nothing"; exit 1; fi
	@printf '%s\n' $(XPROP_DEFINES) $(BENCH_DEFINES) $(CELL_MODELS) \
	    $(patsubst $(OVERRUN_BAD_FILE),$(OVERRUN_BUILD)/$(1)/$(notdir $(OVERRUN_BAD_FILE)),$(XPROP_RTL)) \
	    tb/sram_model.sv $(BENCH_FILES) > $(OVERRUN_BUILD)/$(1)/files.f
	@if $(call SIM_RUN,$(OVERRUN_BUILD)/$(1)/files.f,bpa_tb) +test=overrun +seed=0 > $(OVERRUN_BUILD)/$(1).log 2>&1; then \
	    echo "overrun: the bench passed the $(1) registers"; exit 1; fi
	@echo "== $(1)"; grep -E 'BENCH|errors' $(OVERRUN_BUILD)/$(1).log
	@copy=$(OVERRUN_BUILD)/$(1)/$(notdir $(OVERRUN_BAD_FILE)); \
	    lines=$$(grep -oE '$(call SIM_ASSERTION_FAILED,$(OVERRUN_BUILD)/$(1)/$(notdir $(OVERRUN_BAD_FILE)))' \
	        $(OVERRUN_BUILD)/$(1).log | cut -d: -f2 | sort -n | uniq -c); \
	    test -n "$$lines" || { echo "overrun: no assertion of the registers failed on the $(1) edit"; \
	        grep -m20 -E 'rror|FAIL' $(OVERRUN_BUILD)/$(1).log; exit 1; }; \
	    echo "$$lines" | while read count line; do \
	        echo "assertion at line $$line failed $$count times:" $$(sed -n "$$((line + 1))p" $$copy); \
	    done

endef

.PHONY: overrun-assertion-fails
overrun-assertion-fails:
	$(foreach case,$(OVERRUN_BAD_CASES),$(call overrun_bad_case,$(case)))
	@echo "the design's assertions fail on the broken overrun flag, as they must"

# the lane's own bench outside sign-off, in four states: make lane-bench LANE_TEST=resets SEED=1
LANE_TEST = pulses
LANE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/bpa_lane.json"))["files"]))')
LANE_BENCH_FILES := $(shell python3 -c 'import tomllib; print(" ".join(tomllib.load(open("signoff/bpa_lane.toml", "rb"))["extra_bench"][0]["files"]))')
LANE_BENCH_LOG = $(BENCH_BUILD)/lane.$(LANE_TEST).$(SEED).log
LANE_BENCH_PERIOD = 12.5
LANE_BENCH_PROBES =

.PHONY: lane-bench
lane-bench:
	@mkdir -p $(BENCH_BUILD)
	printf '%s\n' $(XPROP_DEFINES) $(CELL_MODELS) $(LANE_RTL) $(LANE_BENCH_FILES) $(LANE_BENCH_PROBES) \
	    > $(BENCH_BUILD)/lane_files.f
	$(call SIM_RUN,$(BENCH_BUILD)/lane_files.f,bpa_lane_tb) +test=$(LANE_TEST) +seed=$(SEED) +period_ns=$(LANE_BENCH_PERIOD) \
	    > $(LANE_BENCH_LOG) 2>&1 \
	    || { grep -E 'rror|FAIL' $(LANE_BENCH_LOG) | head -20; exit 1; }
	@grep -E 'pulses started|BENCH' $(LANE_BENCH_LOG)
	@grep -q 'BENCH PASS' $(LANE_BENCH_LOG)

# every run of both benches in four states
BENCH_RUNS := $(shell python3 -c 'import json, re; print(" ".join((lambda m: m.group(1) + ":" + (m.group(2) or "0"))(re.search(r"\+test=(\S+)(?: \+seed=(\d+))?", a)) for a in json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]))')
LANE_BENCH_RUNS := $(shell python3 -c 'import tomllib, re; print(" ".join((lambda m: m.group(1) + ":" + (m.group(2) or "0"))(re.search(r"\+test=(\S+)(?: \+seed=(\d+))?", a)) for a in tomllib.load(open("signoff/bpa_lane.toml", "rb"))["extra_bench"][0]["plusargs"]))')
# the top's bench runs at the design's period and at 12.5 ns for the 80 MHz grade, the lane's own at its
# runs' 12.5 ns
BENCH_GRADES = $(BENCH_PERIOD) 12.5

.PHONY: bench-all
bench-all:
	@test -n "$(BENCH_RUNS)" || { echo "bench: no runs in $(BENCH_DESIGN)"; exit 1; }
	@mkdir -p $(BENCH_BUILD)
	@for period in $(BENCH_GRADES); do for run in $(BENCH_RUNS); do \
	    $(MAKE) --no-print-directory bench TEST=$${run%%:*} SEED=$${run##*:} BENCH_PERIOD=$$period \
	        > $(BENCH_BUILD)/bench-all.log 2>&1 || { cat $(BENCH_BUILD)/bench-all.log; exit 1; }; \
	    echo "$$period ns: $$(grep 'pixels checked' $(BENCH_BUILD)/bench-all.log)"; \
	done; done
	@test -n "$(LANE_BENCH_RUNS)" || { echo "bench: no lane runs in signoff/bpa_lane.toml"; exit 1; }
	@for run in $(LANE_BENCH_RUNS); do \
	    $(MAKE) --no-print-directory lane-bench LANE_TEST=$${run%%:*} SEED=$${run##*:} > $(BENCH_BUILD)/bench-all.log 2>&1 \
	        || { cat $(BENCH_BUILD)/bench-all.log; exit 1; }; \
	    grep 'pulses started' $(BENCH_BUILD)/bench-all.log; \
	done

# the lane's own bench on its routed netlist
# every run that sign-off lists, from an unknown start on the kit's cell models, with scan_en held low by the
# bench; flops get a clock-to-output delay of 0.1 ns, because the clock tree runs without delay, and the bench
# expects the outputs idle 0.5 ns after the core reset asserts
LANE_GATES_BUILD = build/lane_gates
LANE_GATES_NETLIST = build/bpa_lane/views/bpa_lane.v
LANE_GATES_DEFINES = +define+FUNCTIONAL +define+UNIT_DELAY=\#0.1
LANE_GATES_MONITOR = tests/lane_gates/lane_output_monitor.sv

.PHONY: lane-bench-gates lane-bench-gates-fails
lane-bench-gates:
	@test -f $(LANE_GATES_NETLIST) || { echo "lane gates: no netlist $(LANE_GATES_NETLIST)"; exit 1; }
	@test -n "$(LANE_BENCH_RUNS)" || { echo "lane gates: no lane runs in signoff/bpa_lane.toml"; exit 1; }
	@mkdir -p $(LANE_GATES_BUILD)
	@printf '%s\n' $(LANE_GATES_DEFINES) $(CELL_MODELS) $(LANE_GATES_NETLIST) $(LANE_BENCH_FILES) \
	    $(LANE_GATES_MONITOR) > $(LANE_GATES_BUILD)/files.f
	@echo "lane gates: $(LANE_GATES_NETLIST)"
	@failed=0; for run in $(LANE_BENCH_RUNS); do \
	    name=$${run%%:*}; seed=$${run##*:}; log=$(LANE_GATES_BUILD)/$$name.$$seed.log; \
	    $(call SIM_RUN,$(LANE_GATES_BUILD)/files.f,bpa_lane_tb) $(SIM_NETLIST_ARGS) +test=$$name +seed=$$seed \
	        > $$log 2>&1; status=$$?; \
	    monitors=$$(grep -c '^unknown outputs:' $$log); \
	    clean=$$(grep -cE '^unknown outputs: .*, 0 of [1-9][0-9]* cycles' $$log); \
	    if [ $$status -eq 0 ] && grep -q 'BENCH PASS' $$log && [ $$monitors -gt 0 ] && [ $$clean -eq $$monitors ]; then \
	        echo "PASS $$name seed $$seed"; \
	    else \
	        echo "FAIL $$name seed $$seed, exit $$status"; failed=$$((failed + 1)); \
	        grep -m10 -E 'ERROR|rror:' $$log | sed 's/^/    /'; \
	    fi; \
	    grep -E 'pulses started|^unknown outputs:' $$log | sed 's/^/    /'; \
	done; test $$failed -eq 0

# the bench must fail a netlist whose write data has a bit stuck at zero, the monitor of unknown outputs one
# whose flop of that bit has lost its reset, and the target must fail where the netlist is missing
LANE_GATES_BAD_CASES = stuck no_reset
lane_gates_report_stuck = written as
lane_gates_report_no_reset = unknown output at

# $(1) case
define lane_gates_bad_case
	@mkdir -p $(LANE_GATES_BUILD)/$(1)
	@sed -f tests/cases/lane_gates_$(1).sed $(LANE_GATES_NETLIST) > $(LANE_GATES_BUILD)/$(1)/bpa_lane.v
	@if cmp -s $(LANE_GATES_NETLIST) $(LANE_GATES_BUILD)/$(1)/bpa_lane.v; then \
	    echo "lane gates: the $(1) edit changed nothing"; exit 1; fi
	@if $(MAKE) --no-print-directory lane-bench-gates LANE_GATES_NETLIST=$(LANE_GATES_BUILD)/$(1)/bpa_lane.v \
	    LANE_GATES_BUILD=$(LANE_GATES_BUILD)/$(1) > $(LANE_GATES_BUILD)/$(1).log 2>&1; then \
	    echo "lane gates: the bench passed the $(1) netlist"; exit 1; fi
	@for log in $(LANE_GATES_BUILD)/$(1)/*.*.log; do \
	    grep -q '$(lane_gates_report_$(1))' $$log || { echo "lane gates: $$log does not report the $(1) fault"; \
	        cat $(LANE_GATES_BUILD)/$(1).log; exit 1; }; \
	done
	@echo "== $(1)"; grep -E '^(PASS|FAIL)' $(LANE_GATES_BUILD)/$(1).log
	@grep -h -m1 '$(lane_gates_report_$(1))' $(LANE_GATES_BUILD)/$(1)/*.*.log

endef

lane-bench-gates-fails:
	@test -f $(LANE_GATES_NETLIST) || { echo "lane gates: no netlist $(LANE_GATES_NETLIST)"; exit 1; }
	$(foreach case,$(LANE_GATES_BAD_CASES),$(call lane_gates_bad_case,$(case)))
	@if $(MAKE) --no-print-directory lane-bench-gates LANE_GATES_NETLIST=$(LANE_GATES_BUILD)/missing/bpa_lane.v \
	    LANE_GATES_BUILD=$(LANE_GATES_BUILD)/missing > $(LANE_GATES_BUILD)/missing.log 2>&1; then \
	    echo "lane gates: the bench passed without a netlist"; exit 1; fi
	@echo "== missing"; grep 'no netlist' $(LANE_GATES_BUILD)/missing.log
	@echo "the lane bench on gates fails the broken netlists, as it must"

# register activity on the workloads that sign-off's power check uses: the top's workload run and the lane
# bench's first run, with a probe of each gated or candidate register group bound into its unit
ACTIVITY_BUILD = build/activity
ACTIVITY_COUNTER = tests/power/bpa_activity_counter.sv
ACTIVITY_LANE_PROBES = $(ACTIVITY_COUNTER) tests/power/bpa_lane_fetch_activity_probe.sv \
    tests/power/bpa_lane_stepper_activity_probe.sv
ACTIVITY_TOP_PROBES = $(ACTIVITY_LANE_PROBES) tests/power/bpa_drain_activity_probe.sv \
    tests/power/bpa_gather_activity_probe.sv tests/power/bpa_geometry_activity_probe.sv \
    tests/power/bpa_registers_activity_probe.sv tests/power/bpa_sequencer_activity_probe.sv
ACTIVITY_LANE_RUN := $(firstword $(LANE_BENCH_RUNS))

.PHONY: register-activity
register-activity:
	@mkdir -p $(ACTIVITY_BUILD)
	@$(MAKE) --no-print-directory bench TEST=workload SEED=0 BENCH_BUILD=$(ACTIVITY_BUILD)/top \
	    BENCH_PROBES="$(BENCH_PROBES) $(ACTIVITY_TOP_PROBES)" > $(ACTIVITY_BUILD)/top.log 2>&1 \
	    || { cat $(ACTIVITY_BUILD)/top.log; exit 1; }
	@$(MAKE) --no-print-directory lane-bench LANE_TEST=$(firstword $(subst :, ,$(ACTIVITY_LANE_RUN))) \
	    SEED=$(lastword $(subst :, ,$(ACTIVITY_LANE_RUN))) BENCH_BUILD=$(ACTIVITY_BUILD)/lane \
	    LANE_BENCH_PROBES="$(ACTIVITY_LANE_PROBES)" > $(ACTIVITY_BUILD)/lane.log 2>&1 \
	    || { cat $(ACTIVITY_BUILD)/lane.log; exit 1; }
	@grep -h '^activity:' $(ACTIVITY_BUILD)/top/workload.0.log $(ACTIVITY_BUILD)/lane/lane.*.log

# the table of path classes must refuse a report with a line that it cannot read
.PHONY: path-classes-fails
path-classes-fails: tests/cases/path_classes_bad.log scripts/path_classes.py
	@mkdir -p build
	@if python3 scripts/path_classes.py bad=$< > /dev/null 2> build/path_classes_bad.txt; then \
	    echo "path classes: the table passed an unread line"; exit 1; fi
	@grep -q 'unread line' build/path_classes_bad.txt || { cat build/path_classes_bad.txt; exit 1; }
	@cat build/path_classes_bad.txt
	@echo "the table of path classes refuses an unread line, as it must"
