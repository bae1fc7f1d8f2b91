HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
HANDOFF_THREADS = 4
PYTHON_EXE ?= python3

# release 1.3: the 1.2 layouts with the metal-only change, into build/handoff/VARIANT
HANDOFF_LAYOUT ?= build/eco_1_3
HANDOFF_CONFIG ?= signoff/eco_1_3.toml
HANDOFF_FUNC_SDC ?= constraints/func.sdc
HANDOFF_SHIFT_SDC ?= constraints/shift.sdc

# the 1.25 GHz grade: its own layouts, periods and sources, into build/handoff/grade_1250/VARIANT
GRADE_HANDOFF_LAYOUT ?= build/grade_1250
GRADE_HANDOFF_CONFIG ?= signoff/grade_1250.toml
GRADE_HANDOFF_FUNC_SDC ?= constraints/grade_1250/func.sdc
GRADE_HANDOFF_SHIFT_SDC ?= constraints/grade_1250/shift.sdc
GRADE_HANDOFF_DESIGN ?= grade_1250/design.json

# release 1.5: its own layouts from the patched copy of rtl/, into build/handoff/lowpower_1_5/VARIANT
LP15_HANDOFF_LAYOUT ?= build/lowpower_1_5
LP15_HANDOFF_CONFIG ?= signoff/lowpower_1_5.toml
LP15_HANDOFF_FUNC_SDC ?= constraints/func.sdc
LP15_HANDOFF_SHIFT_SDC ?= constraints/shift.sdc
LP15_HANDOFF_DESIGN ?= lowpower_1_5/design.json
LP15_HANDOFF_PATCH ?= lowpower_1_5/rtl.patch

handoff_products = eco_1_3 grade_1250 lowpower_1_5

handoff_eco_1_3_dir = build/handoff
handoff_eco_1_3_work = build/handoff_work
handoff_eco_1_3_layout = $(HANDOFF_LAYOUT)
handoff_eco_1_3_config = $(HANDOFF_CONFIG)
handoff_eco_1_3_func_sdc = $(HANDOFF_FUNC_SDC)
handoff_eco_1_3_shift_sdc = $(HANDOFF_SHIFT_SDC)
handoff_eco_1_3_rtl = $(sort $(shell find rtl -type f))
handoff_eco_1_3_sources = $(handoff_eco_1_3_rtl) design.json
handoff_eco_1_3_sources_title = rtl/ and design.json of the release

handoff_grade_1250_dir = build/handoff/grade_1250
handoff_grade_1250_work = build/handoff_work/grade_1250
handoff_grade_1250_layout = $(GRADE_HANDOFF_LAYOUT)
handoff_grade_1250_config = $(GRADE_HANDOFF_CONFIG)
handoff_grade_1250_func_sdc = $(GRADE_HANDOFF_FUNC_SDC)
handoff_grade_1250_shift_sdc = $(GRADE_HANDOFF_SHIFT_SDC)
handoff_grade_1250_rtl := $(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(GRADE_HANDOFF_DESIGN) 2>/dev/null)
# The sum list is read back by scripts/check_sums.py, which wants every file of each top folder that it
# names, so the grade's RTL, design file and constraints bring their whole folders.
handoff_top_folders = $(sort $(foreach path,$(1),$(firstword $(subst /, ,$(path)))))
handoff_grade_1250_sources = $(sort $(foreach top,$(call handoff_top_folders,$(handoff_grade_1250_rtl) \
  $(GRADE_HANDOFF_DESIGN) $(wildcard $(dir $(GRADE_HANDOFF_FUNC_SDC))*)),$(shell find $(top) -type f)))
handoff_grade_1250_sources_title = the grade's RTL, design file and constraints, with the rest of their folders

handoff_lowpower_1_5_dir = build/handoff/lowpower_1_5
handoff_lowpower_1_5_work = build/handoff_work/lowpower_1_5
handoff_lowpower_1_5_layout = $(LP15_HANDOFF_LAYOUT)
handoff_lowpower_1_5_config = $(LP15_HANDOFF_CONFIG)
handoff_lowpower_1_5_func_sdc = $(LP15_HANDOFF_FUNC_SDC)
handoff_lowpower_1_5_shift_sdc = $(LP15_HANDOFF_SHIFT_SDC)
handoff_lowpower_1_5_rtl := $(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(LP15_HANDOFF_DESIGN) 2>/dev/null)
handoff_lowpower_1_5_sources = $(sort $(foreach top,$(call handoff_top_folders,$(wildcard rtl/*) $(LP15_HANDOFF_DESIGN) \
  $(LP15_HANDOFF_PATCH) $(wildcard $(dir $(LP15_HANDOFF_FUNC_SDC))*)),$(shell find $(top) -type f)))
handoff_lowpower_1_5_sources_title = release 1.3's rtl/, which the 1.5 patch applies to, the patch, the 1.5 design file and the \
  constraints, with the rest of their folders
# The 1.5 RTL stands in no checkout, because make writes it into the build from rtl/ and the patch. The
# hand-off carries the copy that the layouts were synthesized from.
handoff_lowpower_1_5_inputs = flow/handoff_rtl.py $(handoff_lowpower_1_5_rtl)

handoff_scripts = flow/handoff.mk flow/handoff.tcl flow/handoff_check.tcl flow/handoff_model.tcl flow/handoff_gds.py \
  flow/handoff_config.py flow/handoff_spares.tcl flow/gds.py scripts/check_sums.py scripts/scan_en_bound.tcl

# The revised outline keeps the chains of the base's closed netlist, and with them the base's chain table.
handoff_scan_table = $(firstword $(wildcard $(1)/$(2)/scan_chains.txt) $(1)/base/scan_chains.txt)

define handoff_stamps
handoff_$(1)_$(2)_INPUTS = $(handoff_scripts) $(handoff_$(1)_layout)/$(2)/9_eco.odb $(handoff_$(1)_layout)/$(2)/final.def \
  $(handoff_$(1)_layout)/$(2)/final.gds $(handoff_$(1)_layout)/$(2)/spares.txt \
  $(call handoff_scan_table,$(handoff_$(1)_layout),$(2)) $(wildcard flow/pins/*.pins) $(wildcard signoff/*.toml) \
  $(handoff_$(1)_sources) $(handoff_$(1)_func_sdc) $(handoff_$(1)_shift_sdc) $(flow_common) $(handoff_$(1)_inputs)
handoff_$(1)_$(2)_SETTINGS = VARIANT=$(2) LAYOUT=$(handoff_$(1)_layout) CONFIG=$(handoff_$(1)_config) \
  FUNC_SDC=$(handoff_$(1)_func_sdc) SHIFT_SDC=$(handoff_$(1)_shift_sdc) HANDOFF_CORNERS=$(HANDOFF_CORNERS) \
  HANDOFF_THREADS=$(HANDOFF_THREADS) $(PNR_VERSION)
$(STAMPS)/handoff_$(1)_$(2).sum: $(handoff_$(1)_layout)/$(2)/9_eco.odb $(handoff_$(1)_layout)/$(2)/final.gds
endef
$(foreach product,$(handoff_products),$(foreach variant,$(FLOW_VARIANTS),\
  $(eval $(call handoff_stamps,$(product),$(variant)))))

handoff_eco_1_3_views = $(foreach variant,$(FLOW_VARIANTS),$(handoff_eco_1_3_dir)/$(variant)/views.sha256)
handoff_grade_1250_views = $(foreach variant,$(FLOW_VARIANTS),$(handoff_grade_1250_dir)/$(variant)/views.sha256)
handoff_lowpower_1_5_views = $(foreach variant,$(FLOW_VARIANTS),$(handoff_lowpower_1_5_dir)/$(variant)/views.sha256)
$(handoff_eco_1_3_views): private handoff_product = eco_1_3
$(handoff_grade_1250_views): private handoff_product = grade_1250
$(handoff_lowpower_1_5_views): private handoff_product = lowpower_1_5
# the router's sessions keep to the hand-off's threads; private, so that no layout built first takes them
$(handoff_eco_1_3_views) $(handoff_grade_1250_views) $(handoff_lowpower_1_5_views) handoff-fails: \
  private PNR_THREADS = $(HANDOFF_THREADS)
$(foreach variant,$(FLOW_VARIANTS),$(STAMPS)/handoff_lowpower_1_5_$(variant).sum): $(handoff_lowpower_1_5_rtl)

# the product's settings, for the recipe of one variant ($*)
handoff_dir = $(handoff_$(handoff_product)_dir)/$*
handoff_work = $(handoff_$(handoff_product)_work)/$*
handoff_layout = $(handoff_$(handoff_product)_layout)/$*
handoff_config = $(handoff_$(handoff_product)_config)
handoff_func_sdc = $(handoff_$(handoff_product)_func_sdc)
handoff_sources = $(handoff_$(handoff_product)_sources)
handoff_env = VARIANT=$* FLOW_BUILD=$(handoff_layout) FLOW_NETLIST=$(handoff_layout)/final.v FLOW_SDC=$(handoff_func_sdc) \
  HANDOFF_DIR=$(handoff_dir) HANDOFF_WORK=$(handoff_work) HANDOFF_SHIFT_SDC=$(handoff_$(handoff_product)_shift_sdc)
handoff_check = $(OPENROAD) -no_init -no_splash -exit -threads $(HANDOFF_THREADS) flow/handoff_check.tcl
handoff_pins = $(addprefix pins/,$(notdir $(wildcard flow/pins/*.pins)))

# NAME COMMAND FILES: one read-back in a session of its own; once it passes, FILES count as read back
handoff_read_back = log=$(handoff_work)/check_$(1).log; \
  { $(2); } > $$log 2>&1 || { grep -E "FAIL|ERROR|Error" $$log | head -20; exit 1; }; \
  ! grep -E "^\[ERROR|^Error" $$log || exit 1; \
  grep -E "^(handoff_(check|gds|config)|check_sums|scan_en_bound): " $$log | sed "s/^/$(handoff_product) $* /"; \
  printf '%s\n' $(3) >> $(handoff_work)/read_back.txt

# the 1.5 RTL copy, by path from the view's folder
define handoff_lowpower_1_5_carry
	mkdir -p $(handoff_dir)/rtl_1_5
	cp $(handoff_lowpower_1_5_rtl) $(handoff_dir)/rtl_1_5/
	{ echo "# the 1.5 RTL that $(LP15_HANDOFF_DESIGN) names, made from rtl/ and $(LP15_HANDOFF_PATCH), by path from this folder"; \
	  cd $(handoff_dir) && sha256sum $(addprefix rtl_1_5/,$(notdir $(handoff_lowpower_1_5_rtl))); } > $(handoff_dir)/rtl_1_5.sha256
endef

# The copy is read back against its sums, against the patch applied once more to a fresh copy of rtl/, and
# against the files that the design file names in the build.
define handoff_lowpower_1_5_carry_check
	rm -rf $(handoff_work)/patched
	mkdir -p $(handoff_work)/patched
	cp -r rtl $(handoff_work)/patched/rtl_1_5
	$(call handoff_read_back,rtl_1_5,$(PYTHON_EXE) scripts/check_sums.py $(handoff_dir)/rtl_1_5.sha256 $(handoff_dir) \
	  && patch -s -N -F 0 -p2 -d $(handoff_work)/patched/rtl_1_5 --no-backup-if-mismatch -i $(CURDIR)/$(LP15_HANDOFF_PATCH) \
	  && $(PYTHON_EXE) scripts/check_sums.py $(handoff_dir)/rtl_1_5.sha256 $(handoff_work)/patched \
	  && $(PYTHON_EXE) flow/handoff_rtl.py $(LP15_HANDOFF_DESIGN) $(handoff_dir)/rtl_1_5.sha256,rtl_1_5.sha256 \
	  $(addprefix rtl_1_5/,$(notdir $(handoff_lowpower_1_5_rtl))))
endef

# The timing models are written from a copy of the constraints folder without set_driving_cell, because a
# model that took the input drivers into its port arcs would count the chip's own drivers twice. The whole
# folder is copied so that an SDC's sources by relative path reach the cleaned files too.
define handoff_views
	rm -rf $(handoff_dir) $(handoff_work)
	mkdir -p $(handoff_dir)/pins $(handoff_work)/model_sdc
	test -f $(handoff_func_sdc) && test -n "$(handoff_$(handoff_product)_rtl)"
	grep -rq "^set_driving_cell" constraints
	cp -r constraints $(handoff_work)/model_sdc/
	find $(handoff_work)/model_sdc -type f -exec sed -i "/^set_driving_cell/d" {} +
	! grep -rq "set_driving_cell" $(handoff_work)/model_sdc

	# views from a copy of the routed database, so that all of them come from the same one
	cp $(handoff_layout)/9_eco.odb $(handoff_dir)/$(TOP).odb
	cp $(handoff_layout)/final.def $(handoff_dir)/$(TOP).def
	cp $(handoff_layout)/final.gds $(handoff_dir)/$(TOP).gds
	for step in views shift $(HANDOFF_CORNERS); do \
	  $(handoff_env) HANDOFF_STEP=$$step HANDOFF_SDC=$(handoff_work)/model_sdc/$(handoff_func_sdc) \
	    $(PNR_RUN) flow/handoff.tcl > $(handoff_work)/write_$$step.log 2>&1 \
	    || { tail -20 $(handoff_work)/write_$$step.log; exit 1; }; \
	  grep "^handoff: " $(handoff_work)/write_$$step.log | sed "s/^/$(handoff_product) $* /"; \
	done
	cp flow/pins/*.pins $(handoff_dir)/pins/
	cp $(call handoff_scan_table,$(handoff_$(handoff_product)_layout),$*) $(handoff_dir)/scan_chains.txt
	cp $(handoff_layout)/spares.txt $(handoff_dir)/$(TOP)_spares.txt
	HANDOFF_CONFIG=$(handoff_config) $(PYTHON_EXE) flow/handoff_config.py copy $* $(handoff_dir) \
	  | sed "s/^/$(handoff_product) $* /"
	{ echo "# $(handoff_$(handoff_product)_sources_title), by path from the project's root"; \
	  sha256sum $(handoff_sources); } > $(handoff_dir)/rtl.sha256
	$(handoff_$(handoff_product)_carry)

	# each view read back in a session of its own
	$(call handoff_read_back,odb,$(handoff_env) HANDOFF_CHECK=odb HANDOFF_VIEW=$(handoff_dir)/$(TOP).odb \
	  $(PNR_RUN) flow/handoff_check.tcl,$(TOP).odb)
	$(call handoff_read_back,def,$(handoff_env) HANDOFF_CHECK=def HANDOFF_VIEW=$(handoff_dir)/$(TOP).def \
	  $(handoff_check),$(TOP).def)
	$(call handoff_read_back,lef,$(handoff_env) HANDOFF_CHECK=lef HANDOFF_VIEW=$(handoff_dir)/$(TOP).lef \
	  $(handoff_check),$(TOP).lef $(handoff_pins))
	$(foreach code,$(HANDOFF_CORNERS),$(call handoff_read_back,lib_$(code),$(handoff_env) HANDOFF_CHECK=lib \
	  HANDOFF_CORNER=$(code) HANDOFF_VIEW=$(handoff_dir)/$(TOP)_$(code).lib \
	  $(PNR_RUN) flow/handoff_check.tcl,$(TOP)_$(code).lib);)
	$(call handoff_read_back,corners,$(handoff_env) HANDOFF_CHECK=corners \
	  HANDOFF_VIEW="$(foreach code,SS TT FF,$(handoff_dir)/$(TOP)_$(code).lib)" $(handoff_check),)
	$(call handoff_read_back,netlist,$(handoff_env) HANDOFF_CHECK=netlist HANDOFF_VIEW=$(handoff_dir)/$(TOP).v \
	  $(handoff_check),$(TOP).v)
	$(call handoff_read_back,scan,$(handoff_env) HANDOFF_CHECK=scan HANDOFF_VIEW=$(handoff_dir)/scan_chains.txt \
	  $(handoff_check),scan_chains.txt)
	$(call handoff_read_back,spef,$(handoff_env) HANDOFF_CHECK=spef HANDOFF_VIEW=$(handoff_dir)/$(TOP).spef \
	  $(handoff_check),$(TOP).spef)
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_read_back,sdc_$(mode),$(handoff_env) HANDOFF_CHECK=sdc \
	  HANDOFF_VIEW=$(handoff_dir)/$(TOP)_$(mode).sdc $(handoff_check),$(TOP)_$(mode).sdc);)
	$(call handoff_read_back,scan_en,$(handoff_env) BOUND_DB=$(handoff_dir)/$(TOP).odb \
	  BOUND_SDC=$(handoff_dir)/$(TOP)_shift.sdc BOUND_NAME=handed_shift $(PNR_RUN) scripts/scan_en_bound.tcl,)
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(handoff_dir)/$(TOP).def -rd out=$(handoff_work)/restreamed.gds \
	  -rd platform=$(FLOW_HOME)/platforms/asap7 > $(handoff_work)/restream.log 2>&1 \
	  || { tail -20 $(handoff_work)/restream.log; exit 1; }
	$(call handoff_read_back,gds,$(PYTHON_EXE) flow/handoff_gds.py $(handoff_dir)/$(TOP).gds \
	  $(handoff_work)/restreamed.gds $(TOP),$(TOP).gds)
	$(call handoff_read_back,config,HANDOFF_CONFIG=$(handoff_config) $(PYTHON_EXE) flow/handoff_config.py check $* \
	  $(handoff_dir),$$(sed "s/:.*//" $(handoff_dir)/signoff/includes.txt) signoff/includes.txt)
	$(call handoff_read_back,spares,HANDOFF_DB=$(handoff_dir)/$(TOP).odb HANDOFF_VIEW=$(handoff_dir)/$(TOP)_spares.txt \
	  $(PNR_RUN) flow/handoff_spares.tcl,$(TOP)_spares.txt)
	$(call handoff_read_back,rtl,$(PYTHON_EXE) scripts/check_sums.py $(handoff_dir)/rtl.sha256 .,rtl.sha256)
	$(handoff_$(handoff_product)_carry_check)

	# every file handed over, once each has been read back
	cd $(handoff_dir) && find . -type f | sed "s|^\./||" | sort > $(CURDIR)/$(handoff_work)/handed.txt
	grep -v "^$$" $(handoff_work)/read_back.txt | sort -u > $(handoff_work)/read_back_sorted.txt
	diff $(handoff_work)/handed.txt $(handoff_work)/read_back_sorted.txt \
	  || { echo "handoff: the files above were not read back, or are missing"; exit 1; }
	cd $(handoff_dir) && sha256sum $$(cat $(CURDIR)/$(handoff_work)/handed.txt) > views.sha256.next \
	  && mv views.sha256.next views.sha256
	echo "$(handoff_product) $* handoff: $$(wc -l < $(handoff_dir)/views.sha256) files in $(handoff_dir)/views.sha256"
endef

$(handoff_eco_1_3_views): $(handoff_eco_1_3_dir)/%/views.sha256: $(STAMPS)/handoff_eco_1_3_%.sum
	$(handoff_views)

$(handoff_grade_1250_views): $(handoff_grade_1250_dir)/%/views.sha256: $(STAMPS)/handoff_grade_1250_%.sum
	$(handoff_views)

$(handoff_lowpower_1_5_views): $(handoff_lowpower_1_5_dir)/%/views.sha256: $(STAMPS)/handoff_lowpower_1_5_%.sum
	$(handoff_views)

# make handoff writes the views of all three products; make signoff-1-3 and make grade-signoff each take their own
.PHONY: handoff handoff-1-3 grade-handoff lp15-handoff handoff-fails lp15-handoff-fails
handoff: handoff-1-3 grade-handoff lp15-handoff
handoff-1-3: $(handoff_eco_1_3_views)
grade-handoff: $(handoff_grade_1250_views)
lp15-handoff: $(handoff_lowpower_1_5_views)

# each read-back must fail on a damaged copy of release 1.3's base view
handoff_damaged = build/handoff_work/damaged
handoff_base_env = VARIANT=base FLOW_BUILD=$(HANDOFF_LAYOUT)/base FLOW_NETLIST=$(HANDOFF_LAYOUT)/base/final.v \
  FLOW_SDC=$(HANDOFF_FUNC_SDC) HANDOFF_DIR=build/handoff/base HANDOFF_WORK=build/handoff_work/base
handoff_base = build/handoff/base/$(TOP)

# NAME COMMAND: the read-back must end in its own failure
handoff_must_fail = log=$(handoff_damaged)/$(1).log; \
  if { $(2); } > $$log 2>&1; then echo "handoff-fails: $(1) passed"; exit 1; fi; \
  grep -E "^(handoff_(check|gds|config)|check_sums|scan_en_bound): .*FAIL " $$log | head -3 | sed "s/^/$(1): /"; \
  grep -qE "^(handoff_(check|gds|config)|check_sums|scan_en_bound): .*FAIL " $$log || { echo "handoff-fails: $(1) failed without a finding"; \
    tail -5 $$log; exit 1; }

handoff-fails: build/handoff/base/views.sha256
	rm -rf $(handoff_damaged)
	mkdir -p $(handoff_damaged)
	VARIANT=base DAMAGE_SOURCE=$(handoff_base).odb DAMAGE_TARGET=$(handoff_damaged)/$(TOP).odb \
	  $(PNR_RUN) tests/cases/handoff_odb_cell_removed.tcl > $(handoff_damaged)/damage_odb.log 2>&1
	$(call handoff_must_fail,odb,$(handoff_base_env) HANDOFF_CHECK=odb HANDOFF_VIEW=$(handoff_damaged)/$(TOP).odb \
	  $(PNR_RUN) flow/handoff_check.tcl)
	$(PYTHON_EXE) tests/cases/handoff_def_cell_removed.py $(handoff_base).def $(handoff_damaged)/$(TOP).def
	$(call handoff_must_fail,def,$(handoff_base_env) HANDOFF_CHECK=def HANDOFF_VIEW=$(handoff_damaged)/$(TOP).def \
	  $(handoff_check))
	$(PYTHON_EXE) tests/cases/handoff_lef_pin_removed.py $(handoff_base).lef $(handoff_damaged)/$(TOP).lef
	$(call handoff_must_fail,lef,$(handoff_base_env) HANDOFF_CHECK=lef HANDOFF_VIEW=$(handoff_damaged)/$(TOP).lef \
	  $(handoff_check))
	$(PYTHON_EXE) tests/cases/handoff_pins_swapped.py build/handoff/base/pins $(handoff_damaged)/pins
	$(call handoff_must_fail,pins,$(handoff_base_env) HANDOFF_CHECK=lef HANDOFF_VIEW=$(handoff_base).lef \
	  HANDOFF_PINS=$(handoff_damaged)/pins $(handoff_check))
	$(PYTHON_EXE) tests/cases/handoff_lib_pin_removed.py $(handoff_base)_SS.lib $(handoff_damaged)/$(TOP)_SS.lib
	$(call handoff_must_fail,lib,$(handoff_base_env) HANDOFF_CHECK=lib HANDOFF_CORNER=SS \
	  HANDOFF_VIEW=$(handoff_damaged)/$(TOP)_SS.lib $(PNR_RUN) flow/handoff_check.tcl)
	$(handoff_base_env) HANDOFF_WORK=$(handoff_damaged) DAMAGE_SOURCE=$(handoff_base)_SS.lib \
	  DAMAGE_TARGET=$(handoff_damaged)/$(TOP)_SS_driven.lib $(PNR_RUN) tests/cases/handoff_lib_driving_cell.tcl \
	  > $(handoff_damaged)/damage_lib_driving_cell.log 2>&1 || { tail -5 $(handoff_damaged)/damage_lib_driving_cell.log; exit 1; }
	grep "^handoff_lib_driving_cell: " $(handoff_damaged)/damage_lib_driving_cell.log
	$(call handoff_must_fail,lib_driving_cell,$(handoff_base_env) HANDOFF_CHECK=lib HANDOFF_CORNER=SS \
	  HANDOFF_VIEW=$(handoff_damaged)/$(TOP)_SS_driven.lib $(PNR_RUN) flow/handoff_check.tcl)
	$(PYTHON_EXE) tests/cases/handoff_lib_corner_copied.py $(handoff_base)_SS.lib $(handoff_damaged)/$(TOP)_FF.lib
	$(call handoff_must_fail,corners,$(handoff_base_env) HANDOFF_CHECK=corners \
	  HANDOFF_VIEW="$(handoff_base)_SS.lib $(handoff_base)_TT.lib $(handoff_damaged)/$(TOP)_FF.lib" $(handoff_check))
	$(PYTHON_EXE) tests/cases/handoff_netlist_cell_unknown.py $(handoff_base).v $(handoff_damaged)/$(TOP).v
	$(call handoff_must_fail,netlist,$(handoff_base_env) HANDOFF_CHECK=netlist \
	  HANDOFF_VIEW=$(handoff_damaged)/$(TOP).v $(handoff_check))
	$(PYTHON_EXE) tests/cases/handoff_scan_swapped.py build/handoff/base/scan_chains.txt $(handoff_damaged)/scan_chains.txt
	$(call handoff_must_fail,scan,$(handoff_base_env) HANDOFF_CHECK=scan \
	  HANDOFF_VIEW=$(handoff_damaged)/scan_chains.txt $(handoff_check))
	$(PYTHON_EXE) tests/cases/handoff_spef_net_removed.py $(handoff_base).spef $(handoff_damaged)/$(TOP).spef
	$(call handoff_must_fail,spef,$(handoff_base_env) HANDOFF_CHECK=spef \
	  HANDOFF_VIEW=$(handoff_damaged)/$(TOP).spef $(handoff_check))
	for mode in $(HANDOFF_MODES); do \
	  $(PYTHON_EXE) tests/cases/handoff_sdc_port_renamed.py $(handoff_base)_$$mode.sdc \
	    $(handoff_damaged)/$(TOP)_$$mode.sdc || exit 1; \
	  $(call handoff_must_fail,sdc_$$mode,$(handoff_base_env) HANDOFF_CHECK=sdc \
	    HANDOFF_VIEW=$(handoff_damaged)/$(TOP)_$$mode.sdc $(handoff_check)); \
	done
	{ cat $(handoff_base)_shift.sdc; echo "set_case_analysis 1 [get_ports scan_en]"; } \
	  > $(handoff_damaged)/$(TOP)_shift_held.sdc
	$(call handoff_must_fail,scan_en,$(handoff_base_env) BOUND_DB=$(handoff_base).odb \
	  BOUND_SDC=$(handoff_damaged)/$(TOP)_shift_held.sdc BOUND_NAME=handed_shift_held $(PNR_RUN) scripts/scan_en_bound.tcl)
	$(PYTHON_EXE) tests/cases/handoff_gds_shape_removed.py $(handoff_base).gds $(handoff_damaged)/$(TOP).gds
	$(call handoff_must_fail,gds,$(PYTHON_EXE) flow/handoff_gds.py $(handoff_damaged)/$(TOP).gds \
	  build/handoff_work/base/restreamed.gds $(TOP))
	$(PYTHON_EXE) tests/cases/handoff_config_include_removed.py build/handoff/base $(handoff_damaged)/config
	$(call handoff_must_fail,config,HANDOFF_CONFIG=$(HANDOFF_CONFIG) $(PYTHON_EXE) flow/handoff_config.py check base $(handoff_damaged)/config)
	$(PYTHON_EXE) tests/cases/handoff_spares_moved.py $(handoff_base)_spares.txt $(handoff_damaged)/$(TOP)_spares.txt
	$(call handoff_must_fail,spares,HANDOFF_DB=$(handoff_base).odb HANDOFF_VIEW=$(handoff_damaged)/$(TOP)_spares.txt \
	  $(PNR_RUN) flow/handoff_spares.tcl)
	$(PYTHON_EXE) tests/cases/handoff_spares_unmarked.py $(handoff_base)_spares.txt $(handoff_damaged)/$(TOP)_spares_unmarked.txt
	$(call handoff_must_fail,spares_unmarked,HANDOFF_DB=$(handoff_base).odb \
	  HANDOFF_VIEW=$(handoff_damaged)/$(TOP)_spares_unmarked.txt $(PNR_RUN) flow/handoff_spares.tcl)
	$(PYTHON_EXE) tests/cases/handoff_rtl_sum_changed.py build/handoff/base/rtl.sha256 $(handoff_damaged)/rtl.sha256
	$(call handoff_must_fail,rtl,$(PYTHON_EXE) scripts/check_sums.py $(handoff_damaged)/rtl.sha256 .)
	echo "handoff-fails: every read-back failed on its damaged view"

# each read-back of the 1.5 RTL copy must fail on a damaged copy of the base view's sources
lp15_handoff_base = $(handoff_lowpower_1_5_dir)/base
lp15_handoff_rtl_dir = $(dir $(firstword $(handoff_lowpower_1_5_rtl)))

lp15-handoff-fails: private handoff_damaged = $(handoff_lowpower_1_5_work)/damaged
lp15-handoff-fails: $(lp15_handoff_base)/views.sha256
	rm -rf $(handoff_damaged)
	mkdir -p $(handoff_damaged)/patched

	# one file of the copy edited
	cp -r $(lp15_handoff_base)/rtl_1_5 $(lp15_handoff_base)/rtl_1_5.sha256 $(handoff_damaged)/
	echo "// edited" >> $(handoff_damaged)/rtl_1_5/$(notdir $(firstword $(handoff_lowpower_1_5_rtl)))
	$(call handoff_must_fail,rtl_1_5_edited,$(PYTHON_EXE) scripts/check_sums.py $(handoff_damaged)/rtl_1_5.sha256 \
	  $(handoff_damaged))

	# the patch without the change of its first file
	awk '/^--- / {section++} section != 1' $(LP15_HANDOFF_PATCH) > $(handoff_damaged)/rtl.patch
	! cmp -s $(LP15_HANDOFF_PATCH) $(handoff_damaged)/rtl.patch && grep -q "^+++ " $(handoff_damaged)/rtl.patch
	cp -r rtl $(handoff_damaged)/patched/rtl_1_5
	$(call handoff_must_fail,rtl_1_5_patch,patch -s -N -F 0 -p2 -d $(handoff_damaged)/patched/rtl_1_5 \
	  --no-backup-if-mismatch -i $(CURDIR)/$(handoff_damaged)/rtl.patch \
	  && $(PYTHON_EXE) scripts/check_sums.py $(lp15_handoff_base)/rtl_1_5.sha256 $(handoff_damaged)/patched)

	# the design file naming release 1.3's rtl/, and leaving its first file out
	sed "s|\"$(lp15_handoff_rtl_dir)|\"rtl/|" $(LP15_HANDOFF_DESIGN) > $(handoff_damaged)/design_1_3.json
	! cmp -s $(LP15_HANDOFF_DESIGN) $(handoff_damaged)/design_1_3.json
	$(call handoff_must_fail,rtl_1_5_design_1_3,$(PYTHON_EXE) flow/handoff_rtl.py $(handoff_damaged)/design_1_3.json \
	  $(lp15_handoff_base)/rtl_1_5.sha256)
	$(PYTHON_EXE) -c 'import json, sys; design = json.load(open(sys.argv[1])); design["files"] = design["files"][1:]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(LP15_HANDOFF_DESIGN) $(handoff_damaged)/design_short.json
	$(call handoff_must_fail,rtl_1_5_design_short,$(PYTHON_EXE) flow/handoff_rtl.py $(handoff_damaged)/design_short.json \
	  $(lp15_handoff_base)/rtl_1_5.sha256)
	echo "lp15-handoff-fails: every read-back of the 1.5 RTL copy failed on its damaged input"
