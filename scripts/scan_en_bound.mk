# scan_en's paths in the shift mode: each product's layouts against its shift constraints of record. The
# hand-off reads its own shift constraints back with the same script (flow/handoff.mk).
SCAN_EN_DIR = build/scan_en_bound

# DATABASE VARIANT SDC NAME
scan_en_bound = mkdir -p $(SCAN_EN_DIR) && log=$(SCAN_EN_DIR)/$(4).log; \
  VARIANT=$(2) FLOW_BUILD=$(SCAN_EN_DIR) FLOW_NETLIST=none FLOW_SDC=$(3) BOUND_DB=$(1) BOUND_SDC=$(3) BOUND_NAME=$(4) \
  $(PNR_RUN) scripts/scan_en_bound.tcl > $$log 2>&1 || status=1; \
  grep -E "^scan_en_bound:|^Error" $$log || status=1

# LAYOUT_DIR SDC PRODUCT
define scan_en_bound_product
	status=0; \
	for variant in $(FLOW_VARIANTS); do \
	  $(call scan_en_bound,$(1)/$$variant/9_eco.odb,$$variant,$(2),$(3)_$$variant); \
	done; \
	exit $$status
endef

.PHONY: eco13-scan-en grade-scan-en lp15-scan-en scan-en-bound-fails
eco13-scan-en: eco13
	$(call scan_en_bound_product,$(ECO13_DIR),constraints/shift.sdc,eco_1_3)
grade-scan-en: grade
	$(call scan_en_bound_product,$(GRADE_DIR),constraints/grade_1250/shift.sdc,grade_1250)
lp15-scan-en: lp15
	$(call scan_en_bound_product,$(LP15_DIR),constraints/shift.sdc,lowpower_1_5)

# Two damaged copies of the shift constraints must fail on the 1.3 base layout: scan_en held at 1 by case
# analysis, which leaves no path at all, and the grade flow's setup false path from scan_en, which leaves
# the hold paths alone.
SCAN_EN_DAMAGED = $(SCAN_EN_DIR)/damaged
scan-en-bound-fails: eco13
	mkdir -p $(SCAN_EN_DAMAGED)
	{ echo "source constraints/shift.sdc"; echo "set_case_analysis 1 [get_ports scan_en]"; } \
	  > $(SCAN_EN_DAMAGED)/case_analysis.sdc
	{ echo "source constraints/shift.sdc"; echo "set_false_path -setup -from [get_ports scan_en]"; } \
	  > $(SCAN_EN_DAMAGED)/setup_false_path.sdc
	status=0; \
	$(call scan_en_bound,$(ECO13_DIR)/base/9_eco.odb,base,$(SCAN_EN_DAMAGED)/case_analysis.sdc,damaged_case_analysis); \
	test $$status = 1
	grep -E "^scan_en_bound: damaged_case_analysis setup timed 0 of [1-9]" $(SCAN_EN_DIR)/damaged_case_analysis.log
	grep -E "^scan_en_bound: damaged_case_analysis hold timed 0 of [1-9]" $(SCAN_EN_DIR)/damaged_case_analysis.log
	grep -E "^scan_en_bound: damaged_case_analysis FAIL" $(SCAN_EN_DIR)/damaged_case_analysis.log
	status=0; \
	$(call scan_en_bound,$(ECO13_DIR)/base/9_eco.odb,base,$(SCAN_EN_DAMAGED)/setup_false_path.sdc,damaged_setup_false_path); \
	test $$status = 1
	grep -E "^scan_en_bound: damaged_setup_false_path setup timed 0 of [1-9]" $(SCAN_EN_DIR)/damaged_setup_false_path.log
	grep -E "^scan_en_bound: damaged_setup_false_path hold timed ([0-9]+) of \1," $(SCAN_EN_DIR)/damaged_setup_false_path.log
	grep -E "^scan_en_bound: damaged_setup_false_path FAIL" $(SCAN_EN_DIR)/damaged_setup_false_path.log
	echo "scan-en-bound-fails: both damaged shift constraints failed"
