# make -f scripts/ir_estimate.mk TARGET, when the Makefile does not include this file
ifndef PNR
include tools/tools.mk
endif

IR_RUN = $(PNR) -no_init -no_splash -exit -threads 4
IR_DIR = build/ir_estimate
IR_VARIANTS = base revised
IR_INPUTS = scripts/ir_estimate.tcl flow/settings.tcl signoff/liskeard_vd.limits.toml constraints/common.sdc

# The register files' workload figures hold at the period of constraints/func.sdc, and their power grows
# with the clock, so the grade scales them by the ratio of the two core_clk periods.
ir_period = $(shell sed -n 's/^create_clock -name core_clk -period \([0-9.]*\) .*/\1/p' $(1))
IR_GRADE_SDC = constraints/grade_1250/func.sdc
IR_GRADE_SCALE := $(shell awk 'BEGIN {print $(call ir_period,constraints/func.sdc) / $(call ir_period,$(IR_GRADE_SDC))}')

# LAYOUT SDC SOURCES SCALE REPORT
ir_estimate = mkdir -p $(dir $(5)) && IR_DB=$(1) IR_SDC=$(2) IR_SOURCES=$(3) IR_MACRO_SCALE=$(4) IR_OUT=$(5) \
  $(IR_RUN) scripts/ir_estimate.tcl > $(5:.txt=.log) 2>&1 || (rm -f $(5); tail -30 $(5:.txt=.log); exit 1)

.PHONY: ir-estimate-1-3 ir-estimate-1-3-grade grade-ir-estimate lp15-ir-estimate ir-estimate-fails

# release 1.3 at its own clock
$(IR_DIR)/1_3_%.txt: build/eco_1_3/%/9_eco.odb constraints/func.sdc build/flow/%/power_sources.toml $(IR_INPUTS)
	$(call ir_estimate,$<,constraints/func.sdc,build/flow/$*/power_sources.toml,1.0,$@)
	tail -8 $@

ir-estimate-1-3: $(foreach variant,$(IR_VARIANTS),$(IR_DIR)/1_3_$(variant).txt)

# the grade's layouts at the grade's clock
$(IR_DIR)/grade_1250_%.txt: build/grade_1250/%/9_eco.odb $(IR_GRADE_SDC) build/grade_1250/flow/%/power_sources.toml \
  $(IR_INPUTS)
	$(call ir_estimate,$<,$(IR_GRADE_SDC),build/grade_1250/flow/$*/power_sources.toml,$(IR_GRADE_SCALE),$@)
	tail -8 $@

grade-ir-estimate: $(foreach variant,$(IR_VARIANTS),$(IR_DIR)/grade_1250_$(variant).txt)

# release 1.5's layouts at their own clock
$(IR_DIR)/lowpower_1_5_%.txt: build/lowpower_1_5/%/9_eco.odb constraints/func.sdc \
  build/lowpower_1_5/flow/%/power_sources.toml $(IR_INPUTS)
	$(call ir_estimate,$<,constraints/func.sdc,build/lowpower_1_5/flow/$*/power_sources.toml,1.0,$@)
	tail -8 $@

lp15-ir-estimate: $(foreach variant,$(IR_VARIANTS),$(IR_DIR)/lowpower_1_5_$(variant).txt)

# the 1.3 layouts at the grade's clock, while the grade has no layouts of its own
$(IR_DIR)/1_3_at_grade_%.txt: build/eco_1_3/%/9_eco.odb $(IR_GRADE_SDC) build/flow/%/power_sources.toml $(IR_INPUTS)
	$(call ir_estimate,$<,$(IR_GRADE_SDC),build/flow/$*/power_sources.toml,$(IR_GRADE_SCALE),$@)
	tail -8 $@

ir-estimate-1-3-grade: $(foreach variant,$(IR_VARIANTS),$(IR_DIR)/1_3_at_grade_$(variant).txt)

# The estimate must fail on feed points it cannot read, on one feed point a rail and on a limit under the
# measured drop, each time with its own FAIL line and the reason before it.
IR_FAILS_DIR = $(IR_DIR)/fails
ir_fails_run = IR_DB=build/eco_1_3/base/9_eco.odb IR_SDC=constraints/func.sdc IR_MACRO_SCALE=1.0 \
  IR_OUT=$(IR_FAILS_DIR)/$(1).txt $(2) $(IR_RUN) scripts/ir_estimate.tcl > $(IR_FAILS_DIR)/$(1).log 2>&1
ir_fails_expect = grep -qx 'ir_estimate: FAIL' $(IR_FAILS_DIR)/$(1).log && grep -E '$(2)' $(IR_FAILS_DIR)/$(1).log

ir-estimate-fails: build/eco_1_3/base/9_eco.odb build/flow/base/power_sources.toml $(IR_INPUTS)
	rm -rf $(IR_FAILS_DIR)
	mkdir -p $(IR_FAILS_DIR)
	printf '[power]\nsources.VDD = [["M9", 1.0]]\nsources.VSS = [["M9", 3.0, 16.5]]\n' > $(IR_FAILS_DIR)/unread.toml
	! $(call ir_fails_run,unread,IR_SOURCES=$(IR_FAILS_DIR)/unread.toml)
	$(call ir_fails_expect,unread,^ir_estimate: feed points of VDD .* are not all)
	sed -E 's/^(sources\.\w+ = \[\[[^]]*\]).*/\1]/' build/flow/base/power_sources.toml > $(IR_FAILS_DIR)/one_point.toml
	! $(call ir_fails_run,one_point,IR_SOURCES=$(IR_FAILS_DIR)/one_point.toml)
	$(call ir_fails_expect,one_point,^ir_estimate: VDD drops .* over the limit)
	$(call ir_fails_expect,one_point,^ir_estimate: VSS drops .* over the limit)
	! $(call ir_fails_run,low_limit,IR_SOURCES=build/flow/base/power_sources.toml IR_LIMIT_PCT=1.0)
	$(call ir_fails_expect,low_limit,^ir_estimate: V[DS]{2} drops .* over the limit of 1.0 %)
	@echo "ir-estimate-fails: the estimate failed on each bad input"
