# equivalence of each unit that release 1.5 changed, with its registers unchanged, against its release 1.4 source

UNIT_EQUIV_BUILD ?= build/equiv/units
UNIT_EQUIV_BASE = aaf6351
UNIT_EQUIV_WALL_S ?= 600

# each unit's sources now and at release 1.4, the inputs held and a reset where it needs one
UNIT_EQUIV_UNITS = bpa_drain
UNIT_FILES_bpa_drain = rtl/bpa_clock_gate.sv rtl/bpa_drain.sv
UNIT_BASE_FILES_bpa_drain = rtl/bpa_clock_gate.sv rtl/bpa_drain.sv
UNIT_CONSTANTS_bpa_drain = scan_en=0
# the drain's copy of its output valid flag is proved from the reset
UNIT_RESET_bpa_drain = reset_n=0

# the failing case: the drain with one bit of one constant inverted
UNIT_EQUIV_BAD_UNIT = bpa_drain
UNIT_EQUIV_BAD_EDIT = tests/cases/unit_drain_bit.sed

.PHONY: unit-equivalence unit-equivalence-fails

# $(1) run folder, $(2) unit, $(3) its sources now, $(4) expected exit of the checker
define unit_equivalence_run
	@mkdir -p $(UNIT_EQUIV_BUILD)/$(1)/release14
	@for file in $(UNIT_BASE_FILES_$(2)); do \
	    git show $(UNIT_EQUIV_BASE):$$file > $(UNIT_EQUIV_BUILD)/$(1)/release14/$$(basename $$file) \
	        || { echo "equivalence: $$file is not in release 1.4"; exit 1; }; \
	    echo $(UNIT_EQUIV_BUILD)/$(1)/release14/$$(basename $$file); done > $(UNIT_EQUIV_BUILD)/$(1)/reference.f
	@printf '%s\n' $(3) > $(UNIT_EQUIV_BUILD)/$(1)/sources.f
	@status=0; UNIT_CLOCK=clock UNIT_CONSTANTS='$(UNIT_CONSTANTS_$(2))' UNIT_RESET='$(UNIT_RESET_$(2))' EQUIV_WALL_S=$(UNIT_EQUIV_WALL_S) \
	    $(EQUIV_UNIT_RUN) $(2) $(UNIT_EQUIV_BUILD)/$(1)/check $(UNIT_EQUIV_BUILD)/$(1)/reference.f \
	    $(UNIT_EQUIV_BUILD)/$(1)/sources.f || status=$$?; \
	echo "== $(1): $(2) exit $$status, expected $(4)"; test $$status -eq $(4)

endef

unit-equivalence:
	$(foreach unit,$(UNIT_EQUIV_UNITS),$(call unit_equivalence_run,$(unit),$(unit),$(UNIT_FILES_$(unit)),0))
	@echo "every changed unit equals its release 1.4 source"

unit-equivalence-fails:
	@mkdir -p $(UNIT_EQUIV_BUILD)/bad
	@source=$(filter %/$(UNIT_EQUIV_BAD_UNIT).sv,$(UNIT_FILES_$(UNIT_EQUIV_BAD_UNIT))); \
	    sed -f $(UNIT_EQUIV_BAD_EDIT) $$source > $(UNIT_EQUIV_BUILD)/bad/$(UNIT_EQUIV_BAD_UNIT).sv; \
	    if cmp -s $$source $(UNIT_EQUIV_BUILD)/bad/$(UNIT_EQUIV_BAD_UNIT).sv; then \
	        echo "equivalence: the edit changed nothing"; exit 1; fi
	$(call unit_equivalence_run,bad,$(UNIT_EQUIV_BAD_UNIT),$(patsubst %/$(UNIT_EQUIV_BAD_UNIT).sv,$(UNIT_EQUIV_BUILD)/bad/$(UNIT_EQUIV_BAD_UNIT).sv,$(UNIT_FILES_$(UNIT_EQUIV_BAD_UNIT))),1)
	@echo "the check finds the changed bit, as it must"
