# the gate on each final layout, which CI runs after flow-final; it builds nothing itself, and a variant
# listed under flow_gate in signoff/pending is let through with its reason
flow_gate_env = VARIANT=$(1) FLOW_BUILD=build/flow/$(1) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) \
  CHECK_DB=build/flow/$(1)/9_eco.odb CHECK_EDIT=$(2)

.PHONY: flow-gate flow-gate-fails
flow-gate:
	status=0; \
	for variant in $(FLOW_VARIANTS); do \
	  mkdir -p build/flow/$$variant; \
	  $(call flow_gate_env,$$variant,) $(PNR_RUN) scripts/flow_gate.tcl > build/flow/$$variant/flow_gate.log 2>&1 \
	    || status=1; \
	  grep -E "^flow_gate:|^Error" build/flow/$$variant/flow_gate.log | sed "s/^/$$variant /"; \
	done; \
	exit $$status

# each damaged copy of the base layout must fail, on every item that its damage breaks
flow_gate_damaged = build/flow/damaged
flow-gate-fails:
	mkdir -p $(flow_gate_damaged)
	for case in wire_removed:wiring macro_rotated:macros supply_cut:supply_pins,power_grid_VDD \
	  drc_marked:router_drc unmatched:unmatched clock_tight:setup,hold \
	  cell_unloaded:unloaded; do \
	  damage=$${case%:*}; \
	  items=$${case#*:}; \
	  log=$(flow_gate_damaged)/gate_$$damage.log; \
	  ! $(call flow_gate_env,base,tests/cases/gate_$$damage.tcl) $(PNR_RUN) scripts/flow_gate.tcl > $$log 2>&1 \
	    || exit 1; \
	  for item in $${items//,/ }; do \
	    grep "^flow_gate: $$item FAIL" $$log || exit 1; \
	  done; \
	  tail -1 $$log | grep -x "flow_gate: FAIL" || exit 1; \
	done
