TOP = liskeard_vd
# the decoder count; 'rtl' keeps the RTL's own default, which sign-off also reads
DECODERS ?= rtl
VARIANT ?= base
# release 1.3: the metal-only change of eco/1_3 on the 1.2 layouts (the spare pool on the 1.1 layouts, which
# are the ECO of eco/1_1 on the frozen 1.0 ones), judged against the RTL of rtl/
SIGNOFF_CONFIG = signoff/eco_1_3.toml

include tools/tools.mk

SHELL = bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# sources, in the order of design.json where it exists
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL)),)
RTL := rtl/vd_pkg.sv $(filter-out rtl/vd_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif
SDC = constraints/func.sdc constraints/shift.sdc constraints/common.sdc
LINT_MODELS = $(sort $(wildcard model/macros/*.v model/cells/*.v))

# Stages are redone when the content of their inputs changes, not their dates. A stage NAME depends on
# build/stamps/NAME.sum, which holds the sum of NAME_INPUTS and NAME_SETTINGS and is rewritten only when
# that sum changes.
STAMPS = build/stamps
.PHONY: FORCE
$(STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(sort $($*_INPUTS)); echo '$($*_SETTINGS)'; } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi

# the RTL of releases 1.1 and 1.0, derived from rtl/
include eco/releases.mk

.PHONY: spread-bound scan-sim all lint bench function sizes synth synth-sizes equivalence early checks check-slvt check-slvt-layout check-slvt-fails signoff release signoff-1-3 release-1-3 grade-signoff grade-release lp15-signoff lp15-release ci clean-synth
all: synth

# lint
lint:
	$(LINT_RUN)

# function: the testbench through sign-off, and the model against the RTL at every accepted size
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff_bench

function: eco-synth
	signoff run $(SIGNOFF_CONFIG) --only lock,function --out build/signoff_function

sizes: eco-sizes

# synthesis of release 1.0, whose closed netlist the layouts carry
SYNTH_DIR = build/synth
synth_INPUTS = $(RTL_1_0) $(SDC) tools/synth.tcl
synth_SETTINGS = DECODERS=$(DECODERS) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SYNTH_AIM=$(SYNTH_AIM) $(SYNTH_VERSION)
$(STAMPS)/synth.sum: $(RELEASE_1_0_DIR)/checked

$(SYNTH_DIR)/$(TOP).v: $(STAMPS)/synth.sum
	mkdir -p $(SYNTH_DIR)
	$(call SYNTH_RUN,$(SYNTH_DIR),$(DECODERS),$(RTL_1_0)) || (tail -30 $(SYNTH_DIR)/synth.log; exit 1)
	grep -h "FLOW-040" $(SYNTH_DIR)/synth.log
	tclsh scripts/slvt_share.tcl $@ | tee $(SYNTH_DIR)/slvt_share.txt

synth: $(SYNTH_DIR)/$(TOP).v

# trial sizes of the RTL of rtl/, each in a folder of its own
synth-size-%: FORCE
	mkdir -p $(SYNTH_DIR)/decoders_$*
	$(call SYNTH_RUN,$(SYNTH_DIR)/decoders_$*,$*,$(RTL)) || (tail -30 $(SYNTH_DIR)/decoders_$*/synth.log; exit 1)
	grep -h "FLOW-040" $(SYNTH_DIR)/decoders_$*/synth.log

synth-sizes: $(foreach size,3 4 5 6 7 8,synth-size-$(size))

# equivalence of the 1.0 synthesized netlist with the 1.0 RTL
equivalence_synth_INPUTS = $(SYNTH_DIR)/$(TOP).v $(RTL_1_0) $(EQUIV_SCRIPT)
equivalence_synth_SETTINGS = DECODERS=$(DECODERS) $(EQUIV_VERSION)
$(STAMPS)/equivalence_synth.sum: $(SYNTH_DIR)/$(TOP).v

build/equivalence/synth/passed: $(STAMPS)/equivalence_synth.sum
	$(EQUIV_RUN) build/equivalence/synth $(SYNTH_DIR)/$(TOP).v $(SYNTH_DIR)/stages $(DECODERS) -- $(RTL_1_0)
	touch $@

# equivalence of the last netlist that the 1.0 flow wrote with the 1.0 RTL, scan held off
FLOW_DIR = build/flow/$(VARIANT)
EQUIVALENCE_STAGE ?= 7_droute
equivalence_last_INPUTS = $(FLOW_DIR)/$(EQUIVALENCE_STAGE).odb $(RTL_1_0) $(EQUIV_SCRIPT)
equivalence_last_SETTINGS = VARIANT=$(VARIANT) EQUIVALENCE_STAGE=$(EQUIVALENCE_STAGE) DECODERS=$(DECODERS) $(EQUIV_VERSION) $(PNR_VERSION)
$(STAMPS)/equivalence_last.sum: $(FLOW_DIR)/$(EQUIVALENCE_STAGE).odb

build/equivalence/last_$(VARIANT)/passed: $(STAMPS)/equivalence_last.sum
	mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $(FLOW_DIR)/$(EQUIVALENCE_STAGE).odb $(@D)/netlist.v > $(@D)/write_netlist.tcl
	$(PNR_RUN) $(@D)/write_netlist.tcl > $(@D)/write_netlist.log 2>&1
	$(EQUIV_RUN) $(@D) $(@D)/netlist.v $(SYNTH_DIR)/stages $(DECODERS) scan -- $(RTL_1_0)
	touch $@

equivalence: build/equivalence/synth/passed

# place and route
-include flow/flow.mk
-include flow/gate.mk
-include flow/handoff.mk
-include eco/eco.mk
-include eco/bench.mk
-include eco/patch.mk
-include eco/spares.mk
-include eco/eco_1_3.mk
-include grade_1250/grade.mk
-include lowpower_1_5/lowpower.mk
-include tests/lockstep/lockstep.mk
-include tests/gating/gating.mk
-include scripts/ir_estimate.mk
-include scripts/scan_en_bound.mk
-include tests/mutants/mutants.mk

.PHONY: floorplan place route final gds
floorplan: flow-floorplan
place: flow-place
route: flow-route
final: flow-final
gds: flow-gds

# sign-off's constraint checks on a layout's DEF
build/flow/%/4_place.def: build/flow/%/4_place.odb ;

# on the release's layout
early: build/eco_1_3/$(VARIANT)/final.def
	signoff run $(SIGNOFF_CONFIG) -D variant=$(VARIANT) --early $< --out build/signoff_early/$(VARIANT)

# own checks
check-slvt: $(SYNTH_DIR)/$(TOP).v
	tclsh scripts/slvt_share.tcl $<

# the final layout of each outline; the last flow stage writes its DEF
build/flow/%/final.def: build/flow/%/9_eco.odb ;

check-slvt-layout: $(foreach variant,$(FLOW_VARIANTS),build/flow/$(variant)/final.def)
	for def in $^; do tclsh scripts/slvt_share.tcl $$def || exit 1; done

# the check must fail on a netlist with too many SLVT cells
check-slvt-fails:
	! tclsh scripts/slvt_share.tcl tests/cases/slvt_heavy.v

# scan shift through every chain of the routed netlist, and the four-state run after reset
scan-sim: $(foreach variant,$(FLOW_VARIANTS),build/flow/$(variant)/final.def)
	for variant in $(FLOW_VARIANTS); do SIM_RUN='$(SIM_GATE_RUN)' VARIANT=$$variant tests/scan/run || exit 1; done

# the largest path-metric spread that any input gives, and that it fails with unhalved metrics
spread-bound:
	python3 tests/cases/spread_bound.py | tail -1
	! python3 tests/cases/spread_bound.py --unhalved > build/spread_unhalved.log 2>&1

checks: check-slvt-fails release-1-0-rtl-fails release-1-1-rtl-fails spares-checks flow-checks-fail spares-gate \
  flow-gate-fails spares-gate-fails spares-scan-sim spares-xprop handoff-fails mutant-proofs spread-bound \
  eco-patch-fails eco-unit eco-unit-registers eco-unit-registers-fails eco-checks-fail spares-equivalence-final rehearsal rehearsal-equivalence rehearsal-fails \
  spares-checks-fail eco13-gate eco13-checks eco13-scan-sim eco13-xprop eco13-equivalence-final eco13-nets \
  eco13-checks-fail layout-sums-check layout-sums-check-fails eco13-scan-en scan-en-bound-fails

# release 1.3's product, every level from a clean checkout: the frozen 1.0 layouts, the 1.1 ECO on them, the spare pool, the 1.3
# metal-only change to GDS, the hand-off views, then sign-off of both 1.3 outlines, the revised outline's base
# layers, pins and outline against its 1.2 layout, and the own checks
signoff-1-3: flow-final eco-synth eco-equivalence spares-gds eco13-synth eco13-gds handoff-1-3
	status=0; \
	for variant in $(FLOW_VARIANTS); do \
	  signoff run $(SIGNOFF_CONFIG) -D variant=$$variant || status=1; \
	done; \
	signoff run signoff/eco_1_3_revised_frozen.toml --only lock,design,bench,placement,frozen,goals \
	  --out build/signoff_frozen_revised \
	  || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status

# sign-off's release bars for each 1.3 outline, on what make signoff-1-3 built
release-1-3:
	status=0; \
	for variant in $(FLOW_VARIANTS); do \
	  signoff run $(SIGNOFF_CONFIG) -D variant=$$variant --release --out build/signoff_release/$$variant || status=1; \
	done; \
	exit $$status

# The 1.25 GHz grade, a product of its own beside release 1.3: its synthesis and both layouts to GDS, the
# spare pool, the hand-off views, sign-off of both outlines and the grade's own checks. The 1.3 layouts are
# built too: sign-off's fault puts them in the grade's place, and the pins are compared with them.
grade_checks = grade-gate grade-checks grade-scan-sim grade-xprop grade-equivalence-final grade-lockstep \
  grade-lockstep-fails grade-start grade-classes grade-ir-estimate ir-estimate-fails grade-layout-sums-check \
  grade-scan-en

grade-signoff: eco13-gds grade-gds grade-handoff
	status=0; \
	for variant in $(GRADE_VARIANTS); do \
	  signoff run $(GRADE_CONFIG) -D variant=$$variant || status=1; \
	done; \
	$(MAKE) $(grade_checks) || status=1; \
	exit $$status

grade-release:
	status=0; \
	for variant in $(GRADE_VARIANTS); do \
	  signoff run $(GRADE_CONFIG) -D variant=$$variant --release --out build/signoff_release/grade_1250_$$variant \
	    || status=1; \
	done; \
	exit $$status

# Release 1.5, the power recovery of the 1.175 GHz product: its RTL copy, synthesis and both layouts to GDS,
# the spare pool, the hand-off views, sign-off of both outlines and its own checks. The 1.3 layouts are built
# too: sign-off's fault puts them in 1.5's place, and the pins are compared with them.
lp15_checks = lp15-gate lp15-checks lp15-scan-sim lp15-xprop lp15-equivalence-final lp15-lockstep \
  lp15-lockstep-fails lp15-gating lp15-gating-fails lp15-start lp15-classes lp15-ir-estimate lp15-cell-share \
  lp15-cell-share-fails lp15-breakdown lp15-breakdown-fails lp15-macro-slew lp15-macro-slew-fails lp15-goal-fails \
  lp15-handoff-fails lp15-scan-en lp15-gate-fails lp15-layout-sums-check

lp15-signoff: eco13-gds lp15-gds lp15-handoff
	status=0; \
	for variant in $(LP15_VARIANTS); do \
	  signoff run $(LP15_CONFIG) -D variant=$$variant || status=1; \
	done; \
	$(MAKE) $(lp15_checks) || status=1; \
	exit $$status

lp15-release:
	status=0; \
	for variant in $(LP15_VARIANTS); do \
	  signoff run $(LP15_CONFIG) -D variant=$$variant --release --out build/signoff_release/lowpower_1_5_$$variant \
	    || status=1; \
	done; \
	exit $$status

# Everything, three products: release 1.3's layouts, the grade's and release 1.5's. Each part runs even if
# another fails, and make stops with a failure if any did.
signoff:
	status=0; \
	$(MAKE) signoff-1-3 || status=1; \
	$(MAKE) grade-signoff || status=1; \
	$(MAKE) lp15-signoff || status=1; \
	exit $$status

release:
	status=0; \
	$(MAKE) release-1-3 || status=1; \
	$(MAKE) grade-release || status=1; \
	$(MAKE) lp15-release || status=1; \
	exit $$status

ci:
	.ci/run

clean-synth:
	rm -rf $(SYNTH_DIR) $(STAMPS)/synth.sum
