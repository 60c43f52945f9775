# revision field of ID

.PHONY: bench-revision-fails revision-cells revision-cells-fails

REVISION_BUILD = build/revision
REVISION_RELEASED := $(shell python3 -c 'import json; print(json.load(open("designs/bpa_top.json"))["defines"]["BPA_REVISION"])')
REVISION_NEXT = 6

# the bench against the RTL with each pairing of the released and the next revision; any run reads ID
# in its check of the reset values
REVISION_TEST = apb_errors

# $(1) revision of the RTL, $(2) revision that the bench expects
define revision_bench
	$(MAKE) --no-print-directory bench TEST=$(REVISION_TEST) SEED=0 BENCH_BUILD=$(REVISION_BUILD)/rtl_$(1)_bench_$(2) \
	    TOP_DEFINES=+define+BPA_REVISION=$(1) BENCH_DEFINES=+define+BPA_EXPECTED_REVISION=$(2) \
	    > $(REVISION_BUILD)/rtl_$(1)_bench_$(2).log 2>&1
endef

# $(1) revision of both
define revision_bench_passes
	@mkdir -p $(REVISION_BUILD)
	@$(call revision_bench,$(1),$(1)) || { echo "revision: the bench failed the RTL at its own revision $(1)"; \
	    cat $(REVISION_BUILD)/rtl_$(1)_bench_$(1).log; exit 1; }
	@echo "== RTL at $(1), bench expecting $(1)"; grep 'BENCH' $(REVISION_BUILD)/rtl_$(1)_bench_$(1).log

endef

# $(1) revision of the RTL, $(2) revision that the bench expects
define revision_bench_fails
	@mkdir -p $(REVISION_BUILD)
	@if $(call revision_bench,$(1),$(2)); then echo "revision: the bench expecting $(2) passed the RTL at $(1)"; exit 1; fi
	@echo "== RTL at $(1), bench expecting $(2)"
	@id=$$(printf '425001%02x' $(1)); expected=$$(printf '425001%02x' $(2)); \
	    grep -h -m2 "read of 000 gave $$id, expected $$expected " $(REVISION_BUILD)/rtl_$(1)_bench_$(2)/*.log \
	    || { echo "revision: the bench expecting $(2) did not fail on ID with the RTL at $(1)"; \
	        cat $(REVISION_BUILD)/rtl_$(1)_bench_$(2).log; exit 1; }

endef

bench-revision-fails:
	$(foreach revision,$(REVISION_RELEASED) $(REVISION_NEXT),$(call revision_bench_passes,$(revision)))
	$(call revision_bench_fails,$(REVISION_RELEASED),$(REVISION_NEXT))
	$(call revision_bench_fails,$(REVISION_NEXT),$(REVISION_RELEASED))
	@echo "the bench fails on ID wherever its revision differs from the RTL's, as it must"

# tie cells of the revision field in a netlist of the top, against the revision of the design's settings
NETLIST ?= build/bpa_top/1_synth.v
REVISION_DESIGN ?= designs/bpa_top.json
REVISION_CELLS = python3 scripts/revision_cells.py --design $(REVISION_DESIGN) --liberty $(LIB_SLOW)

revision-cells:
	@test -f $(NETLIST) || { echo "revision cells: no netlist $(NETLIST)"; exit 1; }
	$(REVISION_CELLS) $(NETLIST)

# the synthesis, the final database's netlist and the hand-off netlist of the top
REVISION_NETLISTS ?= build/bpa_top/1_synth.v build/bpa_top/12_eco.v build/bpa_top/views/bpa_top.v
.PHONY: revision-cells-all
revision-cells-all:
	@for netlist in $(REVISION_NETLISTS); do \
	    $(MAKE) --no-print-directory revision-cells NETLIST=$$netlist || exit 1; \
	done

# the check must fail on a netlist with one tie cell renamed, and on one whose bit takes the other output
REVISION_CELLS_BAD_CASES = renamed wrong_output
revision_cells_report_renamed = FAIL bit 5: no tie cell
revision_cells_report_wrong_output = FAIL bit 1: .* drives no cell input; .* drives

revision-cells-fails:
	@test -f $(NETLIST) || { echo "revision cells: no netlist $(NETLIST)"; exit 1; }
	@mkdir -p $(REVISION_BUILD)
	@for case in $(REVISION_CELLS_BAD_CASES); do \
	    sed -f tests/cases/revision_cells_$$case.sed $(NETLIST) > $(REVISION_BUILD)/$$case.v || exit 1; \
	    if cmp -s $(NETLIST) $(REVISION_BUILD)/$$case.v; then echo "revision cells: the $$case edit changed nothing"; exit 1; fi; \
	done
	@$(foreach case,$(REVISION_CELLS_BAD_CASES),\
	    if $(REVISION_CELLS) $(REVISION_BUILD)/$(case).v > $(REVISION_BUILD)/$(case).txt 2>&1; then \
	        echo "revision cells: the check passed the $(case) netlist"; exit 1; fi; \
	    grep -q '$(revision_cells_report_$(case))' $(REVISION_BUILD)/$(case).txt \
	        || { echo "revision cells: the $(case) fault is not reported"; cat $(REVISION_BUILD)/$(case).txt; exit 1; }; \
	    echo "== $(case)"; grep '^FAIL' $(REVISION_BUILD)/$(case).txt;)
	@echo "the revision cell check fails the edited netlists, as it must"
