FLOW_NETLIST ?= build/synth/liskeard_vd.v
FLOW_SDC ?= constraints/func.sdc
FLOW_VARIANTS = base revised
FLOW_STAGES = 1_floorplan 2_macros 3_grid 4_place 5_cts 6_groute 7_droute 8_finish 9_eco
OPENROAD ?= openroad
KLAYOUT ?= klayout

# the revised outline lays out the base's closed netlist, so the base is built first
flow_netlist_base = $(FLOW_NETLIST)
flow_netlist_revised = build/flow/base/final.v
build/flow/base/final.v: build/flow/base/9_eco.odb ;

flow_env = VARIANT=$* FLOW_BUILD=build/flow/$* FLOW_NETLIST=$(flow_netlist_$*) FLOW_SDC=$(FLOW_SDC) \
  FLOW_KEEP_LOGIC=$(PNR_KEEP_LOGIC)
flow_common = flow/settings.tcl flow/load.tcl flow/outline/base.tcl $(SDC) $(PNR_KEEP_LOGIC)
flow_settings = FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) $(PNR_VERSION)

# content stamps: each stage of each variant is redone when its script, the shared settings or the
# database before it change, whatever the files' dates say
define flow_variant_stamps
flow_$(1)_1_floorplan_INPUTS = flow/1_floorplan.tcl flow/closed_netlist.tcl flow/outline/$(1).tcl \
  $(wildcard flow/pins/*.pins) $(flow_netlist_$(1)) $(flow_common)
flow_$(1)_2_macros_INPUTS = flow/2_macros.tcl build/flow/$(1)/1_floorplan.odb $(flow_common)
flow_$(1)_3_grid_INPUTS = flow/3_grid.tcl build/flow/$(1)/2_macros.odb $(flow_common)
flow_$(1)_4_place_INPUTS = flow/4_place.tcl flow/scan.tcl flow/outline/$(1).tcl build/flow/$(1)/3_grid.odb \
  $(flow_common)
flow_$(1)_5_cts_INPUTS = flow/5_cts.tcl build/flow/$(1)/4_place.odb $(flow_common)
flow_$(1)_6_groute_INPUTS = flow/6_groute.tcl build/flow/$(1)/5_cts.odb $(flow_common)
flow_$(1)_7_droute_INPUTS = flow/7_droute.tcl build/flow/$(1)/6_groute.odb $(flow_common)
flow_$(1)_8_finish_INPUTS = flow/8_finish.tcl build/flow/$(1)/7_droute.odb $(flow_common)
flow_$(1)_9_eco_INPUTS = flow/9_eco.tcl build/flow/$(1)/8_finish.odb $(flow_common)
flow_$(1)_gds_INPUTS = flow/gds.py build/flow/$(1)/9_eco.odb build/flow/$(1)/final.def
flow_$(1)_picture_INPUTS = flow/picture.tcl flow/settings.tcl build/flow/$(1)/final.def
flow_$(1)_check_floorplan_INPUTS = scripts/check_floorplan.tcl build/flow/$(1)/4_place.odb $(flow_common)
flow_$(1)_utilization_INPUTS = scripts/utilization.tcl build/flow/$(1)/9_eco.odb $(flow_common)
flow_$(1)_clock_insertion_INPUTS = scripts/clock_insertion.tcl build/flow/$(1)/9_eco.odb $(flow_common)
flow_$(1)_power_INPUTS = scripts/signoff_power.tcl build/flow/$(1)/power_sources.toml

$(STAMPS)/flow_$(1)_1_floorplan.sum: $(flow_netlist_$(1))
$(STAMPS)/flow_$(1)_2_macros.sum: build/flow/$(1)/1_floorplan.odb
$(STAMPS)/flow_$(1)_3_grid.sum: build/flow/$(1)/2_macros.odb
$(STAMPS)/flow_$(1)_4_place.sum: build/flow/$(1)/3_grid.odb
$(STAMPS)/flow_$(1)_5_cts.sum: build/flow/$(1)/4_place.odb
$(STAMPS)/flow_$(1)_6_groute.sum: build/flow/$(1)/5_cts.odb
$(STAMPS)/flow_$(1)_7_droute.sum: build/flow/$(1)/6_groute.odb
$(STAMPS)/flow_$(1)_8_finish.sum: build/flow/$(1)/7_droute.odb
$(STAMPS)/flow_$(1)_9_eco.sum: build/flow/$(1)/8_finish.odb
$(STAMPS)/flow_$(1)_gds.sum: build/flow/$(1)/9_eco.odb
$(STAMPS)/flow_$(1)_picture.sum: build/flow/$(1)/9_eco.odb
$(STAMPS)/flow_$(1)_check_floorplan.sum: build/flow/$(1)/4_place.odb
$(STAMPS)/flow_$(1)_utilization.sum: build/flow/$(1)/9_eco.odb
$(STAMPS)/flow_$(1)_clock_insertion.sum: build/flow/$(1)/9_eco.odb
$(STAMPS)/flow_$(1)_power.sum: build/flow/$(1)/3_grid.odb
endef
$(foreach variant,$(FLOW_VARIANTS),$(eval $(call flow_variant_stamps,$(variant))))
$(foreach variant,$(FLOW_VARIANTS),$(foreach step,$(FLOW_STAGES) gds picture check_floorplan utilization \
  clock_insertion power,$(eval flow_$(variant)_$(step)_SETTINGS = VARIANT=$(variant) $(flow_settings))))

# one stage of one variant; the variant comes from the pattern
define flow_stage
	mkdir -p build/flow/$*
	$(flow_env) $(PNR_RUN) flow/$(1).tcl > build/flow/$*/$(1).log 2>&1 || (tail -40 build/flow/$*/$(1).log; exit 1)
endef

build/flow/%/1_floorplan.odb: $(STAMPS)/flow_%_1_floorplan.sum
	rm -f build/flow/$*/figures.txt
	$(call flow_stage,1_floorplan)

build/flow/%/2_macros.odb: $(STAMPS)/flow_%_2_macros.sum
	$(call flow_stage,2_macros)

# the grid stage also writes the bump feed points
build/flow/%/3_grid.odb: $(STAMPS)/flow_%_3_grid.sum
	$(call flow_stage,3_grid)

build/flow/%/power_sources.toml: build/flow/%/3_grid.odb ;

# placement also stitches the scan chains and lists them in scan_chains.txt
build/flow/%/4_place.odb: $(STAMPS)/flow_%_4_place.sum
	$(call flow_stage,4_place)

build/flow/%/5_cts.odb: $(STAMPS)/flow_%_5_cts.sum
	$(call flow_stage,5_cts)

build/flow/%/6_groute.odb: $(STAMPS)/flow_%_6_groute.sum
	$(call flow_stage,6_groute)

build/flow/%/7_droute.odb: $(STAMPS)/flow_%_7_droute.sum
	$(call flow_stage,7_droute)

build/flow/%/8_finish.odb: $(STAMPS)/flow_%_8_finish.sum
	$(call flow_stage,8_finish)

# the ECO stage writes the final database and, from it in the same session, final.def and final.v
build/flow/%/9_eco.odb: $(STAMPS)/flow_%_9_eco.sum
	$(call flow_stage,9_eco)

# the GDS is streamed from final.def, which the ECO stage wrote with the final database, and is
# redone whenever either of them changes
build/flow/%/final.gds: $(STAMPS)/flow_%_gds.sum
	rm -f $@
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=build/flow/$*/final.def -rd out=$@ \
	  -rd platform=$(FLOW_HOME)/platforms/asap7 > build/flow/$*/gds.log 2>&1 \
	  || (tail -20 build/flow/$*/gds.log; exit 1)

build/flow/%/layout.png: $(STAMPS)/flow_%_picture.sum
	QT_QPA_PLATFORM=offscreen $(flow_env) FLOW_STAGE=final \
	  $(OPENROAD) -exit -no_init flow/picture.tcl > build/flow/$*/picture.log 2>&1

# the committed picture of the routed base layout of release 1.2
doc_picture_INPUTS = flow/picture.tcl flow/settings.tcl build/spares/base/final.def
$(STAMPS)/doc_picture.sum: build/spares/base/9_eco.odb

doc/layout.png: $(STAMPS)/doc_picture.sum
	QT_QPA_PLATFORM=offscreen VARIANT=base FLOW_BUILD=build/spares/base FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) \
	  FLOW_STAGE=final FLOW_IMAGE=$@ FLOW_IMAGE_WIDTH=800 $(OPENROAD) -exit -no_init flow/picture.tcl > build/spares/base/picture_doc.log 2>&1

# sign-off's supply feed points for each outline, generated from the grid stage and committed
signoff/power_base.toml: $(STAMPS)/flow_base_power.sum
	tclsh scripts/signoff_power.tcl base build/flow/base/power_sources.toml $@

signoff/power_revised.toml: $(STAMPS)/flow_revised_power.sum
	tclsh scripts/signoff_power.tcl revised build/flow/revised/power_sources.toml $@

# own checks, each seen to fail on a damaged copy by flow-checks-fail
define flow_check
	$(flow_env) CHECK_DB=$(2) CHECK_EDIT=$(3) $(PNR_RUN) scripts/$(1).tcl > $@.log 2>&1 || (grep -E "FAIL|Error" $@.log; exit 1)
	grep -E "^(pass|FAIL|$(1):)" $@.log > $@
endef

build/flow/%/check_floorplan.txt: $(STAMPS)/flow_%_check_floorplan.sum
	$(call flow_check,check_floorplan,build/flow/$*/4_place.odb)

build/flow/%/utilization.txt: $(STAMPS)/flow_%_utilization.sum
	$(call flow_check,utilization,build/flow/$*/9_eco.odb)

build/flow/%/clock_insertion.txt: $(STAMPS)/flow_%_clock_insertion.sum
	$(call flow_check,clock_insertion,build/flow/$*/9_eco.odb)

compare_pins_INPUTS = scripts/compare_pins.tcl build/flow/base/final.def build/flow/revised/final.def
$(STAMPS)/compare_pins.sum: build/flow/base/9_eco.odb build/flow/revised/9_eco.odb

build/flow/compare_pins.txt: $(STAMPS)/compare_pins.sum
	tclsh scripts/compare_pins.tcl build/flow/base/final.def build/flow/revised/final.def > $@.log 2>&1 \
	  || (cat $@.log; exit 1)
	mv $@.log $@

# each check on a damaged copy of the base layout must fail
flow_damaged = build/flow/damaged
flow-checks-fail: build/flow/base/4_place.odb build/flow/base/9_eco.odb build/flow/revised/9_eco.odb
	mkdir -p $(flow_damaged)
	for damage in mirrored_macro gate_tied_off chain_cut; do \
	  ! VARIANT=base FLOW_BUILD=build/flow/base FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) \
	    CHECK_DB=build/flow/base/4_place.odb CHECK_EDIT=tests/cases/floorplan_$$damage.tcl \
	    $(PNR_RUN) scripts/check_floorplan.tcl > $(flow_damaged)/floorplan_$$damage.log 2>&1 || exit 1; \
	  grep -q "^check_floorplan: FAIL" $(flow_damaged)/floorplan_$$damage.log || exit 1; \
	done
	! VARIANT=base FLOW_BUILD=build/flow/base FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) \
	  CHECK_DB=build/flow/base/9_eco.odb CHECK_EDIT=tests/cases/utilization_cells_removed.tcl \
	  $(PNR_RUN) scripts/utilization.tcl > $(flow_damaged)/utilization.log 2>&1
	grep -q "^utilization: FAIL" $(flow_damaged)/utilization.log
	! VARIANT=base FLOW_BUILD=build/flow/base FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) \
	  CHECK_DB=build/flow/base/9_eco.odb CHECK_EDIT=tests/cases/clock_axi_delayed.tcl \
	  $(PNR_RUN) scripts/clock_insertion.tcl > $(flow_damaged)/clock_insertion.log 2>&1
	grep -q "^clock_insertion: FAIL" $(flow_damaged)/clock_insertion.log
	tclsh tests/cases/pins_shift_west.tcl build/flow/revised/final.def $(flow_damaged)/revised_shifted.def
	! tclsh scripts/compare_pins.tcl build/flow/base/final.def $(flow_damaged)/revised_shifted.def \
	  > $(flow_damaged)/compare_pins.log 2>&1
	grep -q "^compare_pins: FAIL" $(flow_damaged)/compare_pins.log
	printf '[power]\nsources.VDD = [["M9", 1.0]]\n' > $(flow_damaged)/power_sources.toml
	! tclsh scripts/signoff_power.tcl base $(flow_damaged)/power_sources.toml $(flow_damaged)/power_base.toml \
	  > $(flow_damaged)/signoff_power.log 2>&1
	grep -q "^signoff_power: FAIL" $(flow_damaged)/signoff_power.log

.PHONY: flow-floorplan flow-place flow-route flow-final flow-gds flow-checks flow-checks-fail flow-signoff-config
flow-floorplan: $(foreach v,$(FLOW_VARIANTS),build/flow/$(v)/3_grid.odb)
flow-place: $(foreach v,$(FLOW_VARIANTS),build/flow/$(v)/4_place.odb)
flow-route: $(foreach v,$(FLOW_VARIANTS),build/flow/$(v)/7_droute.odb)
flow-final: $(foreach v,$(FLOW_VARIANTS),build/flow/$(v)/9_eco.odb)
flow-gds: $(foreach v,$(FLOW_VARIANTS),build/flow/$(v)/final.gds build/flow/$(v)/layout.png)
flow-signoff-config: $(foreach v,$(FLOW_VARIANTS),signoff/power_$(v).toml)
flow-checks: $(foreach v,$(FLOW_VARIANTS),build/flow/$(v)/check_floorplan.txt build/flow/$(v)/utilization.txt \
  build/flow/$(v)/clock_insertion.txt) build/flow/compare_pins.txt

.PRECIOUS: $(foreach stage,$(FLOW_STAGES),build/flow/%/$(stage).odb)
