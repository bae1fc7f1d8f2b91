# the four-state run on the RTL, the 1.1 synthesized netlist and both ECO'd layouts' netlists
.PHONY: eco-xprop eco-unit eco-unit-registers eco-unit-registers-fails
eco-xprop: $(ECO_SYNTH_DIR)/$(TOP).v $(foreach variant,$(ECO_VARIANTS),$(ECO_DIR)/$(variant)/final.v)
	SIM_RUN='$(SIM_GATE_RUN)' XPROP_NETLIST=$(ECO_SYNTH_DIR)/$(TOP).v \
	  XPROP_LAYOUT="$(foreach variant,$(ECO_VARIANTS),$(ECO_DIR)/$(variant)/final.v)" tests/xprop/run

# the decoder unit bench, where a MARGIN clear meets a step in the same cycle at the decoder's pins
eco-unit:
	BUILD_DIR=$(abspath $(ECO_DIR)/unit) sh tests/unit/run_decoder_unit.sh

# the register-port unit bench, where MARGIN_CLEAR and MARGIN writes reach the core as commands of one core cycle
eco-unit-registers:
	BUILD_DIR=$(abspath $(ECO_DIR)/unit_registers) sh tests/unit/run_axi_regs_unit.sh

# the same bench on damaged register blocks, release 1.2's among them, each failing with its own message
eco-unit-registers-fails:
	BUILD_DIR=$(abspath $(ECO_DIR)/unit_registers_fails) tests/unit/run_axi_regs_fails.sh
