# Release 1.5, the power recovery of the 1.175 GHz product: release 1.3's function with each register file's
# write and read clocks gated by access. rtl/ and design.json stay as release 1.3 has them; make applies the
# 1.5 patch to a copy in build/lowpower_1_5/rtl, which the 1.5 design file names. The product has a synthesis
# and layouts of its own in build/lowpower_1_5, with the flow's scripts and release 1.0's settings, but for
# the 1.5 settings below, each a variable whose default keeps the released scripts.
LP15_DIR = build/lowpower_1_5
LP15_DESIGN = lowpower_1_5/design.json
LP15_PATCH = lowpower_1_5/rtl.patch
LP15_SDC = constraints/func.sdc
LP15_SDCS = $(SDC)
LP15_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LP15_DESIGN)"))["files"]))' 2>/dev/null)
LP15_VARIANTS = base revised
LP15_CONFIG = signoff/lowpower_1_5.toml

# The 1.5 settings (runs/lowpower_1_5.rst). Synthesis keeps release 1.0's aim and leakage price at 851 ps. The
# clock-tree stage takes each register-file gate off its decoder's clock before the tree is built, and after
# it feeds the gate from the leaf level of that tree and places it beside its file's clock pins
# (FLOW_MACRO_CLOCK_GATES; unset, the stage hangs the pins on a buffer beside a register leaf, as released).
# The ring files' write gates are fed one level higher (FLOW_MACRO_CLOCK_EARLY), so that their write data
# from the distributor needs fewer hold buffers; the other files keep the leaf level, since the utilization
# of each outline may fall by little more than a point.
LP15_SYNTH_AIM = $(SYNTH_AIM)
LP15_SYNTH_LEAK_PRICE = $(SYNTH_LEAK_PRICE)
LP15_FLOW_SETTINGS = FLOW_MACRO_CLOCK_GATES=leaf FLOW_MACRO_CLOCK_EARLY=fakeregfile_128x64/wclk

# the 1.5 RTL: release 1.3's rtl/ with the 1.5 patch, in a copy
lp15_rtl_INPUTS = $(RTL) $(LP15_PATCH)
$(LP15_DIR)/rtl/checked: $(STAMPS)/lp15_rtl.sum
	rm -rf $(LP15_DIR)/rtl $@
	mkdir -p $(LP15_DIR)
	cp -r rtl $(LP15_DIR)/rtl
	patch -s -N -F 0 -p1 -d $(LP15_DIR) --no-backup-if-mismatch -i $(CURDIR)/$(LP15_PATCH)
	for file in $(LP15_RTL); do test -f $$file || { echo "missing $$file"; exit 1; }; done
	touch $@
$(LP15_RTL): $(LP15_DIR)/rtl/checked ;

# synthesis at release 1.3's periods
LP15_SYNTH_DIR = $(LP15_DIR)/synth
lp15_synth_INPUTS = $(LP15_RTL) $(LP15_SDCS) tools/synth.tcl
lp15_synth_SETTINGS = DECODERS=$(DECODERS) SYNTH_LEAK_PRICE=$(LP15_SYNTH_LEAK_PRICE) SYNTH_AIM=$(LP15_SYNTH_AIM) \
  SYNTH_SDC=$(LP15_SDC) $(SYNTH_VERSION)
$(STAMPS)/lp15_synth.sum: $(LP15_DIR)/rtl/checked

$(LP15_SYNTH_DIR)/$(TOP).v: $(STAMPS)/lp15_synth.sum
	test -n "$(LP15_RTL)"
	mkdir -p $(LP15_SYNTH_DIR)
	SYNTH_AIM=$(LP15_SYNTH_AIM) SYNTH_LEAK_PRICE=$(LP15_SYNTH_LEAK_PRICE) SYNTH_SDC=$(LP15_SDC) \
	  $(call SYNTH_RUN,$(LP15_SYNTH_DIR),$(DECODERS),$(LP15_RTL)) || (tail -30 $(LP15_SYNTH_DIR)/synth.log; exit 1)
	grep -h "FLOW-040" $(LP15_SYNTH_DIR)/synth.log
	tclsh scripts/slvt_share.tcl $@ | tee $(LP15_SYNTH_DIR)/slvt_share.txt

lp15_equivalence_synth_INPUTS = $(LP15_SYNTH_DIR)/$(TOP).v $(LP15_RTL) $(EQUIV_SCRIPT)
lp15_equivalence_synth_SETTINGS = DECODERS=$(DECODERS) $(EQUIV_VERSION)
$(STAMPS)/lp15_equivalence_synth.sum: $(LP15_SYNTH_DIR)/$(TOP).v

$(LP15_DIR)/equivalence_synth/passed: $(STAMPS)/lp15_equivalence_synth.sum
	$(EQUIV_RUN) $(@D) $(LP15_SYNTH_DIR)/$(TOP).v $(LP15_SYNTH_DIR)/stages $(DECODERS) -- $(LP15_RTL)
	touch $@

# The flow's stages, each in build/lowpower_1_5/flow/VARIANT. The revised outline lays out the base's closed
# netlist, as in release 1.0.
LP15_FLOW_DIR = $(LP15_DIR)/flow
lp15_netlist_base = $(LP15_SYNTH_DIR)/$(TOP).v
lp15_netlist_revised = $(LP15_FLOW_DIR)/base/final.v
$(LP15_FLOW_DIR)/base/final.v $(LP15_FLOW_DIR)/base/final.def: $(LP15_FLOW_DIR)/base/9_eco.odb ;
$(LP15_FLOW_DIR)/revised/final.v $(LP15_FLOW_DIR)/revised/final.def: $(LP15_FLOW_DIR)/revised/9_eco.odb ;
$(LP15_FLOW_DIR)/%/power_sources.toml: $(LP15_FLOW_DIR)/%/3_grid.odb ;

lp15_flow_env = VARIANT=$* FLOW_BUILD=$(LP15_FLOW_DIR)/$* FLOW_NETLIST=$(lp15_netlist_$*) FLOW_SDC=$(LP15_SDC) \
  FLOW_KEEP_LOGIC=$(PNR_KEEP_LOGIC) $(LP15_FLOW_SETTINGS)
lp15_flow_common = flow/settings.tcl flow/load.tcl flow/outline/base.tcl $(LP15_SDCS) $(PNR_KEEP_LOGIC)

define lp15_flow_stamps
lp15_$(1)_1_floorplan_INPUTS = flow/1_floorplan.tcl flow/closed_netlist.tcl flow/outline/$(1).tcl \
  $(wildcard flow/pins/*.pins) $(lp15_netlist_$(1)) $(lp15_flow_common)
lp15_$(1)_2_macros_INPUTS = flow/2_macros.tcl $(LP15_FLOW_DIR)/$(1)/1_floorplan.odb $(lp15_flow_common)
lp15_$(1)_3_grid_INPUTS = flow/3_grid.tcl $(LP15_FLOW_DIR)/$(1)/2_macros.odb $(lp15_flow_common)
lp15_$(1)_4_place_INPUTS = flow/4_place.tcl flow/scan.tcl flow/outline/$(1).tcl $(LP15_FLOW_DIR)/$(1)/3_grid.odb \
  $(lp15_flow_common)
lp15_$(1)_5_cts_INPUTS = flow/5_cts.tcl flow/macro_clock_gates.tcl $(LP15_FLOW_DIR)/$(1)/4_place.odb $(lp15_flow_common)
lp15_$(1)_6_groute_INPUTS = flow/6_groute.tcl $(LP15_FLOW_DIR)/$(1)/5_cts.odb $(lp15_flow_common)
lp15_$(1)_7_droute_INPUTS = flow/7_droute.tcl $(LP15_FLOW_DIR)/$(1)/6_groute.odb $(lp15_flow_common)
lp15_$(1)_8_finish_INPUTS = flow/8_finish.tcl $(LP15_FLOW_DIR)/$(1)/7_droute.odb $(lp15_flow_common)
lp15_$(1)_9_eco_INPUTS = flow/9_eco.tcl $(LP15_FLOW_DIR)/$(1)/8_finish.odb $(lp15_flow_common)
$(STAMPS)/lp15_$(1)_1_floorplan.sum: $(lp15_netlist_$(1))
$(STAMPS)/lp15_$(1)_2_macros.sum: $(LP15_FLOW_DIR)/$(1)/1_floorplan.odb
$(STAMPS)/lp15_$(1)_3_grid.sum: $(LP15_FLOW_DIR)/$(1)/2_macros.odb
$(STAMPS)/lp15_$(1)_4_place.sum: $(LP15_FLOW_DIR)/$(1)/3_grid.odb
$(STAMPS)/lp15_$(1)_5_cts.sum: $(LP15_FLOW_DIR)/$(1)/4_place.odb
$(STAMPS)/lp15_$(1)_6_groute.sum: $(LP15_FLOW_DIR)/$(1)/5_cts.odb
$(STAMPS)/lp15_$(1)_7_droute.sum: $(LP15_FLOW_DIR)/$(1)/6_groute.odb
$(STAMPS)/lp15_$(1)_8_finish.sum: $(LP15_FLOW_DIR)/$(1)/7_droute.odb
$(STAMPS)/lp15_$(1)_9_eco.sum: $(LP15_FLOW_DIR)/$(1)/8_finish.odb
endef
$(foreach variant,$(LP15_VARIANTS),$(eval $(call lp15_flow_stamps,$(variant))))
$(foreach variant,$(LP15_VARIANTS),$(foreach step,$(FLOW_STAGES),\
  $(eval lp15_$(variant)_$(step)_SETTINGS = VARIANT=$(variant) FLOW_SDC=$(LP15_SDC) $(LP15_FLOW_SETTINGS) $(PNR_VERSION))))

define lp15_stage
	mkdir -p $(LP15_FLOW_DIR)/$*
	$(lp15_flow_env) $(PNR_RUN) flow/$(1).tcl > $(LP15_FLOW_DIR)/$*/$(1).log 2>&1 \
	  || (tail -40 $(LP15_FLOW_DIR)/$*/$(1).log; exit 1)
	sed -n "s/^figures: //p" $(LP15_FLOW_DIR)/$*/$(1).log
endef

$(LP15_FLOW_DIR)/%/1_floorplan.odb: $(STAMPS)/lp15_%_1_floorplan.sum
	rm -f $(LP15_FLOW_DIR)/$*/figures.txt
	$(call lp15_stage,1_floorplan)
$(LP15_FLOW_DIR)/%/2_macros.odb: $(STAMPS)/lp15_%_2_macros.sum
	$(call lp15_stage,2_macros)
$(LP15_FLOW_DIR)/%/3_grid.odb: $(STAMPS)/lp15_%_3_grid.sum
	$(call lp15_stage,3_grid)
$(LP15_FLOW_DIR)/%/4_place.odb: $(STAMPS)/lp15_%_4_place.sum
	$(call lp15_stage,4_place)
$(LP15_FLOW_DIR)/%/5_cts.odb: $(STAMPS)/lp15_%_5_cts.sum
	$(call lp15_stage,5_cts)
$(LP15_FLOW_DIR)/%/6_groute.odb: $(STAMPS)/lp15_%_6_groute.sum
	$(call lp15_stage,6_groute)
$(LP15_FLOW_DIR)/%/7_droute.odb: $(STAMPS)/lp15_%_7_droute.sum
	$(call lp15_stage,7_droute)
$(LP15_FLOW_DIR)/%/8_finish.odb: $(STAMPS)/lp15_%_8_finish.sum
	$(call lp15_stage,8_finish)
$(LP15_FLOW_DIR)/%/9_eco.odb: $(STAMPS)/lp15_%_9_eco.sum
	$(call lp15_stage,9_eco)
.PRECIOUS: $(foreach stage,$(FLOW_STAGES),$(LP15_FLOW_DIR)/%/$(stage).odb)

# The spare pool of release 1.2, placed by its own stage into each routed 1.5 layout: the 1.5 final
# layouts, in build/lowpower_1_5/VARIANT.
lp15_spare_env = VARIANT=$* FLOW_BUILD=$(LP15_DIR)/$* FLOW_NETLIST=$(LP15_FLOW_DIR)/$*/final.v FLOW_SDC=$(LP15_SDC) \
  FLOW_KEEP_LOGIC=$(PNR_KEEP_LOGIC) SPARE_START=$(LP15_FLOW_DIR)/$*/9_eco.odb SPARE_POOL=$(SPARE_POOL) \
  SPARE_SPANS=$(LP15_DIR)/$*/routed_spans.tcl $(LP15_FLOW_SETTINGS)

# The spare list of the hand-off carries each spare's state, as release 1.3's does; release 1.5 uses none.
define lp15_spare_list
	mv $(1)/spares.txt $(1)/spares_placed.txt
	awk 'BEGIN {print "# name master cluster x_um y_um orientation tie_net state (release 1.5 uses no spare)"} \
	  !/^#/ && NF == 7 {print $$0, "free"; next} !/^#/ && NF {bad = 1} END {exit bad}' \
	  $(1)/spares_placed.txt > $(1)/spares.txt || (rm -f $(1)/spares.txt; exit 1)
endef

define lp15_spare_stamps
lp15_spares_$(1)_spans_INPUTS = eco/1_2/routed_rows.py $(LP15_FLOW_DIR)/$(1)/final.def
lp15_spares_$(1)_layout_INPUTS = eco/1_2/spares.tcl eco/1_2/compare_wires.py $(SPARE_POOL) \
  $(LP15_FLOW_DIR)/$(1)/9_eco.odb $(LP15_FLOW_DIR)/$(1)/final.def $(LP15_DIR)/$(1)/routed_spans.tcl \
  flow/outline/$(1).tcl $(lp15_flow_common)
lp15_$(1)_gds_INPUTS = flow/gds.py $(LP15_DIR)/$(1)/9_eco.odb $(LP15_DIR)/$(1)/final.def
lp15_$(1)_picture_INPUTS = flow/picture.tcl flow/settings.tcl $(LP15_DIR)/$(1)/final.def
lp15_$(1)_reach_INPUTS = eco/1_2/reach.py $(LP15_DIR)/$(1)/final.def $(LP15_DIR)/$(1)/spares.txt
$(STAMPS)/lp15_spares_$(1)_spans.sum: $(LP15_FLOW_DIR)/$(1)/9_eco.odb
$(STAMPS)/lp15_spares_$(1)_layout.sum: $(LP15_FLOW_DIR)/$(1)/9_eco.odb $(LP15_DIR)/$(1)/routed_spans.tcl
$(STAMPS)/lp15_$(1)_gds.sum: $(LP15_DIR)/$(1)/9_eco.odb
$(STAMPS)/lp15_$(1)_picture.sum: $(LP15_DIR)/$(1)/9_eco.odb
$(STAMPS)/lp15_$(1)_reach.sum: $(LP15_DIR)/$(1)/9_eco.odb
endef
$(foreach variant,$(LP15_VARIANTS),$(eval $(call lp15_spare_stamps,$(variant))))
$(foreach variant,$(LP15_VARIANTS),$(foreach step,spares_$(variant)_spans spares_$(variant)_layout $(variant)_gds \
  $(variant)_picture,$(eval lp15_$(step)_SETTINGS = VARIANT=$(variant) FLOW_SDC=$(LP15_SDC) $(LP15_FLOW_SETTINGS) \
  $(PNR_VERSION))))
$(foreach variant,$(LP15_VARIANTS),$(eval lp15_$(variant)_reach_SETTINGS = SPARE_REACH_UM=$(SPARE_REACH_UM)))

$(LP15_DIR)/%/routed_spans.tcl: $(STAMPS)/lp15_spares_%_spans.sum
	mkdir -p $(@D)
	python3 eco/1_2/routed_rows.py $(LP15_FLOW_DIR)/$*/final.def $@

$(LP15_DIR)/%/9_eco.odb: $(STAMPS)/lp15_spares_%_layout.sum
	mkdir -p $(@D)
	rm -f $(LP15_DIR)/$*/figures.txt
	$(lp15_spare_env) $(PNR_RUN) eco/1_2/spares.tcl > $(LP15_DIR)/$*/spares.log 2>&1 \
	  || (rm -f $@; tail -40 $(LP15_DIR)/$*/spares.log; exit 1)
	grep "^spares:" $(LP15_DIR)/$*/spares.log
	python3 eco/1_2/compare_wires.py $(LP15_FLOW_DIR)/$*/final.def $(LP15_DIR)/$*/final.def spare_ \
	  | tee $(LP15_DIR)/$*/wires.txt || (rm -f $@; exit 1)
	$(call lp15_spare_list,$(LP15_DIR)/$*)
	cp $(firstword $(wildcard $(LP15_FLOW_DIR)/$*/scan_chains.txt) $(LP15_FLOW_DIR)/base/scan_chains.txt) \
	  $(LP15_DIR)/$*/scan_chains.txt

$(LP15_DIR)/%/final.def $(LP15_DIR)/%/final.v $(LP15_DIR)/%/spares.txt $(LP15_DIR)/%/clusters.txt \
  $(LP15_DIR)/%/scan_chains.txt: $(LP15_DIR)/%/9_eco.odb ;
.PRECIOUS: $(LP15_DIR)/%/9_eco.odb $(LP15_DIR)/%/routed_spans.tcl

$(LP15_DIR)/%/final.gds: $(STAMPS)/lp15_%_gds.sum
	rm -f $@
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(LP15_DIR)/$*/final.def -rd out=$@ \
	  -rd platform=$(FLOW_HOME)/platforms/asap7 > $(LP15_DIR)/$*/gds.log 2>&1 \
	  || (tail -20 $(LP15_DIR)/$*/gds.log; exit 1)

# the routed layout: cells, macros and signal wires
$(LP15_DIR)/%/layout.png: $(STAMPS)/lp15_%_picture.sum
	QT_QPA_PLATFORM=offscreen VARIANT=$* FLOW_BUILD=$(LP15_DIR)/$* FLOW_NETLIST=$(LP15_DIR)/$*/final.v \
	  FLOW_SDC=$(LP15_SDC) FLOW_STAGE=final FLOW_IMAGE=$@ FLOW_IMAGE_WIDTH=1000 \
	  $(OPENROAD) -exit -no_init flow/picture.tcl > $(LP15_DIR)/$*/picture.log 2>&1 \
	  || (tail -20 $(LP15_DIR)/$*/picture.log; exit 1)

$(LP15_DIR)/%/reach.txt: $(STAMPS)/lp15_%_reach.sum
	python3 eco/1_2/reach.py $(LP15_DIR)/$*/final.def $(LP15_DIR)/$*/spares.txt $(SPARE_REACH_UM) $(SPARE_LEFS) \
	  > $@.next || (cat $@.next; rm -f $@.next; exit 1)
	mv $@.next $@
	cat $@

runs/lowpower_1_5_%.png: $(LP15_DIR)/%/layout.png
	cp $< $@

# slack by path class: the routed 1.3 layouts at 851 ps (the starting point) and the 1.5 layouts
define lp15_classes
	mkdir -p $(@D)
	VARIANT=$(2) FLOW_BUILD=$(@D) FLOW_NETLIST=none FLOW_SDC=$(LP15_SDC) CLASS_DB=$(1) CLASS_SDC=$(LP15_SDC) \
	  CLASS_CORNER=$(3) CLASS_OUT=$@ $(PNR_RUN) scripts/path_classes.tcl > $@.log 2>&1 || (tail -20 $@.log; exit 1)
endef
$(LP15_DIR)/start/%_setup.txt: $(ECO13_DIR)/%/9_eco.odb scripts/path_classes.tcl $(LP15_SDCS)
	$(call lp15_classes,$<,$*,slow)
$(LP15_DIR)/start/%_hold.txt: $(ECO13_DIR)/%/9_eco.odb scripts/path_classes.tcl $(LP15_SDCS)
	$(call lp15_classes,$<,$*,fast)
$(LP15_DIR)/%/classes_setup.txt: $(LP15_DIR)/%/9_eco.odb scripts/path_classes.tcl $(LP15_SDCS)
	$(call lp15_classes,$<,$*,slow)
$(LP15_DIR)/%/classes_hold.txt: $(LP15_DIR)/%/9_eco.odb scripts/path_classes.tcl $(LP15_SDCS)
	$(call lp15_classes,$<,$*,fast)

.PHONY: lp15-synth lp15-flow lp15-route lp15 lp15-gds lp15-classes lp15-start
lp15-synth: $(LP15_SYNTH_DIR)/$(TOP).v
lp15-route: $(foreach variant,$(LP15_VARIANTS),$(LP15_FLOW_DIR)/$(variant)/7_droute.odb)
lp15-flow: $(foreach variant,$(LP15_VARIANTS),$(LP15_FLOW_DIR)/$(variant)/9_eco.odb)
lp15: $(foreach variant,$(LP15_VARIANTS),$(LP15_DIR)/$(variant)/9_eco.odb)
lp15-gds: $(foreach variant,$(LP15_VARIANTS),$(LP15_DIR)/$(variant)/final.gds $(LP15_DIR)/$(variant)/layout.png \
  $(LP15_DIR)/$(variant)/reach.txt)
lp15-start: $(foreach variant,$(LP15_VARIANTS),$(LP15_DIR)/start/$(variant)_setup.txt $(LP15_DIR)/start/$(variant)_hold.txt)
lp15-classes: $(foreach variant,$(LP15_VARIANTS),$(LP15_DIR)/$(variant)/classes_setup.txt \
  $(LP15_DIR)/$(variant)/classes_hold.txt)

# equivalence of each 1.5 layout's netlist with the 1.5 RTL, scan held off
$(foreach variant,$(LP15_VARIANTS),$(eval $(call final_equivalence,$(variant),$(LP15_DIR),lp15,$(LP15_RTL),$(LP15_SYNTH_DIR))))

# the project's own checks on the 1.5 layouts, with the scripts of the 1.3 layouts
lp15_check_env = VARIANT=$(1) FLOW_BUILD=$(LP15_DIR)/$(1) FLOW_NETLIST=$(LP15_DIR)/$(1)/final.v FLOW_SDC=$(LP15_SDC) \
  FLOW_KEEP_LOGIC=$(PNR_KEEP_LOGIC) CHECK_DB=$(LP15_DIR)/$(1)/9_eco.odb CHECK_EDIT=$(2) CHECK_ROUTED=1 \
  $(LP15_FLOW_SETTINGS)

.PHONY: lp15-gate lp15-checks lp15-scan-sim lp15-xprop lp15-equivalence-final
lp15-gate: lp15
	status=0; \
	for variant in $(LP15_VARIANTS); do \
	  $(call lp15_check_env,$$variant,) $(PNR_RUN) scripts/flow_gate.tcl > $(LP15_DIR)/$$variant/flow_gate.log 2>&1 \
	    || status=1; \
	  grep -E "^flow_gate:|^Error" $(LP15_DIR)/$$variant/flow_gate.log | sed "s/^/$$variant /"; \
	done; \
	exit $$status

# floorplan and chains, utilization with the pool, clock insertion and skew of both trees, SLVT share, and
# the pins against each other and against the 1.3 layout of the same outline
lp15-checks: lp15 $(foreach variant,$(LP15_VARIANTS),$(LP15_DIR)/$(variant)/reach.txt \
  $(ECO13_DIR)/$(variant)/final.def)
	status=0; \
	for variant in $(LP15_VARIANTS); do \
	  for check in check_floorplan utilization clock_insertion; do \
	    log=$(LP15_DIR)/$$variant/$$check.log; \
	    $(call lp15_check_env,$$variant,) $(PNR_RUN) scripts/$$check.tcl > $$log 2>&1 || status=1; \
	    grep -E "^(pass|FAIL|$$check:)" $$log | sed "s/^/$$variant /"; \
	  done; \
	  tclsh scripts/slvt_share.tcl $(LP15_DIR)/$$variant/final.def | sed "s/^/$$variant /" || status=1; \
	done; \
	tclsh scripts/compare_pins.tcl $(LP15_DIR)/base/final.def $(LP15_DIR)/revised/final.def || status=1; \
	for variant in $(LP15_VARIANTS); do \
	  tclsh scripts/compare_pins.tcl $(ECO13_DIR)/$$variant/final.def $(LP15_DIR)/$$variant/final.def || status=1; \
	done; \
	exit $$status

# scan shift through every chain of each 1.5 layout's netlist against the 1.5 chain table, which the
# base 1.5 placement wrote and the revised 1.5 layout keeps
lp15-scan-sim: lp15
	for variant in $(LP15_VARIANTS); do \
	  SIM_RUN='$(SIM_GATE_RUN)' VARIANT=$$variant SCAN_NETLIST=$(LP15_DIR)/$$variant/final.v \
	    SCAN_REPORT=$(LP15_FLOW_DIR)/base/4_place.log tests/scan/run || exit 1; \
	done

# the four-state run after reset on the 1.5 synthesized netlist and on each 1.5 layout's netlist
lp15-xprop: $(LP15_SYNTH_DIR)/$(TOP).v $(foreach variant,$(LP15_VARIANTS),$(LP15_DIR)/$(variant)/final.v)
	SIM_RUN='$(SIM_GATE_RUN)' XPROP_NETLIST=$(LP15_SYNTH_DIR)/$(TOP).v \
	  XPROP_LAYOUT="$(foreach variant,$(LP15_VARIANTS),$(LP15_DIR)/$(variant)/final.v)" tests/xprop/run

lp15-equivalence-final: $(foreach variant,$(LP15_VARIANTS),$(LP15_DIR)/$(variant)/final_equivalence/passed)

# sign-off's fault input: release 1.3's routed layout of one outline in the 1.5 place
.PHONY: lp15-fault-layout-1-3
lp15-fault-layout-1-3:
	test -n "$(FAULT_VARIANT)"
	mkdir -p $(LP15_DIR)/$(FAULT_VARIANT)
	cp $(ECO13_DIR)/$(FAULT_VARIANT)/final.def $(ECO13_DIR)/$(FAULT_VARIANT)/final.gds $(ECO13_DIR)/$(FAULT_VARIANT)/final.v \
	  $(LP15_DIR)/$(FAULT_VARIANT)/

# The run record's reports, copied from the build that made them with a line that names their maker: the
# class reports of the 1.3 and 1.5 layouts, the power and hold-buffer breakdowns of the 1.3 sign-off runs
# (the starting point) and of the 1.5 ones, the gating test's duty table and the pictures.
LP15_RECORD = runs/lowpower_1_5
lp15_record_copy = mkdir -p $(@D) && { echo "\# copied by 'make lp15-record' from $(1), written by $(2)"; cat $(1); } > $@
$(LP15_RECORD)/start_%.txt: $(LP15_DIR)/start/%.txt
	$(call lp15_record_copy,$<,scripts/path_classes.tcl)
$(LP15_RECORD)/base_%.txt: $(LP15_DIR)/base/classes_%.txt
	$(call lp15_record_copy,$<,scripts/path_classes.tcl)
$(LP15_RECORD)/revised_%.txt: $(LP15_DIR)/revised/classes_%.txt
	$(call lp15_record_copy,$<,scripts/path_classes.tcl)
$(LP15_RECORD)/power_1_3_%.txt: build/power_breakdown/eco_1_3-%.txt
	$(call lp15_record_copy,$<,scripts/power_breakdown.py)
$(LP15_RECORD)/hold_1_3_%.txt: build/power_breakdown/hold_buffers-eco_1_3-%.txt
	$(call lp15_record_copy,$<,scripts/hold_buffers.py)
$(LP15_RECORD)/power_1_5_%.txt: $(LP15_DIR)/power/%.txt
	$(call lp15_record_copy,$<,scripts/power_breakdown.py)
$(LP15_RECORD)/hold_1_5_%.txt: $(LP15_DIR)/power/hold_%.txt
	$(call lp15_record_copy,$<,scripts/hold_buffers.py)
$(LP15_RECORD)/duty.txt: build/gating/duty.txt
	$(call lp15_record_copy,$<,tests/gating/run)

# the 1.3 breakdowns, from release 1.3's sign-off runs in this build
build/power_breakdown/eco_1_3-%.txt: build/signoff/liskeard_vd-eco_1_3-%/report.json scripts/power_breakdown.py
	mkdir -p $(@D)
	python3 scripts/power_breakdown.py build/signoff/liskeard_vd-eco_1_3-$* build/eco_1_3/$*/final.def $(@:.txt=) \
	  > $(@:.txt=.log) 2>&1 || (tail -5 $(@:.txt=.log); exit 1)
build/power_breakdown/hold_buffers-eco_1_3-%.txt: build/eco_1_3/%/final.def scripts/hold_buffers.py
	mkdir -p $(@D)
	python3 scripts/hold_buffers.py $< $(@:.txt=) > $(@:.txt=.log) 2>&1 || (tail -5 $(@:.txt=.log); exit 1)

.PHONY: lp15-record
lp15-record: $(foreach variant,$(LP15_VARIANTS),$(foreach side,setup hold,$(LP15_RECORD)/start_$(variant)_$(side).txt \
  $(LP15_RECORD)/$(variant)_$(side).txt) $(LP15_RECORD)/power_1_3_$(variant).txt $(LP15_RECORD)/hold_1_3_$(variant).txt \
  $(LP15_RECORD)/power_1_5_$(variant).txt $(LP15_RECORD)/hold_1_5_$(variant).txt runs/lowpower_1_5_$(variant).png) \
  $(LP15_RECORD)/duty.txt

# The standard cells' share of sign-off's power (power_mw less macro_power_mw) of each 1.5 layout, held to
# release 1.3's of the same outline. make lp15-cell-share-table writes the 1.3 figures from release 1.3's
# sign-off reports; the table is committed.
LP15_CELL_SHARE = runs/lowpower_1_5/cell_power_1_3.txt
.PHONY: lp15-cell-share-table lp15-cell-share lp15-cell-share-fails
lp15-cell-share-table:
	mkdir -p $(dir $(LP15_CELL_SHARE))
	{ echo "# generated by 'make lp15-cell-share-table' (scripts/cell_share.py) from release 1.3's sign-off reports"; \
	  echo "# variant, run, power_mw, macro_power_mw, cell_power_mw"; \
	  for variant in $(LP15_VARIANTS); do \
	    python3 scripts/cell_share.py table build/signoff/liskeard_vd-eco_1_3-$$variant/report.json $$variant || exit 1; \
	  done; } > $(LP15_CELL_SHARE).next
	mv $(LP15_CELL_SHARE).next $(LP15_CELL_SHARE)
	cat $(LP15_CELL_SHARE)

lp15-cell-share:
	status=0; \
	for variant in $(LP15_VARIANTS); do \
	  python3 scripts/cell_share.py check $(LP15_CELL_SHARE) build/signoff/liskeard_vd-lowpower_1_5-$$variant/report.json \
	    $$variant || status=1; \
	done; \
	exit $$status

# a table whose 1.3 base figure is 5 mW lower must fail the base layout
lp15-cell-share-fails:
	mkdir -p $(LP15_DIR)/cell_share_damaged
	awk '$$1 == "base" {$$4 += 5; $$5 -= 5} {print}' $(LP15_CELL_SHARE) > $(LP15_DIR)/cell_share_damaged/table.txt
	! python3 scripts/cell_share.py check $(LP15_DIR)/cell_share_damaged/table.txt \
	  build/signoff/liskeard_vd-lowpower_1_5-base/report.json base > $(LP15_DIR)/cell_share_damaged/check.log
	grep "^cell_share: FAIL liskeard_vd-lowpower_1_5-base: standard cells" $(LP15_DIR)/cell_share_damaged/check.log

# sign-off's power of each 1.5 layout by part, unit and class, and its hold buffers by endpoint class
.PHONY: lp15-breakdown lp15-breakdown-fails
lp15-breakdown:
	mkdir -p $(LP15_DIR)/power
	for variant in $(LP15_VARIANTS); do \
	  python3 scripts/power_breakdown.py build/signoff/liskeard_vd-lowpower_1_5-$$variant $(LP15_DIR)/$$variant/final.def \
	    $(LP15_DIR)/power/$$variant > $(LP15_DIR)/power/$$variant.log 2>&1 || { tail -5 $(LP15_DIR)/power/$$variant.log; exit 1; }; \
	  python3 scripts/hold_buffers.py $(LP15_DIR)/$$variant/final.def $(LP15_DIR)/power/hold_$$variant \
	    > $(LP15_DIR)/power/hold_$$variant.log 2>&1 || { tail -5 $(LP15_DIR)/power/hold_$$variant.log; exit 1; }; \
	  sed -n '/^power by class/,/^  total/p' $(LP15_DIR)/power/$$variant.txt | sed "s/^/$$variant /"; \
	  head -8 $(LP15_DIR)/power/hold_$$variant.txt | sed "s/^/$$variant /"; \
	done

# the breakdown must fail on a sign-off run whose instance list is cut short
lp15-breakdown-fails:
	rm -rf $(LP15_DIR)/power_damaged
	mkdir -p $(LP15_DIR)/power_damaged/run
	cp -r build/signoff/liskeard_vd-lowpower_1_5-base/report.json build/signoff/liskeard_vd-lowpower_1_5-base/power \
	  build/signoff/liskeard_vd-lowpower_1_5-base/activity $(LP15_DIR)/power_damaged/run/
	head -n 1000 build/signoff/liskeard_vd-lowpower_1_5-base/power/instances.tsv \
	  > $(LP15_DIR)/power_damaged/run/power/instances.tsv
	! python3 scripts/power_breakdown.py $(LP15_DIR)/power_damaged/run $(LP15_DIR)/base/final.def \
	  $(LP15_DIR)/power_damaged/out > $(LP15_DIR)/power_damaged/check.log 2>&1
	grep "FAIL .*instances" $(LP15_DIR)/power_damaged/check.log

# Sign-off takes no fault in its goals, so the power goal is shown failing here: release 1.3's routed layouts,
# judged by a configuration of release 1.5 with its limits, must fail the goal on power_mw.
.PHONY: lp15-goal-fails
lp15-goal-fails: $(foreach variant,$(LP15_VARIANTS),$(ECO13_DIR)/$(variant)/final.def $(ECO13_DIR)/$(variant)/final.gds) \
  $(LP15_SYNTH_DIR)/$(TOP).v
	status=0; \
	for variant in $(LP15_VARIANTS); do \
	  out=$(LP15_DIR)/goal_fails/$$variant; \
	  signoff run signoff/lowpower_1_5_on_1_3.toml -D variant=$$variant --only power,goals --out $$out \
	    > $(LP15_DIR)/goal_fails_$$variant.log 2>&1; \
	  if python3 scripts/report_item.py $$out/report.json goals power_mw fail > $$out.verdict; then \
	    echo "PASS $$variant: release 1.3's layout fails the power goal ($$(cat $$out.verdict))"; \
	  else \
	    echo "FAIL $$variant: release 1.3's layout did not fail the power goal ($$(cat $$out.verdict))"; status=1; \
	  fi; \
	done; \
	exit $$status

# Every register-file clock pin of each 1.5 layout within sign-off's 60 ps clock-pin slew at the typical corner,
# which sign-off itself applies to register clock pins only; with a 40 ps limit the base layout must fail.
.PHONY: lp15-macro-slew lp15-macro-slew-fails
lp15-macro-slew: lp15
	status=0; \
	for variant in $(LP15_VARIANTS); do \
	  $(call lp15_check_env,$$variant,) $(PNR_RUN) scripts/macro_clock_slew.tcl > $(LP15_DIR)/$$variant/macro_clock_slew.log 2>&1 \
	    || status=1; \
	  grep "^macro_clock_slew:" $(LP15_DIR)/$$variant/macro_clock_slew.log | sed "s/^/$$variant /"; \
	done; \
	exit $$status

lp15-macro-slew-fails: lp15
	! $(call lp15_check_env,base,) CHECK_SLEW_PS=40 $(PNR_RUN) scripts/macro_clock_slew.tcl \
	  > $(LP15_DIR)/base/macro_clock_slew_fails.log 2>&1
	grep "^macro_clock_slew: FAIL, .* over 40 ps at the typical corner" $(LP15_DIR)/base/macro_clock_slew_fails.log

# The gate must fail on damaged copies of the base 1.5 layout, among them one whose register-file clock gate has
# lost its clock, a fault of the 1.5 clock-tree stage that no 1.3 layout can show.
LP15_DAMAGED = $(LP15_DIR)/damaged
.PHONY: lp15-gate-fails
lp15-gate-fails: lp15
	mkdir -p $(LP15_DAMAGED)
	for case in macro_gate_cut:check_setup clock_tight:setup,hold drc_marked:router_drc wire_removed:wiring; do \
	  damage=$${case%:*}; \
	  items=$${case#*:}; \
	  log=$(LP15_DAMAGED)/gate_$$damage.log; \
	  ! $(call lp15_check_env,base,tests/cases/gate_$$damage.tcl) $(PNR_RUN) scripts/flow_gate.tcl > $$log 2>&1 \
	    || exit 1; \
	  grep "^changed by tests/cases/gate_$$damage.tcl" $$log || exit 1; \
	  for item in $${items//,/ }; do \
	    grep "^flow_gate: $$item FAIL" $$log || exit 1; \
	  done; \
	  tail -1 $$log | grep -x "flow_gate: FAIL" || exit 1; \
	done
	echo "lp15-gate-fails: the gate failed on each damaged 1.5 layout"
