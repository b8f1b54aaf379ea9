# Fragment merging unit

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(PROJECT_DIR)/flow/config.mk
TOOLS_DIR := $(PROJECT_DIR)/tools
include $(TOOLS_DIR)/tools.mk

# Remove a stage's result when its recipe fails, so that the next run repeats it
.DELETE_ON_ERROR:

.PHONY: all synth floorplan global_place place ci-flow equivalence model clean FORCE
all: place

# Sources
RTL_ALL := $(wildcard $(PROJECT_DIR)/rtl/*.sv)
RTL_FILES ?= $(filter %_pkg.sv,$(RTL_ALL)) $(filter-out %_pkg.sv,$(RTL_ALL))
SDC_INPUTS = $(sort $(SDC_FILE) $(wildcard $(dir $(SDC_FILE))*.sdc))
SCAN_OUT_PORTS = $(SCAN_OUT_PORT)
RESET_PORTS = rst_n axi_aresetn

# Build folders
SYNTH_DIR = $(WORK_HOME)/synth
STAMP_DIR = $(WORK_HOME)/stamps
RESULTS_DIR = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)
REPORTS_DIR = $(WORK_HOME)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)
LOG_DIR = $(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)
IMAGE_DIR = $(WORK_HOME)/images

# Layout flow, with the router taking the flow's own scripts
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
	DONT_USE_CELLS="$(FLOW_DONT_USE_CELLS)" OPENROAD_EXE=$(OPENROAD_EXE)
TECH_LEF_FILE = $(firstword $(wildcard $(PLATFORM_DIR)/lef/asap7_tech_*.lef))
CELL_LEF_FILES = $(foreach vt,$(VT_TAGS),$(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_*.lef))
LEF_FILES = $(TECH_LEF_FILE) $(CELL_LEF_FILES) $(ADDITIONAL_LEFS)
PNR_RUN = LEF_FILES="$(LEF_FILES)" LIB_FILES="$(SLOW_LIB_FILES)" $(PNR_CMD)

# Write a stamp with the hash of a stage's inputs; its date moves only when the hash changes
define write_stamp
	@mkdir -p $(@D)
	@{ cat $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "Inputs of $(basename $(@F)) changed"; fi
endef

# Synthesis
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN_NAME).v
SYNTH_SETTINGS = $(SS_LIB_FILES) $(ADDITIONAL_LIBS) $(SYNTH_DONT_USE_CELLS) $(SYNTH_KEEP_CELLS) \
	$(CLOCK_GATE_CELL) $(SYNTH_CLOCK_GATE_MIN_BITS) $(RTL_FILES)

$(STAMP_DIR)/synth.sha: FORCE
	$(call write_stamp,$(RTL_FILES) $(SDC_INPUTS) $(TOOLS_DIR)/synth.tcl,$(SYNTH_SETTINGS))

$(SYNTH_NETLIST): $(STAMP_DIR)/synth.sha
	@echo "Synthesis of $(DESIGN_NAME) from $(words $(RTL_FILES)) files"
	@rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_RTL_FILES="$(RTL_FILES)" SYNTH_SDC_FILE=$(SDC_FILE) \
	SYNTH_LIB_FILES="$(SS_LIB_FILES)" SYNTH_MACRO_LIB_FILES="$(ADDITIONAL_LIBS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE_CELLS)" SYNTH_CLOCK_GATE=$(CLOCK_GATE_CELL) \
	TECH_LEF=$(TECH_LEF_FILE) SYNTH_LEF_FILES="$(CELL_LEF_FILES) $(ADDITIONAL_LEFS)" \
	$(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-040|SEQ-011" $(SYNTH_DIR)/synth.log || true

synth: $(SYNTH_NETLIST)

# Floorplan: macros, taps, power grid, pins and the scan swap
FLOORPLAN_HOOKS = $(addprefix $(PROJECT_DIR)/flow/,config.mk floorplan.tcl scan_swap.tcl macros.tcl taps.tcl pdn.tcl pins.tcl)

$(STAMP_DIR)/floorplan.sha: $(SYNTH_NETLIST) FORCE
	$(call write_stamp,$(SYNTH_NETLIST) $(SDC_INPUTS) $(FLOORPLAN_HOOKS) $(LEF_FILES),$(PLATFORM_DIR) $(FLOW_DONT_USE_CELLS))

$(RESULTS_DIR)/2_floorplan.odb: $(STAMP_DIR)/floorplan.sha
	@mkdir -p $(RESULTS_DIR)
	cp $(SYNTH_NETLIST) $(RESULTS_DIR)/1_2_yosys.v
	cp $(SDC_FILE) $(RESULTS_DIR)/1_2_yosys.sdc
	$(FLOW_MAKE) do-1_synth do-floorplan
	ODB_FILE=$@ DEF_FILE=$(RESULTS_DIR)/2_floorplan.def $(PNR_RUN) $(PROJECT_DIR)/flow/export.tcl

floorplan: $(RESULTS_DIR)/2_floorplan.odb

# Global placement and scan stitching
$(STAMP_DIR)/global_place.sha: $(STAMP_DIR)/floorplan.sha FORCE
	$(call write_stamp,$(STAMP_DIR)/floorplan.sha $(PROJECT_DIR)/flow/scan_stitch.tcl,)

$(RESULTS_DIR)/3_3_place_gp.odb: $(STAMP_DIR)/global_place.sha $(RESULTS_DIR)/2_floorplan.odb
	$(FLOW_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	ODB_FILE=$@ DEF_FILE=$(RESULTS_DIR)/3_3_place_gp.def VERILOG_FILE=$(RESULTS_DIR)/3_3_place_gp.v \
	$(PNR_RUN) $(PROJECT_DIR)/flow/export.tcl

global_place: $(RESULTS_DIR)/3_3_place_gp.odb

# Repair and detailed placement
$(RESULTS_DIR)/3_place.odb: $(RESULTS_DIR)/3_3_place_gp.odb
	$(FLOW_MAKE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	ODB_FILE=$@ DEF_FILE=$(RESULTS_DIR)/3_place.def $(PNR_RUN) $(PROJECT_DIR)/flow/export.tcl

$(REPORTS_DIR)/place_summary.txt: $(RESULTS_DIR)/3_place.odb
	ODB_FILE=$< SDC_FILE=$(RESULTS_DIR)/3_place.sdc SUMMARY_FILE=$@ $(PNR_RUN) $(PROJECT_DIR)/flow/report_place.tcl
	@mkdir -p $(IMAGE_DIR)
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(LEF_FILES)" DEF_FILE=$(RESULTS_DIR)/3_place.def IMAGE_PREFIX=$(IMAGE_DIR)/3_place \
	openroad -exit -no_init $(PROJECT_DIR)/flow/save_images.tcl

place: $(REPORTS_DIR)/place_summary.txt
	@cat $<

# Continuous integration: the flow through global placement, its checks, equivalence and early sign-off
ci-flow: global_place
	ODB_FILE=$(RESULTS_DIR)/3_3_place_gp.odb SDC_FILE=$(RESULTS_DIR)/2_floorplan.sdc LOG_DIR=$(LOG_DIR) CELLS_LEGAL=0 \
	$(PNR_RUN) $(PROJECT_DIR)/flow/check_design.tcl
	LEF_FILES="$(LEF_FILES)" FLOORPLAN_DEF=$(RESULTS_DIR)/2_floorplan.def PLACED_DEF=$(RESULTS_DIR)/3_3_place_gp.def \
	$(PNR_CMD) $(PROJECT_DIR)/scripts/check_floorplan.tcl
	$(MAKE) --no-print-directory equivalence NETLIST=$(RESULTS_DIR)/3_3_place_gp.v
	signoff run signoff/$(DESIGN_NAME).toml --early $(RESULTS_DIR)/3_3_place_gp.def

# Equivalence of a netlist to the RTL, in a real folder with the inputs one level below
EQUIV_DIR = $(realpath $(WORK_HOME))/equivalence
EQUIV_LIBS = $(realpath $(SS_LIB_FILES) $(ADDITIONAL_LIBS))
equivalence:
	@test -f "$(NETLIST)" || { echo "No netlist to compare: $(NETLIST)"; exit 1; }
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	cp $(NETLIST) $(EQUIV_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/hints $(EQUIV_DIR)/in/hints
	$(SYNTH_REF_CMD) -o $(EQUIV_DIR)/in/reference.v $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1 \
		|| { tail $(EQUIV_DIR)/reference.log; exit 1; }
	sed -e 's|@TOP@|$(DESIGN_NAME)|g' -e "s|@LIBS@|$(foreach lib,$(EQUIV_LIBS),'$(lib)',)|" -e 's|,]|]|' \
		-e "s|@CLOCKS@|'clk'|" -e 's|@SCAN_ENABLE@|$(SCAN_ENABLE_PORT)|' -e 's|@THREADS@|$(NUM_CORES)|' \
		-e 's|@RESETS@|$(foreach reset,$(RESET_PORTS),$(reset): 0,)|' -e 's|,}|}|' \
		$(TOOLS_DIR)/equivalence.yaml > $(EQUIV_DIR)/job.yaml
	@echo "Equivalence of $(notdir $(NETLIST)) to the RTL"
	cd $(EQUIV_DIR) && $(EQUIV_CMD) job.yaml > equivalence.log 2>&1; status=$$?; tail -5 equivalence.log; exit $$status

model:
	$(MAKE) -C model

clean:
	rm -rf $(WORK_HOME)

FORCE:
