# Release 1.1 is an ECO on the routed 1.0 databases, from the 1.1 and 1.0 RTL that eco/releases.mk derives
# from rtl/, so that make rebuilds the 1.0 and 1.1 databases.
ECO_DIR = build/eco

# synthesis of the 1.1 RTL: the reference of the netlist patch, and files.synth at sign-off
ECO_SYNTH_DIR = $(ECO_DIR)/synth
eco_synth_INPUTS = $(RTL_1_1) $(SDC) tools/synth.tcl
eco_synth_SETTINGS = $(synth_SETTINGS)
$(STAMPS)/eco_synth.sum: $(RELEASE_1_1_DIR)/checked

$(ECO_SYNTH_DIR)/$(TOP).v: $(STAMPS)/eco_synth.sum
	mkdir -p $(ECO_SYNTH_DIR)
	$(call SYNTH_RUN,$(ECO_SYNTH_DIR),$(DECODERS),$(RTL_1_1)) || (tail -30 $(ECO_SYNTH_DIR)/synth.log; exit 1)
	grep -h "FLOW-040" $(ECO_SYNTH_DIR)/synth.log
	tclsh scripts/slvt_share.tcl $@ | tee $(ECO_SYNTH_DIR)/slvt_share.txt

.PHONY: eco-synth eco-sizes
eco-synth: $(ECO_SYNTH_DIR)/$(TOP).v

# the model against the RTL at every accepted size
eco-sizes:
	SIM_RUN='$(SIM_GATE_RUN)' tests/sizes/run

# Layout: the patched netlist is taken onto each outline's routed 1.0 database, its new cells are placed
# in the fill nearest their place and the changed nets routed again (eco/1_1/layout.tcl); then the
# flow's own timing and hold ECO stage runs on the result. The netlist stage saves its database
# under the name that the timing stage reads.
ECO_VARIANTS = $(FLOW_VARIANTS)
eco_env = VARIANT=$* FLOW_BUILD=$(ECO_DIR)/$* FLOW_NETLIST=$(ECO_DIR)/$*/patched.v FLOW_SDC=$(FLOW_SDC) \
  FLOW_KEEP_LOGIC=$(PNR_KEEP_LOGIC) ECO_START=build/flow/$*/9_eco.odb ECO_NETLIST=$(ECO_DIR)/$*/patched.v \
  ECO_PATCH_LIST=$(ECO_DIR)/$*/patch.tsv ECO_EDITS=$(ECO_DIR)/$*/edits.tcl ECO_NETLIST_UPDATE=$(PNR_NETLIST_UPDATE)

define eco_variant_stamps
eco_$(1)_netlist_INPUTS = eco/1_1/layout.tcl eco/netlist_edits.py build/flow/$(1)/9_eco.odb build/flow/$(1)/final.v \
  $(ECO_DIR)/$(1)/patched.v $(ECO_DIR)/$(1)/patch.tsv flow/outline/$(1).tcl $(flow_common) $(PNR_NETLIST_UPDATE)
eco_$(1)_timing_INPUTS = flow/9_eco.tcl $(ECO_DIR)/$(1)/8_finish.odb flow/outline/$(1).tcl $(flow_common)
eco_$(1)_gds_INPUTS = flow/gds.py $(ECO_DIR)/$(1)/9_eco.odb $(ECO_DIR)/$(1)/final.def
eco_$(1)_picture_INPUTS = eco/1_1/picture.py $(ECO_DIR)/$(1)/final.def $(ECO_DIR)/$(1)/eco_cells.txt
$(STAMPS)/eco_$(1)_netlist.sum: build/flow/$(1)/9_eco.odb $(ECO_DIR)/$(1)/patched.v
$(STAMPS)/eco_$(1)_timing.sum: $(ECO_DIR)/$(1)/8_finish.odb
$(STAMPS)/eco_$(1)_gds.sum: $(ECO_DIR)/$(1)/9_eco.odb
$(STAMPS)/eco_$(1)_picture.sum: $(ECO_DIR)/$(1)/9_eco.odb
endef
$(foreach variant,$(ECO_VARIANTS),$(eval $(call eco_variant_stamps,$(variant))))
$(foreach variant,$(ECO_VARIANTS),$(foreach step,netlist timing gds picture,\
  $(eval eco_$(variant)_$(step)_SETTINGS = VARIANT=$(variant) $(flow_settings))))

$(ECO_DIR)/%/8_finish.odb: $(STAMPS)/eco_%_netlist.sum
	mkdir -p $(ECO_DIR)/$*
	rm -f $(ECO_DIR)/$*/figures.txt
	python3 eco/netlist_edits.py tcl build/flow/$*/final.v $(ECO_DIR)/$*/patched.v $(ECO_DIR)/$*/edits.tcl
	$(eco_env) $(PNR_RUN) eco/1_1/layout.tcl > $(ECO_DIR)/$*/eco_netlist.log 2>&1 \
	  || (tail -40 $(ECO_DIR)/$*/eco_netlist.log; exit 1)
	grep "^eco:" $(ECO_DIR)/$*/eco_netlist.log
	python3 eco/netlist_edits.py same $(ECO_DIR)/$*/eco_netlist.v $(ECO_DIR)/$*/patched.v

$(ECO_DIR)/%/eco_cells.txt: $(ECO_DIR)/%/8_finish.odb ;

$(ECO_DIR)/%/9_eco.odb: $(STAMPS)/eco_%_timing.sum
	$(eco_env) $(PNR_RUN) flow/9_eco.tcl > $(ECO_DIR)/$*/9_eco.log 2>&1 || (tail -40 $(ECO_DIR)/$*/9_eco.log; exit 1)

$(ECO_DIR)/%/final.def: $(ECO_DIR)/%/9_eco.odb ;
$(ECO_DIR)/%/final.v: $(ECO_DIR)/%/9_eco.odb ;

$(ECO_DIR)/%/final.gds: $(STAMPS)/eco_%_gds.sum
	rm -f $@
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(ECO_DIR)/$*/final.def -rd out=$@ \
	  -rd platform=$(FLOW_HOME)/platforms/asap7 > $(ECO_DIR)/$*/gds.log 2>&1 \
	  || (tail -20 $(ECO_DIR)/$*/gds.log; exit 1)

# the routed layout with the ECO's cells marked
$(ECO_DIR)/%/layout.png: $(STAMPS)/eco_%_picture.sum
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r eco/1_1/picture.py -rd def_file=$(ECO_DIR)/$*/final.def \
	  -rd platform=$(FLOW_HOME)/platforms/asap7 -rd cells=$(ECO_DIR)/$*/eco_cells.txt -rd out=$@ -rd width=1000 \
	  > $(ECO_DIR)/$*/picture.log 2>&1 || (tail -20 $(ECO_DIR)/$*/picture.log; exit 1)

.PRECIOUS: $(ECO_DIR)/%/8_finish.odb $(ECO_DIR)/%/9_eco.odb

.PHONY: eco-final eco-gds
eco-final: $(foreach variant,$(ECO_VARIANTS),$(ECO_DIR)/$(variant)/9_eco.odb)
eco-gds: $(foreach variant,$(ECO_VARIANTS),$(ECO_DIR)/$(variant)/final.gds $(ECO_DIR)/$(variant)/layout.png)

# the project's own checks on the ECO'd layouts, with the scripts of the 1.0 checks
eco_check_env = VARIANT=$(1) FLOW_BUILD=$(ECO_DIR)/$(1) FLOW_NETLIST=$(ECO_DIR)/$(1)/patched.v FLOW_SDC=$(FLOW_SDC) \
  FLOW_KEEP_LOGIC=$(PNR_KEEP_LOGIC) CHECK_DB=$(ECO_DIR)/$(1)/9_eco.odb CHECK_EDIT= CHECK_ROUTED=1

.PHONY: eco-gate eco-checks
eco-gate: eco-final
	status=0; \
	for variant in $(ECO_VARIANTS); do \
	  $(call eco_check_env,$$variant) $(PNR_RUN) scripts/flow_gate.tcl > $(ECO_DIR)/$$variant/flow_gate.log 2>&1 \
	    || status=1; \
	  grep -E "^flow_gate:|^Error" $(ECO_DIR)/$$variant/flow_gate.log | sed "s/^/$$variant /"; \
	done; \
	exit $$status

eco-checks: eco-final $(foreach variant,$(ECO_VARIANTS),$(ECO_DIR)/$(variant)/final.def)
	status=0; \
	for variant in $(ECO_VARIANTS); do \
	  for check in check_floorplan utilization clock_insertion; do \
	    log=$(ECO_DIR)/$$variant/$$check.log; \
	    $(call eco_check_env,$$variant) $(PNR_RUN) scripts/$$check.tcl > $$log 2>&1 || status=1; \
	    grep -E "^(pass|FAIL|$$check:)" $$log | sed "s/^/$$variant /"; \
	  done; \
	  tclsh scripts/slvt_share.tcl $(ECO_DIR)/$$variant/final.def | sed "s/^/$$variant /" || status=1; \
	done; \
	tclsh scripts/compare_pins.tcl $(ECO_DIR)/base/final.def $(ECO_DIR)/revised/final.def || status=1; \
	exit $$status

# scan shift through every chain of each ECO'd layout's netlist, against the patched chain table
.PHONY: eco-scan-sim eco-equivalence-final
eco-scan-sim: $(foreach variant,$(ECO_VARIANTS),$(ECO_DIR)/$(variant)/final.v $(ECO_DIR)/$(variant)/scan_report.txt)
	for variant in $(ECO_VARIANTS); do \
	  SIM_RUN='$(SIM_GATE_RUN)' VARIANT=$$variant SCAN_NETLIST=$(ECO_DIR)/$$variant/final.v \
	    SCAN_REPORT=$(ECO_DIR)/$$variant/scan_report.txt tests/scan/run || exit 1; \
	done

# equivalence of a layout's last netlist with an RTL, scan held off: VARIANT, layout folder, stamp key, RTL,
# synthesis folder of that RTL
define final_equivalence
$(3)_final_equivalence_$(1)_INPUTS = $(2)/$(1)/9_eco.odb $(4) $(5)/$(TOP).v $(EQUIV_SCRIPT)
$(3)_final_equivalence_$(1)_SETTINGS = DECODERS=$(DECODERS) $(EQUIV_VERSION) $(PNR_VERSION)
$(STAMPS)/$(3)_final_equivalence_$(1).sum: $(2)/$(1)/9_eco.odb $(5)/$(TOP).v

$(2)/$(1)/final_equivalence/passed: $(STAMPS)/$(3)_final_equivalence_$(1).sum
	mkdir -p $$(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $(2)/$(1)/9_eco.odb $$(@D)/netlist.v > $$(@D)/write_netlist.tcl
	$$(PNR_RUN) $$(@D)/write_netlist.tcl > $$(@D)/write_netlist.log 2>&1
	$$(EQUIV_RUN) $$(@D) $$(@D)/netlist.v $(5)/stages $(DECODERS) scan -- $(4)
	touch $$@
endef
$(foreach variant,$(ECO_VARIANTS),$(eval $(call final_equivalence,$(variant),$(ECO_DIR),eco,$(RTL_1_1),$(ECO_SYNTH_DIR))))

eco-equivalence-final: $(foreach variant,$(ECO_VARIANTS),$(ECO_DIR)/$(variant)/final_equivalence/passed)

# the floorplan check's routed-layout bound must fail on an ECO'd layout that lost cells
.PHONY: eco-checks-fail
eco-checks-fail: $(ECO_DIR)/base/9_eco.odb
	mkdir -p $(ECO_DIR)/damaged
	! $(call eco_check_env,base) CHECK_EDIT=tests/cases/utilization_cells_removed.tcl $(PNR_RUN) \
	  scripts/check_floorplan.tcl > $(ECO_DIR)/damaged/check_floorplan.log 2>&1
	grep "^FAIL utilization .* on the routed layout" $(ECO_DIR)/damaged/check_floorplan.log

# the committed pictures of the run record
runs/eco_1_1_%.png: $(ECO_DIR)/%/layout.png
	cp $< $@
