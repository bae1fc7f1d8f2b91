# Release 1.3: CONTROL[1] MARGIN_CLEAR and ID[23:16] REVISION by metal alone. The released metal-only stage
# (eco/metal_eco.tcl) applies the edit list of eco/1_3 to the routed 1.2 database of each outline and routes
# only the nets whose pins changed; make then holds every other net to the 1.2 layout's.
ECO13_DIR = build/eco_1_3
ECO13_EDITS = eco/1_3/edits.txt
ECO13_REPAIRS = eco/1_3/router_repairs.txt

# synthesis of the 1.3 RTL: the reference of the equivalence runs, and files.synth at sign-off
ECO13_SYNTH_DIR = $(ECO13_DIR)/synth
eco13_synth_INPUTS = $(RTL) $(SDC) tools/synth.tcl
eco13_synth_SETTINGS = $(synth_SETTINGS)

$(ECO13_SYNTH_DIR)/$(TOP).v: $(STAMPS)/eco13_synth.sum
	mkdir -p $(ECO13_SYNTH_DIR)
	$(call SYNTH_RUN,$(ECO13_SYNTH_DIR),$(DECODERS),$(RTL)) || (tail -30 $(ECO13_SYNTH_DIR)/synth.log; exit 1)
	grep -h "FLOW-040" $(ECO13_SYNTH_DIR)/synth.log
	tclsh scripts/slvt_share.tcl $@ | tee $(ECO13_SYNTH_DIR)/slvt_share.txt

eco13_env = VARIANT=$* FLOW_BUILD=$(ECO13_DIR)/$* FLOW_NETLIST=$(SPARE_DIR)/$*/final.v FLOW_SDC=$(FLOW_SDC) \
  FLOW_KEEP_LOGIC=$(PNR_KEEP_LOGIC) METAL_START=$(SPARE_DIR)/$*/9_eco.odb METAL_EDITS=$(ECO13_EDITS)

define eco13_variant_stamps
eco13_$(1)_layout_INPUTS = eco/metal_eco.tcl eco/1_2/compare_wires.py $(ECO13_EDITS) $(ECO13_REPAIRS) \
  $(SPARE_DIR)/$(1)/9_eco.odb $(SPARE_DIR)/$(1)/final.def $(SPARE_DIR)/$(1)/final.v flow/outline/$(1).tcl $(flow_common)
eco13_$(1)_spares_INPUTS = eco/1_3/spare_use.py $(ECO13_EDITS) $(SPARE_DIR)/$(1)/spares.txt
eco13_$(1)_nets_INPUTS = eco/1_3/new_nets.tcl $(ECO13_DIR)/$(1)/9_eco.odb $(ECO13_DIR)/$(1)/touched_nets.txt $(flow_common)
eco13_$(1)_gds_INPUTS = flow/gds.py $(ECO13_DIR)/$(1)/9_eco.odb $(ECO13_DIR)/$(1)/final.def
eco13_$(1)_picture_INPUTS = eco/1_3/picture.py $(ECO13_DIR)/$(1)/final.def $(ECO13_DIR)/$(1)/spares.txt \
  $(ECO13_DIR)/$(1)/touched_nets.txt
eco13_$(1)_reach_INPUTS = eco/1_2/reach.py $(ECO13_DIR)/$(1)/final.def $(ECO13_DIR)/$(1)/spares.txt
$(STAMPS)/eco13_$(1)_layout.sum: $(SPARE_DIR)/$(1)/9_eco.odb
$(STAMPS)/eco13_$(1)_spares.sum: $(SPARE_DIR)/$(1)/9_eco.odb
$(STAMPS)/eco13_$(1)_nets.sum: $(ECO13_DIR)/$(1)/9_eco.odb
$(STAMPS)/eco13_$(1)_gds.sum: $(ECO13_DIR)/$(1)/9_eco.odb
$(STAMPS)/eco13_$(1)_picture.sum: $(ECO13_DIR)/$(1)/9_eco.odb $(ECO13_DIR)/$(1)/spares.txt
$(STAMPS)/eco13_$(1)_reach.sum: $(ECO13_DIR)/$(1)/9_eco.odb $(ECO13_DIR)/$(1)/spares.txt
endef
$(foreach variant,$(ECO_VARIANTS),$(eval $(call eco13_variant_stamps,$(variant))))
$(foreach variant,$(ECO_VARIANTS),$(foreach step,layout nets gds picture,\
  $(eval eco13_$(variant)_$(step)_SETTINGS = VARIANT=$(variant) $(flow_settings))))
$(foreach variant,$(ECO_VARIANTS),$(eval eco13_$(variant)_reach_SETTINGS = SPARE_REACH_UM=$(SPARE_REACH_UM)))

# The router's repair may move a wire of a net beside a new pin; such nets are listed per outline in
# $(ECO13_REPAIRS), and any other changed net stops the stage.
$(ECO13_DIR)/%/9_eco.odb: $(STAMPS)/eco13_%_layout.sum
	mkdir -p $(@D)
	rm -f $(@D)/figures.txt
	$(eco13_env) $(PNR_RUN) eco/metal_eco.tcl > $(@D)/metal_eco.log 2>&1 \
	  || (rm -f $@; tail -40 $(@D)/metal_eco.log; exit 1)
	grep "^metal_eco:" $(@D)/metal_eco.log
	{ cat $(@D)/touched_nets.txt; awk '$$1 == "$*" {print $$2}' $(ECO13_REPAIRS); } > $(@D)/allowed_nets.txt
	python3 eco/1_2/compare_wires.py $(SPARE_DIR)/$*/final.def $(@D)/final.def spare_ $(@D)/allowed_nets.txt \
	  | tee $(@D)/wires.txt || (rm -f $@; exit 1)
	awk '$$1 == "$*" {print "repaired by the router:", $$2}' $(ECO13_REPAIRS) | tee -a $(@D)/wires.txt
	cp $(SPARE_DIR)/$*/scan_chains.txt $(@D)/scan_chains.txt

$(ECO13_DIR)/%/final.def $(ECO13_DIR)/%/final.v $(ECO13_DIR)/%/touched_nets.txt $(ECO13_DIR)/%/scan_chains.txt: \
  $(ECO13_DIR)/%/9_eco.odb ;

# the 1.2 spare list with each spare marked used or free
$(ECO13_DIR)/%/spares.txt: $(STAMPS)/eco13_%_spares.sum
	mkdir -p $(@D)
	python3 eco/1_3/spare_use.py $(SPARE_DIR)/$*/spares.txt $(ECO13_EDITS) $@

# each new or rewired net: driver, length, and the worst setup and hold path through it
$(ECO13_DIR)/%/new_nets.txt: $(STAMPS)/eco13_%_nets.sum
	VARIANT=$* FLOW_BUILD=$(ECO13_DIR)/$* FLOW_NETLIST=$(ECO13_DIR)/$*/final.v FLOW_SDC=$(FLOW_SDC) \
	  FLOW_KEEP_LOGIC=$(PNR_KEEP_LOGIC) NETS_DB=$(ECO13_DIR)/$*/9_eco.odb NETS_LIST=$(ECO13_DIR)/$*/touched_nets.txt \
	  NETS_OUT=$@.next $(PNR_RUN) eco/1_3/new_nets.tcl > $(@D)/new_nets.log 2>&1 || (tail -20 $(@D)/new_nets.log; exit 1)
	mv $@.next $@

$(ECO13_DIR)/%/final.gds: $(STAMPS)/eco13_%_gds.sum
	rm -f $@
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(ECO13_DIR)/$*/final.def -rd out=$@ \
	  -rd platform=$(FLOW_HOME)/platforms/asap7 > $(ECO13_DIR)/$*/gds.log 2>&1 \
	  || (tail -20 $(ECO13_DIR)/$*/gds.log; exit 1)

# the routed layout with the used spares ringed and the rewired nets drawn over it
$(ECO13_DIR)/%/layout.png: $(STAMPS)/eco13_%_picture.sum
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r eco/1_3/picture.py -rd def_file=$(ECO13_DIR)/$*/final.def \
	  -rd platform=$(FLOW_HOME)/platforms/asap7 -rd spares=$(ECO13_DIR)/$*/spares.txt \
	  -rd nets=$(ECO13_DIR)/$*/touched_nets.txt -rd out=$@ -rd width=1400 \
	  > $(ECO13_DIR)/$*/picture.log 2>&1 || (tail -20 $(ECO13_DIR)/$*/picture.log; exit 1)

# The pool's reach per function with the used spares taken out. A function past the target is listed,
# not refused, since a used spare is no longer there to serve; a report that misses a function fails.
ECO13_FUNCTIONS = $(shell awk '!/^#/ && NF == 3 {print $$1}' $(SPARE_POOL) | sort -u | wc -l)
$(ECO13_DIR)/%/reach.txt: $(STAMPS)/eco13_%_reach.sum
	status=0; \
	python3 eco/1_2/reach.py $(ECO13_DIR)/$*/final.def $(ECO13_DIR)/$*/spares.txt $(SPARE_REACH_UM) $(SPARE_LEFS) \
	  > $@.next || status=$$?; \
	test $$status -le 1 && test $$(grep -c -E "^(pass|FAIL) " $@.next) -eq $(ECO13_FUNCTIONS) \
	  || { cat $@.next; rm -f $@.next; exit 1; }
	{ grep -E "^FAIL " $@.next | awk '{print "past the target:", $$2}'; true; } >> $@.next
	mv $@.next $@
	cat $@

.PRECIOUS: $(ECO13_DIR)/%/9_eco.odb

.PHONY: eco13-synth eco13 eco13-gds eco13-reach eco13-nets
eco13-synth: $(ECO13_SYNTH_DIR)/$(TOP).v
eco13: $(foreach variant,$(ECO_VARIANTS),$(ECO13_DIR)/$(variant)/9_eco.odb $(ECO13_DIR)/$(variant)/spares.txt)
eco13-gds: $(foreach variant,$(ECO_VARIANTS),$(ECO13_DIR)/$(variant)/final.gds $(ECO13_DIR)/$(variant)/layout.png)
eco13-reach: $(foreach variant,$(ECO_VARIANTS),$(ECO13_DIR)/$(variant)/reach.txt)
eco13-nets: $(foreach variant,$(ECO_VARIANTS),$(ECO13_DIR)/$(variant)/new_nets.txt)

# the committed pictures of the run record
runs/eco_1_3_%.png: $(ECO13_DIR)/%/layout.png
	cp $< $@

# equivalence of each 1.3 layout's netlist with the 1.3 RTL
$(foreach variant,$(ECO_VARIANTS),$(eval $(call final_equivalence,$(variant),$(ECO13_DIR),eco13,$(RTL),$(ECO13_SYNTH_DIR))))

.PHONY: eco13-equivalence-final
eco13-equivalence-final: $(foreach variant,$(ECO_VARIANTS),$(ECO13_DIR)/$(variant)/final_equivalence/passed)

# the project's own checks on the 1.3 layouts, with the scripts of the earlier releases
eco13_check_env = VARIANT=$(1) FLOW_BUILD=$(ECO13_DIR)/$(1) FLOW_NETLIST=$(ECO13_DIR)/$(1)/final.v FLOW_SDC=$(FLOW_SDC) \
  FLOW_KEEP_LOGIC=$(PNR_KEEP_LOGIC) CHECK_DB=$(ECO13_DIR)/$(1)/9_eco.odb CHECK_EDIT=$(2) CHECK_ROUTED=1

.PHONY: eco13-gate eco13-checks eco13-scan-sim eco13-xprop
eco13-gate: eco13
	status=0; \
	for variant in $(ECO_VARIANTS); do \
	  $(call eco13_check_env,$$variant,) $(PNR_RUN) scripts/flow_gate.tcl > $(ECO13_DIR)/$$variant/flow_gate.log 2>&1 \
	    || status=1; \
	  grep -E "^flow_gate:|^Error" $(ECO13_DIR)/$$variant/flow_gate.log | sed "s/^/$$variant /"; \
	done; \
	exit $$status

eco13-checks: eco13 $(foreach variant,$(ECO_VARIANTS),$(ECO13_DIR)/$(variant)/reach.txt)
	status=0; \
	for variant in $(ECO_VARIANTS); do \
	  for check in check_floorplan utilization clock_insertion; do \
	    log=$(ECO13_DIR)/$$variant/$$check.log; \
	    $(call eco13_check_env,$$variant,) $(PNR_RUN) scripts/$$check.tcl > $$log 2>&1 || status=1; \
	    grep -E "^(pass|FAIL|$$check:)" $$log | sed "s/^/$$variant /"; \
	  done; \
	  tclsh scripts/slvt_share.tcl $(ECO13_DIR)/$$variant/final.def | sed "s/^/$$variant /" || status=1; \
	done; \
	tclsh scripts/compare_pins.tcl $(ECO13_DIR)/base/final.def $(ECO13_DIR)/revised/final.def || status=1; \
	for variant in $(ECO_VARIANTS); do \
	  tclsh scripts/compare_pins.tcl $(SPARE_DIR)/$$variant/final.def $(ECO13_DIR)/$$variant/final.def || status=1; \
	done; \
	exit $$status

# scan shift through every chain of each 1.3 layout's netlist; no spare flop is used, so the chains are 1.2's
eco13-scan-sim: eco13 $(foreach variant,$(ECO_VARIANTS),$(ECO_DIR)/$(variant)/scan_report.txt)
	for variant in $(ECO_VARIANTS); do \
	  SIM_RUN='$(SIM_GATE_RUN)' VARIANT=$$variant SCAN_NETLIST=$(ECO13_DIR)/$$variant/final.v \
	    SCAN_REPORT=$(ECO_DIR)/$$variant/scan_report.txt tests/scan/run || exit 1; \
	done

# the four-state run on the 1.3 synthesized netlist and on each 1.3 layout's netlist
eco13-xprop: $(ECO13_SYNTH_DIR)/$(TOP).v $(foreach variant,$(ECO_VARIANTS),$(ECO13_DIR)/$(variant)/final.v)
	SIM_RUN='$(SIM_GATE_RUN)' XPROP_NETLIST=$(ECO13_SYNTH_DIR)/$(TOP).v \
	  XPROP_LAYOUT="$(foreach variant,$(ECO_VARIANTS),$(ECO13_DIR)/$(variant)/final.v)" tests/xprop/run

# The stage's own checks must fail on bad input: the wire comparison without the list of touched nets, and
# a spare list written from edits that name a spare the pool lacks.
ECO13_DAMAGED = $(ECO13_DIR)/damaged
.PHONY: eco13-checks-fail
eco13-checks-fail: $(ECO13_DIR)/base/9_eco.odb
	mkdir -p $(ECO13_DAMAGED)
	! python3 eco/1_2/compare_wires.py $(SPARE_DIR)/base/final.def $(ECO13_DIR)/base/final.def spare_ \
	  > $(ECO13_DAMAGED)/wires.log 2>&1
	grep -x "changed _024615_" $(ECO13_DAMAGED)/wires.log
	sed 's/spare_b1_nand2_0/spare_b1_nand2_9/' $(ECO13_EDITS) > $(ECO13_DAMAGED)/edits_unknown_spare.txt
	! python3 eco/1_3/spare_use.py $(SPARE_DIR)/base/spares.txt $(ECO13_DAMAGED)/edits_unknown_spare.txt \
	  $(ECO13_DAMAGED)/spares.txt > $(ECO13_DAMAGED)/spare_use.log 2>&1
	grep "spare_use: the edits name spares that the list lacks: spare_b1_nand2_9" $(ECO13_DAMAGED)/spare_use.log
	echo "eco13-checks-fail: the wire comparison and the spare list failed on their bad inputs"

# The fault of sign-off's configuration: the edit list with one connection on the wrong net, applied in place
# of the released one to the layout of WRONG_VARIANT, whose equivalence check must then fail.
WRONG_VARIANT ?= base
.PHONY: eco13-wrong-net
eco13-wrong-net:
	VARIANT=$(WRONG_VARIANT) FLOW_BUILD=$(ECO13_DIR)/$(WRONG_VARIANT) FLOW_NETLIST=$(SPARE_DIR)/$(WRONG_VARIANT)/final.v \
	  FLOW_SDC=$(FLOW_SDC) FLOW_KEEP_LOGIC=$(PNR_KEEP_LOGIC) METAL_START=$(SPARE_DIR)/$(WRONG_VARIANT)/9_eco.odb \
	  METAL_EDITS=tests/faults/edits_wrong_net.txt $(PNR_RUN) eco/metal_eco.tcl \
	  > $(ECO13_DIR)/$(WRONG_VARIANT)/metal_eco_wrong_net.log 2>&1 \
	  || (tail -20 $(ECO13_DIR)/$(WRONG_VARIANT)/metal_eco_wrong_net.log; exit 1)
	grep "^metal_eco: [0-9]" $(ECO13_DIR)/$(WRONG_VARIANT)/metal_eco_wrong_net.log
