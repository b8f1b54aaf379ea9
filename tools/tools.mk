# Tool commands and their options

# Synthesis
SYNTH_EXE ?= gatesyn
SYNTH_CMD = $(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl
SYNTH_REF_CMD = $(SYNTH_EXE) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(SS_LIB_FILES) $(ADDITIONAL_LIBS)) \
	$(addprefix --remove-port ,$(SCAN_OUT_PORTS)) --findings $(EQUIV_DIR)/in/findings.txt

# Place and route, taking OpenROAD's commands and the flow's scripts
export OPENROAD_EXE ?= /usr/local/bin/laypnr
PNR_CMD = $(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES)

# Clock tree: the router's tree builder spends skew on timing unless -max_skew bounds it
export CTS_ARGS = -buf_list {$(CTS_BUF_LIST)} -apply_ndr $(CTS_NDR) -max_skew $(CTS_MAX_SKEW)

# Equivalence
EQUIV_EXE ?= eqcheck
EQUIV_CMD = $(EQUIV_EXE) --config

# Simulation
SIM_EXE ?= poppy

# Four-state runs of the own checks, with the cell models' timing off
SIM_CMD = $(SIM_EXE) sim --threads 3
SIM_CELL_OPTIONS = -nospecify
SIM_TOP_OPTION = --top
# Two-state run of one module from a random start state; the script puts the start's number for SEED
SIM_RANDOM_START_OPTION = --two-state=random:SEED --two-state-module

# A dump of every net of a run, for the power of a layout stage
SIM_DUMP_OPTION = -vcd

# Equivalence proofs of surviving mutants against the RTL that they were drawn from
# This include is read before the Makefile's first target, so the rules below keep the default goal.
# The libraries are looked up in a second make, after the platform set-up exists.
MUTANT_PROOF_DIR = $(PROJECT_DIR)/build/mutant_proofs
MUTANTS ?= v20_23 v20_106
MUTANT_PROOF_TOP ?= fmu_pipe
MUTANT_PROOF_BUDGET ?= 900
MUTANT_PROOF_THREADS ?= 4

default_goal := $(.DEFAULT_GOAL)
.PHONY: mutant-proofs mutant-proofs-run
mutant-proofs:
	@$(MAKE) --no-print-directory platform
	@$(MAKE) --no-print-directory mutant-proofs-run

mutant-proofs-run:
	@PROJECT_DIR=$(PROJECT_DIR) PROOF_TOP=$(MUTANT_PROOF_TOP) \
	PROOF_BUDGET=$(MUTANT_PROOF_BUDGET) PROOF_THREADS=$(MUTANT_PROOF_THREADS) \
	PROOF_LIBS="$(realpath $(SS_LIB_FILES) $(ADDITIONAL_LIBS))" PROOF_RTL="$(notdir $(RTL_FILES))" \
	$(TOOLS_DIR)/mutant_proofs/prove.sh $(MUTANT_PROOF_DIR) $(MUTANTS)
.DEFAULT_GOAL := $(default_goal)
