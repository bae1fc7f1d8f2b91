FLOW_NETLIST ?= build/synth/liskeard_vd.v
FLOW_SDC ?= constraints/func.sdc
FLOW_VARIANTS = base revised
OPENROAD ?= openroad
KLAYOUT ?= klayout

flow_settings = flow/settings.tcl flow/load.tcl flow/outline/base.tcl
flow_env = VARIANT=$* FLOW_BUILD=build/flow/$* FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC)

# one stage of one variant; the variant comes from the pattern
define flow_stage
	mkdir -p build/flow/$*
	$(flow_env) $(PNR_RUN) flow/$(1).tcl > build/flow/$*/$(1).log 2>&1 || (tail -40 build/flow/$*/$(1).log; exit 1)
endef

build/flow/%/1_floorplan.odb: flow/1_floorplan.tcl $(flow_settings) flow/outline/%.tcl flow/pins/north.pins flow/pins/west.pins flow/pins/south.pins $(FLOW_NETLIST) $(FLOW_SDC)
	rm -f build/flow/$*/figures.txt
	$(call flow_stage,1_floorplan)

build/flow/%/2_macros.odb: flow/2_macros.tcl build/flow/%/1_floorplan.odb
	$(call flow_stage,2_macros)

build/flow/%/3_grid.odb: flow/3_grid.tcl build/flow/%/2_macros.odb
	$(call flow_stage,3_grid)

build/flow/%/4_place.odb: flow/4_place.tcl flow/scan.tcl build/flow/%/3_grid.odb
	$(call flow_stage,4_place)

build/flow/%/5_cts.odb: flow/5_cts.tcl build/flow/%/4_place.odb
	$(call flow_stage,5_cts)

build/flow/%/6_groute.odb: flow/6_groute.tcl build/flow/%/5_cts.odb
	$(call flow_stage,6_groute)

build/flow/%/7_droute.odb: flow/7_droute.tcl build/flow/%/6_groute.odb
	$(call flow_stage,7_droute)

build/flow/%/8_finish.odb: flow/8_finish.tcl build/flow/%/7_droute.odb
	$(call flow_stage,8_finish)

build/flow/%/9_eco.odb: flow/9_eco.tcl build/flow/%/8_finish.odb
	$(call flow_stage,9_eco)

build/flow/%/final.gds: flow/gds.py build/flow/%/9_eco.odb
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=build/flow/$*/final.def -rd out=$@ \
	  -rd platform=$(FLOW_HOME)/platforms/asap7 > build/flow/$*/gds.log 2>&1 \
	  || (tail -20 build/flow/$*/gds.log; exit 1)

build/flow/%/layout.png: flow/picture.tcl build/flow/%/9_eco.odb
	QT_QPA_PLATFORM=offscreen $(flow_env) FLOW_STAGE=final \
	  $(OPENROAD) -exit -no_init flow/picture.tcl > build/flow/$*/picture.log 2>&1

# own checks, each seen to fail on a damaged copy by flow-checks-fail
define flow_check
	$(flow_env) CHECK_DB=$(2) CHECK_EDIT=$(3) $(PNR_RUN) scripts/$(1).tcl > $@.log 2>&1 || (grep -E "FAIL|Error" $@.log; exit 1)
	grep -E "^(pass|FAIL|$(1):)" $@.log > $@
endef

build/flow/%/check_floorplan.txt: scripts/check_floorplan.tcl build/flow/%/4_place.odb
	$(call flow_check,check_floorplan,build/flow/$*/4_place.odb)

build/flow/%/utilization.txt: scripts/utilization.tcl build/flow/%/9_eco.odb
	$(call flow_check,utilization,build/flow/$*/9_eco.odb)

build/flow/%/clock_insertion.txt: scripts/clock_insertion.tcl build/flow/%/9_eco.odb
	$(call flow_check,clock_insertion,build/flow/$*/9_eco.odb)

build/flow/compare_pins.txt: scripts/compare_pins.tcl build/flow/base/9_eco.odb build/flow/revised/9_eco.odb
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

.PHONY: flow-floorplan flow-place flow-route flow-final flow-gds flow-checks flow-checks-fail
flow-floorplan: $(foreach v,$(FLOW_VARIANTS),build/flow/$(v)/3_grid.odb)
flow-place: $(foreach v,$(FLOW_VARIANTS),build/flow/$(v)/4_place.odb)
flow-route: $(foreach v,$(FLOW_VARIANTS),build/flow/$(v)/7_droute.odb)
flow-final: $(foreach v,$(FLOW_VARIANTS),build/flow/$(v)/9_eco.odb)
flow-gds: $(foreach v,$(FLOW_VARIANTS),build/flow/$(v)/final.gds build/flow/$(v)/layout.png)
flow-checks: $(foreach v,$(FLOW_VARIANTS),build/flow/$(v)/check_floorplan.txt build/flow/$(v)/utilization.txt \
  build/flow/$(v)/clock_insertion.txt) build/flow/compare_pins.txt

.PRECIOUS: $(foreach stage,1_floorplan 2_macros 3_grid 4_place 5_cts 6_groute 7_droute 8_finish 9_eco,build/flow/%/$(stage).odb)
