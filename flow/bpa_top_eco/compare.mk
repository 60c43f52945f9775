# release 1.3 against release 1.2
# the files compared are settings, so that each check can be pointed at another build
COMPARE_BUILD ?= $(BUILD)/compare

# mask comparison
# an XOR of every layer of the flat top, which fails where a layer other than the wiring masks below differs
MASK_BASE_GDS ?= build/bpa_top/views/bpa_top.gds
MASK_ECO_GDS ?= build/bpa_top_eco/views/bpa_top.gds
MASK_CHANGEABLE = mcon met1 via met2 via2 met3
MASK_LAYER_NAMES ?= $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.lyp
MASK_COMPARE = $(PYTHON_EXE) scripts/mask_compare.py --layers $(MASK_LAYER_NAMES) --changeable '$(MASK_CHANGEABLE)'

.PHONY: mask-compare mask-compare-fails mask-compare-changeable
mask-compare: $(MASK_BASE_GDS) $(MASK_ECO_GDS) scripts/mask_compare.py
	@mkdir -p $(COMPARE_BUILD)
	@status=0; $(MASK_COMPARE) $(MASK_BASE_GDS) $(MASK_ECO_GDS) > $(COMPARE_BUILD)/mask_compare.txt 2>&1 \
	    || status=1; cat $(COMPARE_BUILD)/mask_compare.txt; exit $$status

# the comparison must fail on a copy with one li1 square added where li1 is free
# li1 drawing is 67/20, met2 drawing 69/20
MASK_BAD_SOURCE ?= $(MASK_ECO_GDS)
MASK_BAD_BUILD = $(COMPARE_BUILD)/mask_bad
mask-compare-fails: $(MASK_BASE_GDS) $(MASK_BAD_SOURCE) tests/cases/gds_shape_added.py scripts/mask_compare.py
	@mkdir -p $(MASK_BAD_BUILD)
	$(PYTHON_EXE) tests/cases/gds_shape_added.py $(MASK_BAD_SOURCE) $(MASK_BAD_BUILD)/li1_added.gds 67/20
	@if $(MASK_COMPARE) $(MASK_BASE_GDS) $(MASK_BAD_BUILD)/li1_added.gds > $(MASK_BAD_BUILD)/li1_added.txt 2>&1; then \
	    echo "masks: the comparison passed a layout with an li1 shape added"; exit 1; fi
	@grep -E '^li1\.drawing .* held +[0-9]+ +[1-9]' $(MASK_BAD_BUILD)/li1_added.txt \
	    && grep -E '^FAIL masks: held layers differ \(([a-z0-9]+ )*li1[ )]' $(MASK_BAD_BUILD)/li1_added.txt \
	    || { echo "masks: the comparison did not name li1"; cat $(MASK_BAD_BUILD)/li1_added.txt; exit 1; }
	@rm $(MASK_BAD_BUILD)/li1_added.gds
	@echo "the mask comparison fails the layout with an li1 shape added, as it must"

# the comparison must pass a copy with one met2 square added and name met2, and a copy with an li1 shape drawn
# inside a placed cell's li1, as a new contact's is, without naming li1
mask-compare-changeable: $(MASK_BASE_GDS) $(MASK_BAD_SOURCE) tests/cases/gds_shape_added.py scripts/mask_compare.py
	@mkdir -p $(MASK_BAD_BUILD)
	$(PYTHON_EXE) tests/cases/gds_shape_added.py $(MASK_BAD_SOURCE) $(MASK_BAD_BUILD)/met2_added.gds 69/20
	$(PYTHON_EXE) tests/cases/gds_shape_added.py --covered $(MASK_BAD_SOURCE) $(MASK_BAD_BUILD)/li1_covered.gds 67/20
	@for case in met2_added li1_covered; do \
	    $(MASK_COMPARE) $(MASK_BASE_GDS) $(MASK_BAD_BUILD)/$$case.gds > $(MASK_BAD_BUILD)/$$case.txt 2>&1 \
	        || { echo "masks: the comparison failed the $$case layout"; cat $(MASK_BAD_BUILD)/$$case.txt; exit 1; }; \
	    rm $(MASK_BAD_BUILD)/$$case.gds; \
	done
	@grep -E '^met2\.drawing .* may change +[0-9]+ +[1-9]' $(MASK_BAD_BUILD)/met2_added.txt \
	    && grep -E '^PASS masks: .* changed ([a-z0-9]+ )*met2( |$$)' $(MASK_BAD_BUILD)/met2_added.txt \
	    || { echo "masks: the comparison did not name met2"; cat $(MASK_BAD_BUILD)/met2_added.txt; exit 1; }
	@grep -E '^li1\.drawing .* held +[1-9][0-9]* +0 ' $(MASK_BAD_BUILD)/li1_covered.txt \
	    && ! grep -E '^PASS masks: .* changed ([a-z0-9]+ )*li1( |$$)' $(MASK_BAD_BUILD)/li1_covered.txt \
	    || { echo "masks: the comparison named li1 for a covered shape"; cat $(MASK_BAD_BUILD)/li1_covered.txt; exit 1; }
	@grep '^PASS' $(MASK_BAD_BUILD)/met2_added.txt $(MASK_BAD_BUILD)/li1_covered.txt
	@echo "the mask comparison passes a met2 change and a covered li1 shape, as it must"

# lane views
# the lane is not rebuilt: its views must equal release 1.2's, the GDS with its dates masked
LANE_VIEWS ?= build/bpa_lane/views
LANE_DIGESTS = eco/lane_views_1.2.sha256
LANE_VIEW_FILES = $(sort $(filter-out %.sum,$(wildcard $(LANE_VIEWS)/*)))
.PHONY: lane-views-check lane-views-check-fails lane-digests
lane-views-check: $(LANE_DIGESTS) scripts/view_digests.py
	python3 scripts/view_digests.py --compare $(LANE_DIGESTS) $(LANE_VIEW_FILES)

lane-digests: scripts/view_digests.py
	python3 scripts/view_digests.py $(LANE_VIEW_FILES) > $(LANE_DIGESTS)

# the comparison must fail on a copy of the views whose abstract has one pin moved by a track
LANE_VIEWS_BAD_BUILD = $(COMPARE_BUILD)/lane_views_bad
lane-views-check-fails: $(LANE_DIGESTS) scripts/view_digests.py tests/cases/lef_bpa_lane_pin_moved.sed
	@rm -rf $(LANE_VIEWS_BAD_BUILD)
	@mkdir -p $(LANE_VIEWS_BAD_BUILD)
	@cp $(LANE_VIEW_FILES) $(LANE_VIEWS_BAD_BUILD)/
	@sed -f tests/cases/lef_bpa_lane_pin_moved.sed $(LANE_VIEWS)/bpa_lane.lef > $(LANE_VIEWS_BAD_BUILD)/bpa_lane.lef
	@if cmp -s $(LANE_VIEWS)/bpa_lane.lef $(LANE_VIEWS_BAD_BUILD)/bpa_lane.lef; then echo "lane views: the edit changed nothing"; exit 1; fi
	@if python3 scripts/view_digests.py --compare $(LANE_DIGESTS) $(addprefix $(LANE_VIEWS_BAD_BUILD)/,$(notdir $(LANE_VIEW_FILES))) \
	    > $(LANE_VIEWS_BAD_BUILD)/check.txt 2>&1; then echo "lane views: the comparison passed a changed view"; exit 1; fi
	@grep -x 'FAIL bpa_lane.lef: differs from the record' $(LANE_VIEWS_BAD_BUILD)/check.txt \
	    || { echo "lane views: the comparison missed the changed abstract"; cat $(LANE_VIEWS_BAD_BUILD)/check.txt; exit 1; }
	@rm -rf $(LANE_VIEWS_BAD_BUILD)
	@echo "the lane view comparison fails the changed abstract, as it must"

# top abstract
# release 1.3's abstract must be release 1.2's byte for byte
TOP_LEF_BASE ?= build/bpa_top/views/bpa_top.lef
TOP_LEF_ECO ?= build/bpa_top_eco/views/bpa_top.lef
.PHONY: top-lef-unchanged top-lef-unchanged-fails
top-lef-unchanged: $(TOP_LEF_BASE) $(TOP_LEF_ECO)
	@cmp $(TOP_LEF_BASE) $(TOP_LEF_ECO) || { diff $(TOP_LEF_BASE) $(TOP_LEF_ECO) | head -8; exit 1; }
	@echo "lef: $(TOP_LEF_ECO) equals $(TOP_LEF_BASE) byte for byte"

# the comparison must fail on a copy with one pin moved by a track
TOP_LEF_BAD = $(COMPARE_BUILD)/lef_bad/bpa_top.lef
top-lef-unchanged-fails: $(TOP_LEF_BASE) $(TOP_LEF_ECO) tests/cases/lef_bpa_top_pin_moved.sed
	@mkdir -p $(dir $(TOP_LEF_BAD))
	@sed -f tests/cases/lef_bpa_top_pin_moved.sed $(TOP_LEF_ECO) > $(TOP_LEF_BAD)
	@if cmp -s $(TOP_LEF_ECO) $(TOP_LEF_BAD); then echo "lef: the edit changed nothing"; exit 1; fi
	@if cmp $(TOP_LEF_BASE) $(TOP_LEF_BAD); then echo "lef: the comparison passed a moved pin"; exit 1; fi
	@echo "the abstract comparison fails the moved pin, as it must"

# spare use
# the spares that the change lists as used, checked against the layout's own wiring of every spare, and what is left
SPARE_REACH_bpa_top_eco = $(SPARE_REACH_bpa_top)
SPARE_USE_DEF ?= $(SPARE_DEF)
SPARE_USE_PLACED_DEF ?= build/bpa_top/6_scan_stitch.def
SPARE_USED ?= $(BUILD)/spares_used.txt
.PHONY: spare-use-report spare-use-report-fails
spare-use-report: $(SPARE_USE_DEF) $(SPARE_USE_PLACED_DEF) $(SPARE_USED) scripts/spare_report.py
	@mkdir -p $(COMPARE_BUILD)
	@status=0; $(SPARE_REPORT) --placed $(SPARE_USE_PLACED_DEF) --used $(SPARE_USED) $(SPARE_USE_DEF) \
	    > $(COMPARE_BUILD)/spare_use.txt 2>&1 || status=1; cat $(COMPARE_BUILD)/spare_use.txt; exit $$status

# the report must fail on a list that names a cell that is no spare, and on a layout that wires two spares of
# which its list names one
SPARE_USE_BAD_BUILD = $(COMPARE_BUILD)/spare_use_bad
spare-use-report-fails: $(SPARE_USE_DEF) scripts/spare_report.py tests/cases/spare_used_not_spare.txt \
    tests/cases/spare_used_unlisted.txt tests/cases/spare_used_unlisted.sed
	@mkdir -p $(SPARE_USE_BAD_BUILD)
	@if $(SPARE_REPORT) --used tests/cases/spare_used_not_spare.txt $(SPARE_USE_DEF) \
	    > $(SPARE_USE_BAD_BUILD)/not_spare.txt 2>&1; then echo "spares: the report passed a list with no spare"; exit 1; fi
	@grep '^FAIL used .* is not a spare cell' $(SPARE_USE_BAD_BUILD)/not_spare.txt \
	    || { echo "spares: the report missed the cell that is no spare"; cat $(SPARE_USE_BAD_BUILD)/not_spare.txt; exit 1; }
	@sed -f tests/cases/spare_used_unlisted.sed $(SPARE_USE_DEF) > $(SPARE_USE_BAD_BUILD)/unlisted.def
	@if cmp -s $(SPARE_USE_DEF) $(SPARE_USE_BAD_BUILD)/unlisted.def; then echo "spares: the edit changed nothing"; exit 1; fi
	@if $(SPARE_REPORT) --used tests/cases/spare_used_unlisted.txt $(SPARE_USE_BAD_BUILD)/unlisted.def \
	    > $(SPARE_USE_BAD_BUILD)/unlisted.txt 2>&1; then echo "spares: the report passed an unlisted spare"; exit 1; fi
	@grep '^FAIL spare_south_0_4_nand0 is used but not listed' $(SPARE_USE_BAD_BUILD)/unlisted.txt \
	    || { echo "spares: the report missed the unlisted spare"; cat $(SPARE_USE_BAD_BUILD)/unlisted.txt; exit 1; }
	@rm $(SPARE_USE_BAD_BUILD)/unlisted.def
	@echo "the spare use report fails the bad list and the unlisted spare, as it must"
