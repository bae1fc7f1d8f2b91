HANDOFF_CORNERS = SS TT FF
HANDOFF_VIEWS = $(TOP).gds $(TOP).lef $(TOP).v $(TOP).spef $(TOP).sdc $(foreach code,$(HANDOFF_CORNERS),$(TOP)_$(code).lib)

define handoff_variant_stamps
handoff_$(1)_INPUTS = flow/handoff.tcl flow/handoff_check.tcl build/flow/$(1)/9_eco.odb build/flow/$(1)/final.gds \
  $(flow_common)
handoff_$(1)_SETTINGS = VARIANT=$(1) HANDOFF_CORNERS=$(HANDOFF_CORNERS) $(flow_settings)
$(STAMPS)/handoff_$(1).sum: build/flow/$(1)/9_eco.odb build/flow/$(1)/final.gds
endef
$(foreach variant,$(FLOW_VARIANTS),$(eval $(call handoff_variant_stamps,$(variant))))

handoff_env = $(flow_env) HANDOFF_DIR=build/handoff/$*

# The timing views are written from a copy of the constraints without set_driving_cell, because the
# timing model counts the input driver into every arc from a port.
build/handoff/%/views.sha256: $(STAMPS)/handoff_%.sum
	rm -rf build/handoff/$*
	mkdir -p build/handoff/$*/model_sdc
	grep -q "^set_driving_cell" constraints/common.sdc
	sed "/^set_driving_cell/d" constraints/common.sdc > build/handoff/$*/model_sdc/common.sdc
	cp $(FLOW_SDC) build/handoff/$*/model_sdc/
	! grep -q "set_driving_cell" build/handoff/$*/model_sdc/*.sdc
	$(handoff_env) $(PNR_RUN) flow/handoff.tcl > build/handoff/$*/views.log 2>&1 \
	  || (tail -20 build/handoff/$*/views.log; exit 1)
	for code in $(HANDOFF_CORNERS); do \
	  $(handoff_env) HANDOFF_CORNER=$$code HANDOFF_SDC=build/handoff/$*/model_sdc/$(notdir $(FLOW_SDC)) \
	    $(PNR_RUN) flow/handoff.tcl > build/handoff/$*/model_$$code.log 2>&1 \
	    || { tail -20 build/handoff/$*/model_$$code.log; exit 1; }; \
	done
	cp build/flow/$*/final.gds build/handoff/$*/$(TOP).gds
	for check in views netlist; do \
	  $(handoff_env) HANDOFF_CHECK=$$check $(OPENROAD) -no_init -no_splash -exit -threads $(PNR_THREADS) \
	    flow/handoff_check.tcl > build/handoff/$*/check_$$check.log 2>&1 \
	    || { grep -E "FAIL|ERROR|Error" build/handoff/$*/check_$$check.log; exit 1; }; \
	  ! grep -E "^\[ERROR|^Error" build/handoff/$*/check_$$check.log || exit 1; \
	  grep "^handoff_check:" build/handoff/$*/check_$$check.log | sed "s/^/$* /"; \
	done
	cmp -s build/flow/$*/final.gds build/handoff/$*/$(TOP).gds
	cd build/handoff/$* && sha256sum $(HANDOFF_VIEWS) > views.sha256.next && mv views.sha256.next views.sha256

.PHONY: handoff
handoff: $(foreach variant,$(FLOW_VARIANTS),build/handoff/$(variant)/views.sha256)
