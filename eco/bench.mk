# the four-state run on the RTL, the 1.1 synthesized netlist and both ECO'd layouts' netlists
.PHONY: eco-xprop eco-unit
eco-xprop: $(ECO_SYNTH_DIR)/$(TOP).v $(foreach variant,$(ECO_VARIANTS),$(ECO_DIR)/$(variant)/final.v)
	SIM_RUN='$(SIM_GATE_RUN)' XPROP_NETLIST=$(ECO_SYNTH_DIR)/$(TOP).v \
	  XPROP_LAYOUT="$(foreach variant,$(ECO_VARIANTS),$(ECO_DIR)/$(variant)/final.v)" tests/xprop/run

# the decoder unit bench, where a MARGIN clear meets a step in the same cycle at the decoder's pins
eco-unit:
	BUILD_DIR=$(abspath $(ECO_DIR)/unit) sh tests/unit/run_decoder_unit.sh
