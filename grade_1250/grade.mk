# The 1.25 GHz grade of release 1.3's function: core_clk at 800 ps and axi_clk at 1600 ps. It has a synthesis
# and layouts of its own in build/grade_1250, from the sources that its design file names, with the flow's
# scripts and the grade's settings below; release 1.0's settings stay the defaults of both.
GRADE_DIR = build/grade_1250
GRADE_DESIGN = grade_1250/design.json
GRADE_SDC = constraints/grade_1250/func.sdc
GRADE_SDCS = $(GRADE_SDC) constraints/grade_1250/shift.sdc constraints/grade_1250/resets.sdc $(SDC)
GRADE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GRADE_DESIGN)"))["files"]))' 2>/dev/null)
GRADE_VARIANTS = base revised
GRADE_CONFIG = signoff/grade_1250.toml

# The grade's settings (runs/grade_1250.rst). Synthesis aims at 720 ps, near release 1.0's 723 ps, which keeps
# the area of 1.0 for the utilization check. The flow leaves scan_en's setup to the shift mode, where sign-off
# times it against the scan ports' 3 ns budget (make grade-scan-en). The functional mode holds scan_en at 0, and
# the flow's own 425 ps for it would make the clock gates' enables the worst ends of the layout, which every
# repair would chase.
GRADE_SYNTH_AIM = 0.90
GRADE_SYNTH_LEAK_PRICE = $(SYNTH_LEAK_PRICE)
GRADE_FLOW_SETTINGS = FLOW_SCAN_EN_SETUP=shift

# synthesis at the grade's periods
GRADE_SYNTH_DIR = $(GRADE_DIR)/synth
grade_synth_INPUTS = $(GRADE_RTL) $(GRADE_SDCS) tools/synth.tcl
grade_synth_SETTINGS = DECODERS=$(DECODERS) SYNTH_LEAK_PRICE=$(GRADE_SYNTH_LEAK_PRICE) SYNTH_AIM=$(GRADE_SYNTH_AIM) \
  SYNTH_SDC=$(GRADE_SDC) $(SYNTH_VERSION)

$(GRADE_SYNTH_DIR)/$(TOP).v: $(STAMPS)/grade_synth.sum
	test -n "$(GRADE_RTL)"
	mkdir -p $(GRADE_SYNTH_DIR)
	SYNTH_AIM=$(GRADE_SYNTH_AIM) SYNTH_LEAK_PRICE=$(GRADE_SYNTH_LEAK_PRICE) SYNTH_SDC=$(GRADE_SDC) \
	  $(call SYNTH_RUN,$(GRADE_SYNTH_DIR),$(DECODERS),$(GRADE_RTL)) || (tail -30 $(GRADE_SYNTH_DIR)/synth.log; exit 1)
	grep -h "FLOW-040" $(GRADE_SYNTH_DIR)/synth.log
	tclsh scripts/slvt_share.tcl $@ | tee $(GRADE_SYNTH_DIR)/slvt_share.txt

grade_equivalence_synth_INPUTS = $(GRADE_SYNTH_DIR)/$(TOP).v $(GRADE_RTL) $(EQUIV_SCRIPT)
grade_equivalence_synth_SETTINGS = DECODERS=$(DECODERS) $(EQUIV_VERSION)
$(STAMPS)/grade_equivalence_synth.sum: $(GRADE_SYNTH_DIR)/$(TOP).v

$(GRADE_DIR)/equivalence_synth/passed: $(STAMPS)/grade_equivalence_synth.sum
	$(EQUIV_RUN) $(@D) $(GRADE_SYNTH_DIR)/$(TOP).v $(GRADE_SYNTH_DIR)/stages $(DECODERS) -- $(GRADE_RTL)
	touch $@

# The flow's stages, each in build/grade_1250/flow/VARIANT. The revised outline lays out the base's closed
# netlist, as in release 1.0.
GRADE_FLOW_DIR = $(GRADE_DIR)/flow
grade_netlist_base = $(GRADE_SYNTH_DIR)/$(TOP).v
grade_netlist_revised = $(GRADE_FLOW_DIR)/base/final.v
$(GRADE_FLOW_DIR)/base/final.v $(GRADE_FLOW_DIR)/base/final.def: $(GRADE_FLOW_DIR)/base/9_eco.odb ;
$(GRADE_FLOW_DIR)/revised/final.v $(GRADE_FLOW_DIR)/revised/final.def: $(GRADE_FLOW_DIR)/revised/9_eco.odb ;
$(GRADE_FLOW_DIR)/%/power_sources.toml: $(GRADE_FLOW_DIR)/%/3_grid.odb ;

grade_flow_env = VARIANT=$* FLOW_BUILD=$(GRADE_FLOW_DIR)/$* FLOW_NETLIST=$(grade_netlist_$*) FLOW_SDC=$(GRADE_SDC) \
  FLOW_KEEP_LOGIC=$(PNR_KEEP_LOGIC) $(GRADE_FLOW_SETTINGS)
grade_flow_common = flow/settings.tcl flow/load.tcl flow/outline/base.tcl $(GRADE_SDCS) $(PNR_KEEP_LOGIC)

define grade_flow_stamps
grade_$(1)_1_floorplan_INPUTS = flow/1_floorplan.tcl flow/closed_netlist.tcl flow/outline/$(1).tcl \
  $(wildcard flow/pins/*.pins) $(grade_netlist_$(1)) $(grade_flow_common)
grade_$(1)_2_macros_INPUTS = flow/2_macros.tcl $(GRADE_FLOW_DIR)/$(1)/1_floorplan.odb $(grade_flow_common)
grade_$(1)_3_grid_INPUTS = flow/3_grid.tcl $(GRADE_FLOW_DIR)/$(1)/2_macros.odb $(grade_flow_common)
grade_$(1)_4_place_INPUTS = flow/4_place.tcl flow/scan.tcl flow/outline/$(1).tcl $(GRADE_FLOW_DIR)/$(1)/3_grid.odb \
  $(grade_flow_common)
grade_$(1)_5_cts_INPUTS = flow/5_cts.tcl $(GRADE_FLOW_DIR)/$(1)/4_place.odb $(grade_flow_common)
grade_$(1)_6_groute_INPUTS = flow/6_groute.tcl $(GRADE_FLOW_DIR)/$(1)/5_cts.odb $(grade_flow_common)
grade_$(1)_7_droute_INPUTS = flow/7_droute.tcl $(GRADE_FLOW_DIR)/$(1)/6_groute.odb $(grade_flow_common)
grade_$(1)_8_finish_INPUTS = flow/8_finish.tcl $(GRADE_FLOW_DIR)/$(1)/7_droute.odb $(grade_flow_common)
grade_$(1)_9_eco_INPUTS = flow/9_eco.tcl $(GRADE_FLOW_DIR)/$(1)/8_finish.odb $(grade_flow_common)
$(STAMPS)/grade_$(1)_1_floorplan.sum: $(grade_netlist_$(1))
$(STAMPS)/grade_$(1)_2_macros.sum: $(GRADE_FLOW_DIR)/$(1)/1_floorplan.odb
$(STAMPS)/grade_$(1)_3_grid.sum: $(GRADE_FLOW_DIR)/$(1)/2_macros.odb
$(STAMPS)/grade_$(1)_4_place.sum: $(GRADE_FLOW_DIR)/$(1)/3_grid.odb
$(STAMPS)/grade_$(1)_5_cts.sum: $(GRADE_FLOW_DIR)/$(1)/4_place.odb
$(STAMPS)/grade_$(1)_6_groute.sum: $(GRADE_FLOW_DIR)/$(1)/5_cts.odb
$(STAMPS)/grade_$(1)_7_droute.sum: $(GRADE_FLOW_DIR)/$(1)/6_groute.odb
$(STAMPS)/grade_$(1)_8_finish.sum: $(GRADE_FLOW_DIR)/$(1)/7_droute.odb
$(STAMPS)/grade_$(1)_9_eco.sum: $(GRADE_FLOW_DIR)/$(1)/8_finish.odb
endef
$(foreach variant,$(GRADE_VARIANTS),$(eval $(call grade_flow_stamps,$(variant))))
$(foreach variant,$(GRADE_VARIANTS),$(foreach step,$(FLOW_STAGES),\
  $(eval grade_$(variant)_$(step)_SETTINGS = VARIANT=$(variant) FLOW_SDC=$(GRADE_SDC) $(GRADE_FLOW_SETTINGS) $(PNR_VERSION))))

define grade_stage
	mkdir -p $(GRADE_FLOW_DIR)/$*
	$(grade_flow_env) $(PNR_RUN) flow/$(1).tcl > $(GRADE_FLOW_DIR)/$*/$(1).log 2>&1 \
	  || (tail -40 $(GRADE_FLOW_DIR)/$*/$(1).log; exit 1)
	sed -n "s/^figures: //p" $(GRADE_FLOW_DIR)/$*/$(1).log
endef

$(GRADE_FLOW_DIR)/%/1_floorplan.odb: $(STAMPS)/grade_%_1_floorplan.sum
	rm -f $(GRADE_FLOW_DIR)/$*/figures.txt
	$(call grade_stage,1_floorplan)
$(GRADE_FLOW_DIR)/%/2_macros.odb: $(STAMPS)/grade_%_2_macros.sum
	$(call grade_stage,2_macros)
$(GRADE_FLOW_DIR)/%/3_grid.odb: $(STAMPS)/grade_%_3_grid.sum
	$(call grade_stage,3_grid)
$(GRADE_FLOW_DIR)/%/4_place.odb: $(STAMPS)/grade_%_4_place.sum
	$(call grade_stage,4_place)
$(GRADE_FLOW_DIR)/%/5_cts.odb: $(STAMPS)/grade_%_5_cts.sum
	$(call grade_stage,5_cts)
$(GRADE_FLOW_DIR)/%/6_groute.odb: $(STAMPS)/grade_%_6_groute.sum
	$(call grade_stage,6_groute)
$(GRADE_FLOW_DIR)/%/7_droute.odb: $(STAMPS)/grade_%_7_droute.sum
	$(call grade_stage,7_droute)
$(GRADE_FLOW_DIR)/%/8_finish.odb: $(STAMPS)/grade_%_8_finish.sum
	$(call grade_stage,8_finish)
$(GRADE_FLOW_DIR)/%/9_eco.odb: $(STAMPS)/grade_%_9_eco.sum
	$(call grade_stage,9_eco)
.PRECIOUS: $(foreach stage,$(FLOW_STAGES),$(GRADE_FLOW_DIR)/%/$(stage).odb)

# The spare pool of release 1.2, placed by its own stage into each routed grade layout: the grade's final
# layouts, in build/grade_1250/VARIANT.
grade_spare_env = VARIANT=$* FLOW_BUILD=$(GRADE_DIR)/$* FLOW_NETLIST=$(GRADE_FLOW_DIR)/$*/final.v FLOW_SDC=$(GRADE_SDC) \
  FLOW_KEEP_LOGIC=$(PNR_KEEP_LOGIC) SPARE_START=$(GRADE_FLOW_DIR)/$*/9_eco.odb SPARE_POOL=$(SPARE_POOL) \
  SPARE_SPANS=$(GRADE_DIR)/$*/routed_spans.tcl $(GRADE_FLOW_SETTINGS)

# The spare list of the hand-off carries each spare's state, as release 1.3's does; the grade uses none.
define grade_spare_list
	mv $(1)/spares.txt $(1)/spares_placed.txt
	awk 'BEGIN {print "# name master cluster x_um y_um orientation tie_net state (the grade uses no spare)"} \
	  !/^#/ && NF == 7 {print $$0, "free"; next} !/^#/ && NF {bad = 1} END {exit bad}' \
	  $(1)/spares_placed.txt > $(1)/spares.txt || (rm -f $(1)/spares.txt; exit 1)
endef

define grade_spare_stamps
grade_spares_$(1)_spans_INPUTS = eco/1_2/routed_rows.py $(GRADE_FLOW_DIR)/$(1)/final.def
grade_spares_$(1)_layout_INPUTS = eco/1_2/spares.tcl eco/1_2/compare_wires.py $(SPARE_POOL) \
  $(GRADE_FLOW_DIR)/$(1)/9_eco.odb $(GRADE_FLOW_DIR)/$(1)/final.def $(GRADE_DIR)/$(1)/routed_spans.tcl \
  flow/outline/$(1).tcl $(grade_flow_common)
grade_$(1)_gds_INPUTS = flow/gds.py $(GRADE_DIR)/$(1)/9_eco.odb $(GRADE_DIR)/$(1)/final.def
grade_$(1)_picture_INPUTS = flow/picture.tcl flow/settings.tcl $(GRADE_DIR)/$(1)/final.def
grade_$(1)_reach_INPUTS = eco/1_2/reach.py $(GRADE_DIR)/$(1)/final.def $(GRADE_DIR)/$(1)/spares.txt
$(STAMPS)/grade_spares_$(1)_spans.sum: $(GRADE_FLOW_DIR)/$(1)/9_eco.odb
$(STAMPS)/grade_spares_$(1)_layout.sum: $(GRADE_FLOW_DIR)/$(1)/9_eco.odb $(GRADE_DIR)/$(1)/routed_spans.tcl
$(STAMPS)/grade_$(1)_gds.sum: $(GRADE_DIR)/$(1)/9_eco.odb
$(STAMPS)/grade_$(1)_picture.sum: $(GRADE_DIR)/$(1)/9_eco.odb
$(STAMPS)/grade_$(1)_reach.sum: $(GRADE_DIR)/$(1)/9_eco.odb
endef
$(foreach variant,$(GRADE_VARIANTS),$(eval $(call grade_spare_stamps,$(variant))))
$(foreach variant,$(GRADE_VARIANTS),$(foreach step,spares_$(variant)_spans spares_$(variant)_layout $(variant)_gds \
  $(variant)_picture,$(eval grade_$(step)_SETTINGS = VARIANT=$(variant) FLOW_SDC=$(GRADE_SDC) $(GRADE_FLOW_SETTINGS) \
  $(PNR_VERSION))))
$(foreach variant,$(GRADE_VARIANTS),$(eval grade_$(variant)_reach_SETTINGS = SPARE_REACH_UM=$(SPARE_REACH_UM)))

$(GRADE_DIR)/%/routed_spans.tcl: $(STAMPS)/grade_spares_%_spans.sum
	mkdir -p $(@D)
	python3 eco/1_2/routed_rows.py $(GRADE_FLOW_DIR)/$*/final.def $@

$(GRADE_DIR)/%/9_eco.odb: $(STAMPS)/grade_spares_%_layout.sum
	mkdir -p $(@D)
	rm -f $(GRADE_DIR)/$*/figures.txt
	$(grade_spare_env) $(PNR_RUN) eco/1_2/spares.tcl > $(GRADE_DIR)/$*/spares.log 2>&1 \
	  || (rm -f $@; tail -40 $(GRADE_DIR)/$*/spares.log; exit 1)
	grep "^spares:" $(GRADE_DIR)/$*/spares.log
	python3 eco/1_2/compare_wires.py $(GRADE_FLOW_DIR)/$*/final.def $(GRADE_DIR)/$*/final.def spare_ \
	  | tee $(GRADE_DIR)/$*/wires.txt || (rm -f $@; exit 1)
	$(call grade_spare_list,$(GRADE_DIR)/$*)
	cp $(firstword $(wildcard $(GRADE_FLOW_DIR)/$*/scan_chains.txt) $(GRADE_FLOW_DIR)/base/scan_chains.txt) \
	  $(GRADE_DIR)/$*/scan_chains.txt

$(GRADE_DIR)/%/final.def $(GRADE_DIR)/%/final.v $(GRADE_DIR)/%/spares.txt $(GRADE_DIR)/%/clusters.txt \
  $(GRADE_DIR)/%/scan_chains.txt: $(GRADE_DIR)/%/9_eco.odb ;
.PRECIOUS: $(GRADE_DIR)/%/9_eco.odb $(GRADE_DIR)/%/routed_spans.tcl

$(GRADE_DIR)/%/final.gds: $(STAMPS)/grade_%_gds.sum
	rm -f $@
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(GRADE_DIR)/$*/final.def -rd out=$@ \
	  -rd platform=$(FLOW_HOME)/platforms/asap7 > $(GRADE_DIR)/$*/gds.log 2>&1 \
	  || (tail -20 $(GRADE_DIR)/$*/gds.log; exit 1)

# the routed layout: cells, macros and signal wires
$(GRADE_DIR)/%/layout.png: $(STAMPS)/grade_%_picture.sum
	QT_QPA_PLATFORM=offscreen VARIANT=$* FLOW_BUILD=$(GRADE_DIR)/$* FLOW_NETLIST=$(GRADE_DIR)/$*/final.v \
	  FLOW_SDC=$(GRADE_SDC) FLOW_STAGE=final FLOW_IMAGE=$@ FLOW_IMAGE_WIDTH=1000 \
	  $(OPENROAD) -exit -no_init flow/picture.tcl > $(GRADE_DIR)/$*/picture.log 2>&1 \
	  || (tail -20 $(GRADE_DIR)/$*/picture.log; exit 1)

$(GRADE_DIR)/%/reach.txt: $(STAMPS)/grade_%_reach.sum
	python3 eco/1_2/reach.py $(GRADE_DIR)/$*/final.def $(GRADE_DIR)/$*/spares.txt $(SPARE_REACH_UM) $(SPARE_LEFS) \
	  > $@.next || (cat $@.next; rm -f $@.next; exit 1)
	mv $@.next $@
	cat $@

runs/grade_1250_%.png: $(GRADE_DIR)/%/layout.png
	cp $< $@

# slack by path class: the routed 1.3 layouts at the grade's periods (the starting point) and the grade's own
define grade_classes
	mkdir -p $(@D)
	VARIANT=$(2) FLOW_BUILD=$(@D) FLOW_NETLIST=none FLOW_SDC=$(GRADE_SDC) CLASS_DB=$(1) CLASS_SDC=$(GRADE_SDC) \
	  CLASS_CORNER=$(3) CLASS_OUT=$@ $(PNR_RUN) scripts/path_classes.tcl > $@.log 2>&1 || (tail -20 $@.log; exit 1)
endef
$(GRADE_DIR)/start/%_setup.txt: $(ECO13_DIR)/%/9_eco.odb scripts/path_classes.tcl $(GRADE_SDCS)
	$(call grade_classes,$<,$*,slow)
$(GRADE_DIR)/start/%_hold.txt: $(ECO13_DIR)/%/9_eco.odb scripts/path_classes.tcl $(GRADE_SDCS)
	$(call grade_classes,$<,$*,fast)
$(GRADE_DIR)/%/classes_setup.txt: $(GRADE_DIR)/%/9_eco.odb scripts/path_classes.tcl $(GRADE_SDCS)
	$(call grade_classes,$<,$*,slow)
$(GRADE_DIR)/%/classes_hold.txt: $(GRADE_DIR)/%/9_eco.odb scripts/path_classes.tcl $(GRADE_SDCS)
	$(call grade_classes,$<,$*,fast)

.PHONY: grade-synth grade-flow grade-route grade grade-gds grade-classes grade-start
grade-synth: $(GRADE_SYNTH_DIR)/$(TOP).v
grade-route: $(foreach variant,$(GRADE_VARIANTS),$(GRADE_FLOW_DIR)/$(variant)/7_droute.odb)
grade-flow: $(foreach variant,$(GRADE_VARIANTS),$(GRADE_FLOW_DIR)/$(variant)/9_eco.odb)
grade: $(foreach variant,$(GRADE_VARIANTS),$(GRADE_DIR)/$(variant)/9_eco.odb)
grade-gds: $(foreach variant,$(GRADE_VARIANTS),$(GRADE_DIR)/$(variant)/final.gds $(GRADE_DIR)/$(variant)/layout.png \
  $(GRADE_DIR)/$(variant)/reach.txt)
grade-start: $(foreach variant,$(GRADE_VARIANTS),$(GRADE_DIR)/start/$(variant)_setup.txt $(GRADE_DIR)/start/$(variant)_hold.txt)
grade-classes: $(foreach variant,$(GRADE_VARIANTS),$(GRADE_DIR)/$(variant)/classes_setup.txt \
  $(GRADE_DIR)/$(variant)/classes_hold.txt)

# equivalence of each grade layout's netlist with the grade's RTL, scan held off
$(foreach variant,$(GRADE_VARIANTS),$(eval $(call final_equivalence,$(variant),$(GRADE_DIR),grade,$(GRADE_RTL),$(GRADE_SYNTH_DIR))))

# the project's own checks on the grade layouts, with the scripts of the 1.3 layouts
grade_check_env = VARIANT=$(1) FLOW_BUILD=$(GRADE_DIR)/$(1) FLOW_NETLIST=$(GRADE_DIR)/$(1)/final.v FLOW_SDC=$(GRADE_SDC) \
  FLOW_KEEP_LOGIC=$(PNR_KEEP_LOGIC) CHECK_DB=$(GRADE_DIR)/$(1)/9_eco.odb CHECK_EDIT=$(2) CHECK_ROUTED=1 \
  $(GRADE_FLOW_SETTINGS)

.PHONY: grade-gate grade-checks grade-scan-sim grade-xprop grade-equivalence-final
grade-gate: grade
	status=0; \
	for variant in $(GRADE_VARIANTS); do \
	  $(call grade_check_env,$$variant,) $(PNR_RUN) scripts/flow_gate.tcl > $(GRADE_DIR)/$$variant/flow_gate.log 2>&1 \
	    || status=1; \
	  grep -E "^flow_gate:|^Error" $(GRADE_DIR)/$$variant/flow_gate.log | sed "s/^/$$variant /"; \
	done; \
	exit $$status

# floorplan and chains, utilization with the pool, clock insertion and skew of both trees, SLVT share, and
# the pins against each other and against the 1.3 layout of the same outline
grade-checks: grade $(foreach variant,$(GRADE_VARIANTS),$(GRADE_DIR)/$(variant)/reach.txt \
  $(ECO13_DIR)/$(variant)/final.def)
	status=0; \
	for variant in $(GRADE_VARIANTS); do \
	  for check in check_floorplan utilization clock_insertion; do \
	    log=$(GRADE_DIR)/$$variant/$$check.log; \
	    $(call grade_check_env,$$variant,) $(PNR_RUN) scripts/$$check.tcl > $$log 2>&1 || status=1; \
	    grep -E "^(pass|FAIL|$$check:)" $$log | sed "s/^/$$variant /"; \
	  done; \
	  tclsh scripts/slvt_share.tcl $(GRADE_DIR)/$$variant/final.def | sed "s/^/$$variant /" || status=1; \
	done; \
	tclsh scripts/compare_pins.tcl $(GRADE_DIR)/base/final.def $(GRADE_DIR)/revised/final.def || status=1; \
	for variant in $(GRADE_VARIANTS); do \
	  tclsh scripts/compare_pins.tcl $(ECO13_DIR)/$$variant/final.def $(GRADE_DIR)/$$variant/final.def || status=1; \
	done; \
	exit $$status

# scan shift through every chain of each grade layout's netlist against the grade's chain table, which the
# base grade's placement wrote and the revised grade keeps
grade-scan-sim: grade
	for variant in $(GRADE_VARIANTS); do \
	  SIM_RUN='$(SIM_GATE_RUN)' VARIANT=$$variant SCAN_NETLIST=$(GRADE_DIR)/$$variant/final.v \
	    SCAN_REPORT=$(GRADE_FLOW_DIR)/base/4_place.log tests/scan/run || exit 1; \
	done

# the four-state run after reset on the grade's synthesized netlist and on each grade layout's netlist
grade-xprop: $(GRADE_SYNTH_DIR)/$(TOP).v $(foreach variant,$(GRADE_VARIANTS),$(GRADE_DIR)/$(variant)/final.v)
	SIM_RUN='$(SIM_GATE_RUN)' XPROP_NETLIST=$(GRADE_SYNTH_DIR)/$(TOP).v \
	  XPROP_LAYOUT="$(foreach variant,$(GRADE_VARIANTS),$(GRADE_DIR)/$(variant)/final.v)" tests/xprop/run

grade-equivalence-final: $(foreach variant,$(GRADE_VARIANTS),$(GRADE_DIR)/$(variant)/final_equivalence/passed)

# sign-off's fault input: release 1.3's routed layout of one outline in the grade's place
.PHONY: grade-fault-layout-1-3
grade-fault-layout-1-3:
	test -n "$(FAULT_VARIANT)"
	mkdir -p $(GRADE_DIR)/$(FAULT_VARIANT)
	cp $(ECO13_DIR)/$(FAULT_VARIANT)/final.def $(ECO13_DIR)/$(FAULT_VARIANT)/final.gds $(ECO13_DIR)/$(FAULT_VARIANT)/final.v \
	  $(GRADE_DIR)/$(FAULT_VARIANT)/

# the class reports of the run record, copied from the build that made them
runs/grade_1250/start_%.txt: $(GRADE_DIR)/start/%.txt
	mkdir -p $(@D)
	cp $< $@
runs/grade_1250/base_%.txt: $(GRADE_DIR)/base/classes_%.txt
	mkdir -p $(@D)
	cp $< $@
runs/grade_1250/revised_%.txt: $(GRADE_DIR)/revised/classes_%.txt
	mkdir -p $(@D)
	cp $< $@

.PHONY: grade-record
grade-record: $(foreach variant,$(GRADE_VARIANTS),$(foreach side,setup hold,runs/grade_1250/start_$(variant)_$(side).txt \
  runs/grade_1250/$(variant)_$(side).txt)) $(foreach variant,$(GRADE_VARIANTS),runs/grade_1250_$(variant).png)
