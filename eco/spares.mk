# Release 1.2: a pool of spare cells in the fill of each routed 1.1 layout (eco/1_2/spares.tcl).
# The cells take only spots that no routed low-metal wire crosses, every other cell stays where it
# is, and only the new tie nets are routed; make then holds the signal nets to the 1.1 layout's.
SPARE_DIR = build/spares
SPARE_POOL = eco/1_2/pool.txt
SPARE_REACH_UM = 30
SPARE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_*.lef)

spare_env = VARIANT=$* FLOW_BUILD=$(SPARE_DIR)/$* FLOW_NETLIST=$(ECO_DIR)/$*/final.v FLOW_SDC=$(FLOW_SDC) \
  FLOW_KEEP_LOGIC=$(PNR_KEEP_LOGIC) SPARE_START=$(ECO_DIR)/$*/9_eco.odb SPARE_POOL=$(SPARE_POOL) \
  SPARE_SPANS=$(SPARE_DIR)/$*/routed_spans.tcl

define spare_variant_stamps
spares_$(1)_spans_INPUTS = eco/1_2/routed_rows.py $(ECO_DIR)/$(1)/final.def
spares_$(1)_layout_INPUTS = eco/1_2/spares.tcl eco/1_2/compare_wires.py $(SPARE_POOL) $(ECO_DIR)/$(1)/9_eco.odb \
  $(ECO_DIR)/$(1)/final.def $(ECO_DIR)/$(1)/scan_chains.txt $(SPARE_DIR)/$(1)/routed_spans.tcl flow/outline/$(1).tcl \
  $(flow_common)
spares_$(1)_gds_INPUTS = flow/gds.py $(SPARE_DIR)/$(1)/9_eco.odb $(SPARE_DIR)/$(1)/final.def
spares_$(1)_picture_INPUTS = eco/1_1/picture.py $(SPARE_DIR)/$(1)/final.def $(SPARE_DIR)/$(1)/spares.txt
spares_$(1)_reach_INPUTS = eco/1_2/reach.py $(SPARE_DIR)/$(1)/final.def $(SPARE_DIR)/$(1)/spares.txt
$(STAMPS)/spares_$(1)_spans.sum: $(ECO_DIR)/$(1)/9_eco.odb
$(STAMPS)/spares_$(1)_layout.sum: $(ECO_DIR)/$(1)/9_eco.odb $(ECO_DIR)/$(1)/scan_chains.txt $(SPARE_DIR)/$(1)/routed_spans.tcl
$(STAMPS)/spares_$(1)_gds.sum: $(SPARE_DIR)/$(1)/9_eco.odb
$(STAMPS)/spares_$(1)_picture.sum: $(SPARE_DIR)/$(1)/9_eco.odb
$(STAMPS)/spares_$(1)_reach.sum: $(SPARE_DIR)/$(1)/9_eco.odb
endef
$(foreach variant,$(ECO_VARIANTS),$(eval $(call spare_variant_stamps,$(variant))))
$(foreach variant,$(ECO_VARIANTS),$(foreach step,spans layout gds picture,\
  $(eval spares_$(variant)_$(step)_SETTINGS = VARIANT=$(variant) $(flow_settings))))
$(foreach variant,$(ECO_VARIANTS),$(eval spares_$(variant)_reach_SETTINGS = SPARE_REACH_UM=$(SPARE_REACH_UM)))

$(SPARE_DIR)/%/routed_spans.tcl: $(STAMPS)/spares_%_spans.sum
	mkdir -p $(@D)
	python3 eco/1_2/routed_rows.py $(ECO_DIR)/$*/final.def $@

$(SPARE_DIR)/%/9_eco.odb: $(STAMPS)/spares_%_layout.sum
	mkdir -p $(@D)
	rm -f $(SPARE_DIR)/$*/figures.txt
	$(spare_env) $(PNR_RUN) eco/1_2/spares.tcl > $(SPARE_DIR)/$*/spares.log 2>&1 \
	  || (rm -f $@; tail -40 $(SPARE_DIR)/$*/spares.log; exit 1)
	grep "^spares:" $(SPARE_DIR)/$*/spares.log
	python3 eco/1_2/compare_wires.py $(ECO_DIR)/$*/final.def $(SPARE_DIR)/$*/final.def spare_ \
	  | tee $(SPARE_DIR)/$*/wires.txt || (rm -f $@; exit 1)
	cp $(ECO_DIR)/$*/scan_chains.txt $(SPARE_DIR)/$*/scan_chains.txt

$(SPARE_DIR)/%/final.def $(SPARE_DIR)/%/final.v $(SPARE_DIR)/%/spares.txt $(SPARE_DIR)/%/clusters.txt \
  $(SPARE_DIR)/%/scan_chains.txt: $(SPARE_DIR)/%/9_eco.odb ;

$(SPARE_DIR)/%/final.gds: $(STAMPS)/spares_%_gds.sum
	rm -f $@
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(SPARE_DIR)/$*/final.def -rd out=$@ \
	  -rd platform=$(FLOW_HOME)/platforms/asap7 > $(SPARE_DIR)/$*/gds.log 2>&1 \
	  || (tail -20 $(SPARE_DIR)/$*/gds.log; exit 1)

# the routed layout with each spare marked, drawn by the 1.1 picture script as added cells
$(SPARE_DIR)/%/layout.png: $(STAMPS)/spares_%_picture.sum
	awk '!/^#/ {print "added", $$1, $$2, $$4, $$5}' $(SPARE_DIR)/$*/spares.txt > $(SPARE_DIR)/$*/marks.txt
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r eco/1_1/picture.py -rd def_file=$(SPARE_DIR)/$*/final.def \
	  -rd platform=$(FLOW_HOME)/platforms/asap7 -rd cells=$(SPARE_DIR)/$*/marks.txt -rd out=$@ -rd width=1000 \
	  > $(SPARE_DIR)/$*/picture.log 2>&1 || (tail -20 $(SPARE_DIR)/$*/picture.log; exit 1)

# the farthest any placed cell stands from a spare of each function
$(SPARE_DIR)/%/reach.txt: $(STAMPS)/spares_%_reach.sum
	python3 eco/1_2/reach.py $(SPARE_DIR)/$*/final.def $(SPARE_DIR)/$*/spares.txt $(SPARE_REACH_UM) $(SPARE_LEFS) \
	  > $@.next || (cat $@.next; rm -f $@.next; exit 1)
	mv $@.next $@
	cat $@

.PRECIOUS: $(SPARE_DIR)/%/9_eco.odb $(SPARE_DIR)/%/routed_spans.tcl

.PHONY: spares spares-gds spares-reach
spares: $(foreach variant,$(ECO_VARIANTS),$(SPARE_DIR)/$(variant)/9_eco.odb)
spares-gds: $(foreach variant,$(ECO_VARIANTS),$(SPARE_DIR)/$(variant)/final.gds $(SPARE_DIR)/$(variant)/layout.png)
spares-reach: $(foreach variant,$(ECO_VARIANTS),$(SPARE_DIR)/$(variant)/reach.txt)

# the committed pictures of the run record
runs/spares_1_2_%.png: $(SPARE_DIR)/%/layout.png
	cp $< $@

# the project's own checks on the 1.2 layouts, with the scripts of the earlier releases
spare_check_env = VARIANT=$(1) FLOW_BUILD=$(SPARE_DIR)/$(1) FLOW_NETLIST=$(SPARE_DIR)/$(1)/final.v FLOW_SDC=$(FLOW_SDC) \
  FLOW_KEEP_LOGIC=$(PNR_KEEP_LOGIC) CHECK_DB=$(SPARE_DIR)/$(1)/9_eco.odb CHECK_EDIT=$(2) CHECK_ROUTED=1

.PHONY: spares-gate spares-gate-fails spares-checks spares-scan-sim spares-xprop
spares-gate: spares
	status=0; \
	for variant in $(ECO_VARIANTS); do \
	  $(call spare_check_env,$$variant,) $(PNR_RUN) scripts/flow_gate.tcl > $(SPARE_DIR)/$$variant/flow_gate.log 2>&1 \
	    || status=1; \
	  grep -E "^flow_gate:|^Error" $(SPARE_DIR)/$$variant/flow_gate.log | sed "s/^/$$variant /"; \
	done; \
	exit $$status

# the gate must fail on an unloaded cell outside the pool and on a spare whose input floats
spares-gate-fails: $(SPARE_DIR)/base/9_eco.odb
	mkdir -p $(SPARE_DIR)/damaged
	for case in cell_unloaded:unloaded spare_input_floating:spares; do \
	  damage=$${case%:*}; \
	  item=$${case#*:}; \
	  log=$(SPARE_DIR)/damaged/gate_$$damage.log; \
	  ! $(call spare_check_env,base,tests/cases/gate_$$damage.tcl) $(PNR_RUN) scripts/flow_gate.tcl > $$log 2>&1 \
	    || exit 1; \
	  grep "^flow_gate: $$item FAIL" $$log || exit 1; \
	  tail -1 $$log | grep -x "flow_gate: FAIL" || exit 1; \
	done

spares-checks: spares $(foreach variant,$(ECO_VARIANTS),$(SPARE_DIR)/$(variant)/reach.txt)
	status=0; \
	for variant in $(ECO_VARIANTS); do \
	  for check in check_floorplan utilization clock_insertion; do \
	    log=$(SPARE_DIR)/$$variant/$$check.log; \
	    $(call spare_check_env,$$variant,) $(PNR_RUN) scripts/$$check.tcl > $$log 2>&1 || status=1; \
	    grep -E "^(pass|FAIL|$$check:)" $$log | sed "s/^/$$variant /"; \
	  done; \
	  tclsh scripts/slvt_share.tcl $(SPARE_DIR)/$$variant/final.def | sed "s/^/$$variant /" || status=1; \
	done; \
	tclsh scripts/compare_pins.tcl $(SPARE_DIR)/base/final.def $(SPARE_DIR)/revised/final.def || status=1; \
	exit $$status

# scan shift through every chain of each 1.2 layout's netlist; the pool leaves the 1.1 chains as they were
spares-scan-sim: spares $(foreach variant,$(ECO_VARIANTS),$(ECO_DIR)/$(variant)/scan_report.txt)
	for variant in $(ECO_VARIANTS); do \
	  SIM_RUN='$(SIM_GATE_RUN)' VARIANT=$$variant SCAN_NETLIST=$(SPARE_DIR)/$$variant/final.v \
	    SCAN_REPORT=$(ECO_DIR)/$$variant/scan_report.txt tests/scan/run || exit 1; \
	done

# Metal-only changes: eco/metal_eco.tcl rewires spare cells of a 1.2 layout from a list of edits and
# routes only the touched nets. By default it runs the rehearsal on a scratch copy of the 1.2 base
# layout, which is not released.
METAL_VARIANT ?= base
METAL_EDITS ?= eco/1_2/rehearsal.txt
METAL_DIR ?= build/rehearsal
metal_build = $(METAL_DIR)/$(METAL_VARIANT)
metal_env = VARIANT=$(METAL_VARIANT) FLOW_BUILD=$(metal_build) FLOW_NETLIST=$(SPARE_DIR)/$(METAL_VARIANT)/final.v \
  FLOW_SDC=$(FLOW_SDC) FLOW_KEEP_LOGIC=$(PNR_KEEP_LOGIC) METAL_START=$(SPARE_DIR)/$(METAL_VARIANT)/9_eco.odb \
  METAL_EDITS=$(METAL_EDITS)
metal_eco_INPUTS = eco/metal_eco.tcl eco/1_2/compare_wires.py $(METAL_EDITS) $(SPARE_DIR)/$(METAL_VARIANT)/9_eco.odb \
  $(SPARE_DIR)/$(METAL_VARIANT)/final.def $(flow_common)
metal_eco_SETTINGS = METAL_VARIANT=$(METAL_VARIANT) METAL_DIR=$(METAL_DIR) $(flow_settings)
$(STAMPS)/metal_eco.sum: $(SPARE_DIR)/$(METAL_VARIANT)/9_eco.odb

$(metal_build)/9_eco.odb: $(STAMPS)/metal_eco.sum
	mkdir -p $(@D)
	rm -f $(@D)/figures.txt
	$(metal_env) $(PNR_RUN) eco/metal_eco.tcl > $(@D)/metal_eco.log 2>&1 \
	  || (rm -f $@; tail -40 $(@D)/metal_eco.log; exit 1)
	grep "^metal_eco:" $(@D)/metal_eco.log
	python3 eco/1_2/compare_wires.py $(SPARE_DIR)/$(METAL_VARIANT)/final.def $(@D)/final.def spare_ \
	  $(@D)/touched_nets.txt | tee $(@D)/wires.txt || (rm -f $@; exit 1)

$(metal_build)/final.def $(metal_build)/final.v: $(metal_build)/9_eco.odb ;

# copies of the rehearsal with one cell moved or added, which the frozen check must refuse
$(METAL_DIR)/cell_%/final.def: $(METAL_DIR)/base/9_eco.odb tests/cases/rehearsal_cell_%.tcl
	mkdir -p $(@D)
	printf 'read_db %s\nsource %s\nwrite_def %s\n' $< tests/cases/rehearsal_cell_$*.tcl $@ > $(@D)/damage.tcl
	$(PNR_RUN) $(@D)/damage.tcl > $(@D)/damage.log 2>&1 || (rm -f $@; tail -20 $(@D)/damage.log; exit 1)

.PHONY: metal-eco rehearsal rehearsal-fails
metal-eco: $(metal_build)/final.def

rehearsal: $(METAL_DIR)/base/final.def
	signoff run signoff/rehearsal_1_2.toml --only frozen --out build/signoff_rehearsal

rehearsal-fails: $(METAL_DIR)/cell_moved/final.def $(METAL_DIR)/cell_added/final.def
	for damage in cell_moved cell_added; do \
	  log=$(METAL_DIR)/$$damage/signoff.log; \
	  ! signoff run signoff/rehearsal_1_2.toml -D layout=$$damage --only frozen \
	    --out build/signoff_rehearsal_$$damage > $$log 2>&1 || exit 1; \
	  grep -E "^FAIL +frozen" $$log || exit 1; \
	done

# equivalence of each 1.2 layout's netlist, and of the rehearsal's, with the 1.1 RTL, which release 1.2 kept
$(foreach variant,$(ECO_VARIANTS),$(eval $(call final_equivalence,$(variant),$(SPARE_DIR),spares,$(RTL_1_1),$(ECO_SYNTH_DIR))))
$(eval $(call final_equivalence,base,$(METAL_DIR),metal,$(RTL_1_1),$(ECO_SYNTH_DIR)))

.PHONY: spares-equivalence-final rehearsal-equivalence
spares-equivalence-final: $(foreach variant,$(ECO_VARIANTS),$(SPARE_DIR)/$(variant)/final_equivalence/passed)
rehearsal-equivalence: $(METAL_DIR)/base/final_equivalence/passed

# the four-state run on the synthesized netlist and on each 1.2 layout's netlist
spares-xprop: $(ECO_SYNTH_DIR)/$(TOP).v $(foreach variant,$(ECO_VARIANTS),$(SPARE_DIR)/$(variant)/final.v)
	SIM_RUN='$(SIM_GATE_RUN)' XPROP_NETLIST=$(ECO_SYNTH_DIR)/$(TOP).v \
	  XPROP_LAYOUT="$(foreach variant,$(ECO_VARIANTS),$(SPARE_DIR)/$(variant)/final.v)" tests/xprop/run

# the pool's own checks must fail on bad input: a reach target below the measured reach, a DEF whose
# routed nets changed (the rehearsal without its list of touched nets), and an edit that moves a logic
# pin to another net without cutting it
SPARE_DAMAGED = $(SPARE_DIR)/damaged
.PHONY: spares-checks-fail
spares-checks-fail: $(SPARE_DIR)/base/reach.txt $(METAL_DIR)/base/final.def
	mkdir -p $(SPARE_DAMAGED)
	! python3 eco/1_2/reach.py $(SPARE_DIR)/base/final.def $(SPARE_DIR)/base/spares.txt 20 $(SPARE_LEFS) \
	  > $(SPARE_DAMAGED)/reach.log 2>&1
	grep "^FAIL " $(SPARE_DAMAGED)/reach.log | head -3
	! python3 eco/1_2/compare_wires.py $(SPARE_DIR)/base/final.def $(METAL_DIR)/base/final.def spare_ \
	  > $(SPARE_DAMAGED)/wires.log 2>&1
	grep -x "changed _000062_" $(SPARE_DAMAGED)/wires.log
	! VARIANT=base FLOW_BUILD=$(SPARE_DAMAGED)/metal_eco FLOW_NETLIST=$(SPARE_DIR)/base/final.v FLOW_SDC=$(FLOW_SDC) \
	  FLOW_KEEP_LOGIC=$(PNR_KEEP_LOGIC) METAL_START=$(SPARE_DIR)/base/9_eco.odb METAL_EDITS=tests/cases/metal_eco_wrong.txt \
	  $(PNR_RUN) eco/metal_eco.tcl > $(SPARE_DAMAGED)/metal_eco.log 2>&1
	grep "_057606_/A is still on _000062_; release or cut it first" $(SPARE_DAMAGED)/metal_eco.log
	echo "spares-checks-fail: reach, the wire comparison and the metal-only stage failed on their bad inputs"
