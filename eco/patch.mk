ECO_PATCH_SCRIPT = eco/1_1/patch_netlist.py
ECO_REGISTERS = eco/1_1/registers.txt
ECO_CHAIN_TABLE = build/flow/base/scan_chains.txt
ECO_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBERTY = $(foreach flavour,RVT LVT SLVT,$(sort $(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_*_$(flavour)_SS_nldm_2*.lib*))) \
  $(sort $(wildcard $(ECO_LIB_DIR)/fakeregfile_*.lib))
ECO_EQUIV_WALL_S = 1800
ECO_EQUIV_RUN = EQUIV_WALL_S=$(ECO_EQUIV_WALL_S) $(EQUIV_RUN)

# the closed netlists and the chain table that the flow writes
build/flow/%/final.v: build/flow/%/9_eco.odb ;
build/flow/base/scan_chains.txt: build/flow/base/4_place.odb ;

define eco_patch_stamps
eco_patch_$(1)_INPUTS = build/flow/$(1)/final.v $(ECO_SYNTH_DIR)/$(TOP).v $(ECO_CHAIN_TABLE) $(ECO_PATCH_SCRIPT) \
  $(ECO_REGISTERS) $(ECO_LIBERTY)
eco_patch_$(1)_SETTINGS = VARIANT=$(1)
$(STAMPS)/eco_patch_$(1).sum: build/flow/$(1)/final.v $(ECO_SYNTH_DIR)/$(TOP).v $(ECO_CHAIN_TABLE)

eco_equivalence_$(1)_INPUTS = $(ECO_DIR)/$(1)/patched.v $(ECO_SYNTH_DIR)/$(TOP).v $(RTL_1_1) $(EQUIV_SCRIPT)
eco_equivalence_$(1)_SETTINGS = DECODERS=$(DECODERS) ECO_EQUIV_WALL_S=$(ECO_EQUIV_WALL_S) $(EQUIV_VERSION)
$(STAMPS)/eco_equivalence_$(1).sum: $(ECO_DIR)/$(1)/patched.v $(ECO_SYNTH_DIR)/$(TOP).v
endef
$(foreach variant,$(FLOW_VARIANTS),$(eval $(call eco_patch_stamps,$(variant))))

# patched netlist, action list, summary, and the chains without the removed flops
$(ECO_DIR)/%/patched.v: $(STAMPS)/eco_patch_%.sum
	mkdir -p $(@D)
	python3 $(ECO_PATCH_SCRIPT) --netlist build/flow/$*/final.v --reference $(ECO_SYNTH_DIR)/$(TOP).v \
	  --registers $(ECO_REGISTERS) --liberty $(ECO_LIBERTY) --out $@.next --actions $(@D)/patch.tsv \
	  --summary $(@D)/patch.txt --chains $(ECO_CHAIN_TABLE) --chain-table $(@D)/scan_chains.txt \
	  --chain-report $(@D)/scan_report.txt > $(@D)/patch.log 2>&1 || (cat $(@D)/patch.log; exit 1)
	mv $@.next $@

$(ECO_DIR)/%/patch.tsv $(ECO_DIR)/%/patch.txt $(ECO_DIR)/%/scan_chains.txt $(ECO_DIR)/%/scan_report.txt: \
  $(ECO_DIR)/%/patched.v ;

# WORK_DIR NETLIST [scan] EXIT: the run passes on exit EXIT, and its verdict, exit and time go to verdict.txt
define eco_equivalence_run
	mkdir -p $(1)
	start=$$(date +%s); status=0; \
	$(ECO_EQUIV_RUN) $(1) $(2) $(ECO_SYNTH_DIR)/stages $(DECODERS) $(3) -- $(RTL_1_1) > $(1)/verdict.txt || status=$$?; \
	echo "exit $$status after $$(( $$(date +%s) - start )) s" >> $(1)/verdict.txt; \
	cat $(1)/verdict.txt; test $$status -eq $(4)
endef

# equivalence with the 1.1 RTL, scan held off
$(ECO_DIR)/%/equivalence/passed: $(STAMPS)/eco_equivalence_%.sum
	rm -f $@
	$(call eco_equivalence_run,$(@D),$(ECO_DIR)/$*/patched.v,scan,0)
	touch $@

# the reference netlist against the same RTL
eco_synth_equivalence_INPUTS = $(ECO_SYNTH_DIR)/$(TOP).v $(RTL_1_1) $(EQUIV_SCRIPT)
eco_synth_equivalence_SETTINGS = DECODERS=$(DECODERS) ECO_EQUIV_WALL_S=$(ECO_EQUIV_WALL_S) $(EQUIV_VERSION)
$(STAMPS)/eco_synth_equivalence.sum: $(ECO_SYNTH_DIR)/$(TOP).v

$(ECO_DIR)/synth_equivalence/passed: $(STAMPS)/eco_synth_equivalence.sum
	rm -f $@
	$(call eco_equivalence_run,$(@D),$(ECO_SYNTH_DIR)/$(TOP).v,,0)
	touch $@

.PHONY: eco-patch eco-equivalence eco-scan-patched eco-patch-fails
eco-patch: $(foreach variant,$(FLOW_VARIANTS),$(ECO_DIR)/$(variant)/patched.v)

# one equivalence run at a time
.NOTPARALLEL: eco-equivalence
eco-equivalence: $(ECO_DIR)/synth_equivalence/passed \
  $(foreach variant,$(FLOW_VARIANTS),$(ECO_DIR)/$(variant)/equivalence/passed)

# scan shift through the shortened chains, in folders apart from the 1.0 runs
eco-scan-patched: $(foreach variant,$(FLOW_VARIANTS),$(ECO_DIR)/$(variant)/patched.v)
	for variant in $(FLOW_VARIANTS); do \
	  SIM_RUN='$(SIM_GATE_RUN)' VARIANT=eco_1_1_$$variant SCAN_NETLIST=$(ECO_DIR)/$$variant/patched.v \
	    SCAN_REPORT=$(ECO_DIR)/$$variant/scan_report.txt tests/scan/run || exit 1; \
	done

# A wrong patch must be found as a difference (exit 1), not only as no answer (exit 2): the
# rectification tie of command_valid is flipped on the base's patched netlist.
ECO_WRONG = $(ECO_DIR)/wrong
eco-patch-fails: $(ECO_DIR)/base/patched.v $(ECO_SYNTH_DIR)/$(TOP).v
	mkdir -p $(ECO_WRONG)
	python3 tests/cases/eco_patch_wrong.py $(ECO_DIR)/base/patched.v $(ECO_WRONG)/patched.v
	$(call eco_equivalence_run,$(ECO_WRONG)/equivalence,$(ECO_WRONG)/patched.v,scan,1)
