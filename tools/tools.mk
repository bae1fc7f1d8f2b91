SYNTH = gatesyn
PNR = laypnr
SIM = poppy
EQUIV = eqcheck

# synthesis
SYNTH_THREADS = 4
SYNTH_LEAK_PRICE = 0.04
SYNTH_AIM = 0.85
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
export SYNTH_THREADS SYNTH_LEAK_PRICE SYNTH_AIM

# OUT_DIR DECODERS SOURCES..
SYNTH_RUN = TMPDIR=/tmp $(SYNTH) --run-record $(1)/run.json tools/synth.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1

# lint of the RTL as a chip team writes it, with the macros' and clock gate's models as trusted cells
LINT_RUN = $(SYNTH) lint --top $(TOP) --rules chip $(foreach model,$(LINT_MODELS),--ours $(model)) $(RTL)

# place and route: OpenROAD's command line
PNR_THREADS = 8
PNR_VERSION := $(shell $(PNR) -version 2>/dev/null)
PNR_RUN = $(PNR) -no_init -no_splash -exit -threads $(PNR_THREADS)
# the router's setting that holds a closed netlist's logic, sourced by the flow's stages
PNR_KEEP_LOGIC = tools/keep_logic.tcl

# simulation
SIM_VERSION := $(shell $(SIM) --version 2>/dev/null)
SIM_RUN = $(SIM) sim
SIM_GATE_RUN = $(SIM) sim --threads 2 --build-threads 2

# equivalence: WORK_DIR NETLIST STAGES_DIR DECODERS [scan]
EQUIV_THREADS = 4
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null)
EQUIV_SCRIPT = tools/eqcheck.sh
EQUIV_RUN = EQUIV_THREADS=$(EQUIV_THREADS) $(EQUIV_SCRIPT)
# the router's netlist update, sourced by the ECO's netlist stage
PNR_NETLIST_UPDATE = tools/update_netlist.tcl
