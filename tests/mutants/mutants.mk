# Mutants that no input shows at the design's own size. Each is a patch against rtl/, applied to a copy.
MUTANT_DIR ?= build/mutants

# sign-off's survivors, by the change they make
#   pair_a_top_index          vd_branch_metric.sv:20, bit 1 of 2'd3 inverted in metric_a's index
#   unread_word29_read_bit2   vd_decoder.sv:325, block_read_address[2] stuck at 1 in the compare with word 29
#   select_margin_every_edge  vd_axi_regs.sv:332, 'state == READ_TAKE' stuck at 1 for select_margin
#   word_last_held_inverted   vd_branch_metric.sv:48, word_last_held inverted
MUTANTS_EQUIVALENT = pair_a_top_index
MUTANTS_OBSERVED = unread_word29_read_bit2 select_margin_every_edge word_last_held_inverted

# a mutant that the bench catches, on which the equivalence run must fail
MUTANT_VISIBLE = word_first_held_inverted

# the netlist of the same RTL, from make eco13-synth
MUTANT_NETLIST = $(ECO13_SYNTH_DIR)/$(TOP).v
MUTANT_STAGES = $(ECO13_SYNTH_DIR)/stages

.PHONY: mutant-proofs mutant-proofs-fail mutant-equivalence-undecided
.PRECIOUS: $(MUTANT_DIR)/%/patched

mutant-proofs: $(foreach mutant,design $(MUTANTS_EQUIVALENT),$(MUTANT_DIR)/$(mutant)/passed) mutant-proofs-fail \
               $(foreach mutant,$(MUTANTS_OBSERVED),$(MUTANT_DIR)/$(mutant).observer/passed)

# equivalence: the design's netlist equals the RTL and the mutated RTL, so the mutant changes no output
$(MUTANT_DIR)/design/patched: $(RTL)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	touch $@

$(MUTANT_DIR)/%/patched: tests/mutants/%.patch $(RTL)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	patch -s -d $(@D) -p1 < $<
	touch $@

$(MUTANT_DIR)/%/passed: $(MUTANT_DIR)/%/patched $(MUTANT_NETLIST) $(EQUIV_SCRIPT)
	$(EQUIV_RUN) $(@D)/equivalence $(MUTANT_NETLIST) $(MUTANT_STAGES) $(DECODERS) -- $(addprefix $(@D)/,$(RTL))
	touch $@

# Exit 1 is a difference found. Exit 2 (no answer) would not show that the run can fail.
mutant-proofs-fail: $(MUTANT_DIR)/$(MUTANT_VISIBLE)/patched $(MUTANT_NETLIST) $(EQUIV_SCRIPT)
	status=0; \
	$(EQUIV_RUN) $(MUTANT_DIR)/$(MUTANT_VISIBLE)/equivalence $(MUTANT_NETLIST) $(MUTANT_STAGES) $(DECODERS) \
	    -- $(addprefix $(MUTANT_DIR)/$(MUTANT_VISIBLE)/,$(RTL)) || status=$$?; \
	echo "$(MUTANT_VISIBLE): exit $$status"; \
	test $$status -eq 1

# The equivalence run ends without an answer on these, since each holds only in states reachable
# after reset. The target is kept to repeat the attempt.
mutant-equivalence-undecided: $(foreach mutant,$(MUTANTS_OBSERVED),$(MUTANT_DIR)/$(mutant)/passed)

# Property proofs on the unmutated RTL, where equivalence gave no answer. An observer patch adds the
# mutant's changed register or the condition under which the change acts, and asserts that the mutant
# and the design agree wherever the design reads it. The property checker proves that from reset.
$(MUTANT_DIR)/%.observer/passed: tests/mutants/%.observer.patch tests/mutants/%.sby tests/mutants/axi_regs_clocks.v $(RTL)
	rm -rf $(@D)
	mkdir -p $(@D)/tests/mutants
	cp -r rtl model $(@D)/
	cp tests/mutants/axi_regs_clocks.v $(@D)/tests/mutants/
	patch -s -d $(@D) -p1 < tests/mutants/$*.observer.patch
	cp tests/mutants/$*.sby $(@D)/
	cd $(@D) && sby -f $*.sby > sby.log 2>&1 || (grep -h "DONE\|failed\|ERROR" sby.log; exit 1)
	grep -h "DONE" $(@D)/sby.log
	touch $@
