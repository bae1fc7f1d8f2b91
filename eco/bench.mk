# mutant proofs on the 1.1 RTL and netlist
ECO_MUTANT_DIR = $(ECO_DIR)/mutants
ECO_MUTANT_NETLIST = $(ECO_SYNTH_DIR)/$(TOP).v
ECO_MUTANT_STAGES = $(ECO_SYNTH_DIR)/stages

# the 1.1 mutant run's survivors that 1.0 had too, with their patches in the copy's tests/mutants
ECO_MUTANTS_EQUIVALENT = pair_a_top_index
ECO_MUTANTS_OBSERVED = unread_word29_read_bit2 select_margin_every_edge word_last_held_inverted
ECO_MUTANT_VISIBLE = word_first_held_inverted

.PHONY: eco-mutant-proofs eco-mutant-proofs-fail eco-xprop eco-unit
.PRECIOUS: $(ECO_MUTANT_DIR)/%/patched

eco-mutant-proofs: $(foreach mutant,design $(ECO_MUTANTS_EQUIVALENT),$(ECO_MUTANT_DIR)/$(mutant)/passed) \
                   eco-mutant-proofs-fail \
                   $(foreach mutant,$(ECO_MUTANTS_OBSERVED),$(ECO_MUTANT_DIR)/$(mutant).observer/passed)

# equivalence: the 1.1 netlist equals the 1.1 RTL and the mutated 1.1 RTL
$(ECO_MUTANT_DIR)/design/patched: $(ECO_SRC)/ready
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(ECO_SRC)/rtl $(@D)/rtl
	touch $@

$(ECO_MUTANT_DIR)/%/patched: $(ECO_SRC)/ready
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(ECO_SRC)/rtl $(@D)/rtl
	patch -s -d $(@D) -p1 < $(ECO_SRC)/tests/mutants/$*.patch
	touch $@

$(ECO_MUTANT_DIR)/%/passed: $(ECO_MUTANT_DIR)/%/patched $(ECO_MUTANT_NETLIST) $(EQUIV_SCRIPT)
	$(EQUIV_RUN) $(@D)/equivalence $(ECO_MUTANT_NETLIST) $(ECO_MUTANT_STAGES) $(DECODERS) -- $(addprefix $(@D)/,$(RTL))
	touch $@

# Exit 1 is a difference found, which shows that the proof can fail.
eco-mutant-proofs-fail: $(ECO_MUTANT_DIR)/$(ECO_MUTANT_VISIBLE)/patched $(ECO_MUTANT_NETLIST) $(EQUIV_SCRIPT)
	status=0; \
	$(EQUIV_RUN) $(ECO_MUTANT_DIR)/$(ECO_MUTANT_VISIBLE)/equivalence $(ECO_MUTANT_NETLIST) $(ECO_MUTANT_STAGES) $(DECODERS) \
	    -- $(addprefix $(ECO_MUTANT_DIR)/$(ECO_MUTANT_VISIBLE)/,$(RTL)) || status=$$?; \
	echo "$(ECO_MUTANT_VISIBLE): exit $$status"; \
	test $$status -eq 1

# property proofs from reset on the unmutated 1.1 RTL, as in tests/mutants/mutants.mk
$(ECO_MUTANT_DIR)/%.observer/passed: $(ECO_SRC)/ready
	rm -rf $(@D)
	mkdir -p $(@D)/tests/mutants
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/model $(@D)/
	cp $(ECO_SRC)/tests/mutants/axi_regs_clocks.v $(@D)/tests/mutants/
	patch -s -d $(@D) -p1 < $(ECO_SRC)/tests/mutants/$*.observer.patch
	cp $(ECO_SRC)/tests/mutants/$*.sby $(@D)/
	cd $(@D) && sby -f $*.sby > sby.log 2>&1 || (grep -h "DONE\|failed\|ERROR" sby.log; exit 1)
	grep -h "DONE" $(@D)/sby.log
	touch $@

# The copy's scripts work from the copy's root, so the netlists are named from there. The routed netlists
# of both ECO'd outlines are checked too.
eco-xprop: $(ECO_SYNTH_DIR)/$(TOP).v $(ECO_SRC)/ready $(foreach variant,$(ECO_VARIANTS),$(ECO_DIR)/$(variant)/final.v)
	SIM_RUN='$(SIM_GATE_RUN)' XPROP_NETLIST=$(shell realpath -m --relative-to=$(ECO_SRC) $(ECO_SYNTH_DIR)/$(TOP).v) \
	  XPROP_LAYOUT="$(foreach variant,$(ECO_VARIANTS),$(shell realpath -m --relative-to=$(ECO_SRC) $(ECO_DIR)/$(variant)/final.v))" \
	  $(ECO_SRC)/tests/xprop/run

# the decoder unit bench, where a MARGIN clear meets a step in the same cycle at the decoder's pins
eco-unit: $(ECO_SRC)/ready
	BUILD_DIR=$(abspath $(ECO_DIR)/unit) sh $(ECO_SRC)/tests/unit/run_decoder_unit.sh
