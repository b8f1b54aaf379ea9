# Fragment merging unit

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(PROJECT_DIR)/flow/config.mk
TOOLS_DIR := $(PROJECT_DIR)/tools
include $(TOOLS_DIR)/tools.mk
include $(PROJECT_DIR)/formal/formal.mk

# Remove a stage's result when its recipe fails, so that the next run repeats it
.DELETE_ON_ERROR:

.PHONY: all platform synth floorplan global_place place cts grt route gds spare-cells elapsed utilization vt_mix straps \
	clocks power_sources views signoff ci-flow lane-trial equivalence model clean FORCE test-tech ci readme-image macro-power-views test-scripts ir-map feed-currents stage-power power-breakdown power-map stage-ir test-floorplan
all: place

# Sources
RTL_ALL := $(wildcard $(PROJECT_DIR)/rtl/*.sv)
RTL_FILES ?= $(filter %_pkg.sv,$(RTL_ALL)) $(filter-out %_pkg.sv,$(RTL_ALL))
SDC_INPUTS = $(sort $(SDC_FILE) $(wildcard $(dir $(SDC_FILE))*.sdc) $(PROJECT_DIR)/constraints/fmu_common.sdc)
SCAN_OUT_PORTS = $(SCAN_OUT_PORT)
RESET_PORTS = rst_n axi_aresetn

# Macro views for power, the kit's Liberty without its placeholder internal power. Defined before
# the rules that name them, since make expands a rule's prerequisites as it reads the rule
MACRO_POWER_DIR = $(PROJECT_DIR)/build/macro_power
MACRO_POWER_VIEWS = $(foreach macro,$(MACRO_NAMES),$(MACRO_POWER_DIR)/$(macro).lib)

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

# Seven-layer platform, derived from the installed kit
# The derived technology LEF stands for the whole set-up: the set-up's config.mk is a link into
# the kit, whose old date would make every call derive it again
PLATFORM_CONFIG = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

$(PLATFORM_CONFIG): $(PROJECT_DIR)/scripts/derive_tech.tcl
	tclsh $(PROJECT_DIR)/scripts/derive_tech.tcl $(PLATFORM_DIR)
	@test -f $(PLATFORM_DIR)/config.mk || { echo "No platform set-up in $(PLATFORM_DIR)"; exit 1; }

platform: $(PLATFORM_CONFIG)

# Synthesis
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN_NAME).v
SYNTH_SETTINGS = $(SS_LIB_FILES) $(ADDITIONAL_LIBS) $(SYNTH_DONT_USE_CELLS) $(SYNTH_KEEP_CELLS) \
	$(CLOCK_GATE_CELL) $(SYNTH_CLOCK_GATE_MIN_BITS) $(SYNTH_CLOCK_GATE_MAX_BITS) $(RTL_FILES)

$(STAMP_DIR)/synth.sha: FORCE | $(PLATFORM_CONFIG)
	$(call write_stamp,$(RTL_FILES) $(SDC_INPUTS) $(TOOLS_DIR)/synth.tcl,$(SYNTH_SETTINGS))

$(SYNTH_NETLIST): $(STAMP_DIR)/synth.sha
	@echo "Synthesis of $(DESIGN_NAME) from $(words $(RTL_FILES)) files"
	@rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_RTL_FILES="$(RTL_FILES)" $(SYNTH_ENV) \
	$(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-040|SEQ-011" $(SYNTH_DIR)/synth.log || true

synth: $(SYNTH_NETLIST)

SYNTH_ENV = SYNTH_SDC_FILE=$(SDC_FILE) SYNTH_CONSTRAINTS_DIR=$(PROJECT_DIR)/constraints SYNTH_LIB_FILES="$(SS_LIB_FILES)" SYNTH_MACRO_LIB_FILES="$(ADDITIONAL_LIBS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE_CELLS)" SYNTH_CLOCK_GATE=$(CLOCK_GATE_CELL) \
	TECH_LEF=$(TECH_LEF_FILE) SYNTH_LEF_FILES="$(CELL_LEF_FILES) $(ADDITIONAL_LEFS)"

# Trial synthesis at another lane count, with every module kept so that cells can be counted by module
TRIAL_LANES ?= 2
TRIAL_DIR = $(WORK_HOME)/trial/lanes$(TRIAL_LANES)

lane-trial: $(PLATFORM_CONFIG)
	@rm -rf $(TRIAL_DIR) && mkdir -p $(TRIAL_DIR)/rtl
	cp $(RTL_FILES) $(TRIAL_DIR)/rtl/
	sed -i 's/localparam int LANES = [0-9]*;/localparam int LANES = $(TRIAL_LANES);/' $(TRIAL_DIR)/rtl/fmu_pkg.sv
	@grep -q "LANES = $(TRIAL_LANES);" $(TRIAL_DIR)/rtl/fmu_pkg.sv || { echo "No LANES setting in fmu_pkg.sv"; exit 1; }
	SYNTH_DIR=$(TRIAL_DIR) SYNTH_RTL_FILES="$(addprefix $(TRIAL_DIR)/rtl/,$(notdir $(RTL_FILES)))" SYNTH_COUNT_BY_MODULE=1 \
	$(SYNTH_ENV) $(SYNTH_CMD) > $(TRIAL_DIR)/synth.log 2>&1 || { tail -20 $(TRIAL_DIR)/synth.log; exit 1; }
	@echo "Trial synthesis at $(TRIAL_LANES) lanes: $(TRIAL_DIR)/cell_usage.txt"

# Floorplan: macros, taps, power grid, pins and the scan swap
FLOORPLAN_HOOKS = $(addprefix $(PROJECT_DIR)/flow/,config.mk repair_settings.tcl floorplan.tcl scan_swap.tcl gate_vt.tcl macros.tcl taps.tcl pdn.tcl \
	post_pdn.tcl pdn_rail_stacks.tcl pdn_macro_edges.tcl pdn_via_pads.tcl pins.tcl place_sparse.tcl)

$(STAMP_DIR)/floorplan.sha: $(SYNTH_NETLIST) FORCE
	$(call write_stamp,$(SYNTH_NETLIST) $(SDC_INPUTS) $(FLOORPLAN_HOOKS) $(LEF_FILES),$(PLATFORM_DIR) $(FLOW_DONT_USE_CELLS) $(PLACE_SPARSE_DENSITY) $(REPAIR_OPT_CONFIG) $(SETUP_SLACK_MARGIN))

$(RESULTS_DIR)/2_floorplan.odb: $(STAMP_DIR)/floorplan.sha
	@mkdir -p $(RESULTS_DIR)
	cp $(SYNTH_NETLIST) $(RESULTS_DIR)/1_2_yosys.v
	cp $(SDC_FILE) $(RESULTS_DIR)/1_2_yosys.sdc
	$(FLOW_MAKE) do-1_synth do-floorplan
	ODB_FILE=$@ DEF_FILE=$(RESULTS_DIR)/2_floorplan.def $(PNR_RUN) $(PROJECT_DIR)/flow/export.tcl

floorplan: $(RESULTS_DIR)/2_floorplan.odb

# Global placement, spare cells and scan stitching
GLOBAL_PLACE_HOOKS = $(addprefix $(PROJECT_DIR)/flow/,post_global_place.tcl spares.tcl scan_stitch.tcl)
SPARE_SETTINGS = $(SPARE_PITCH) $(SPARE_CELLS) $(SPARE_TIE_CELL)

$(STAMP_DIR)/global_place.sha: $(STAMP_DIR)/floorplan.sha FORCE
	$(call write_stamp,$(STAMP_DIR)/floorplan.sha $(GLOBAL_PLACE_HOOKS),$(SPARE_SETTINGS))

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

# Pictures of a stage's DEF
define save_images
	@mkdir -p $(IMAGE_DIR)
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(LEF_FILES)" DEF_FILE=$(1) IMAGE_PREFIX=$(IMAGE_DIR)/$(2) ROUTE_CONGESTION=1 \
	openroad -exit -no_init $(PROJECT_DIR)/flow/save_images.tcl > $(LOG_DIR)/images_$(2).log 2>&1 \
		|| { tail $(LOG_DIR)/images_$(2).log; exit 1; }
endef

# Clock tree, with setup and hold repair behind it
CTS_HOOKS = $(addprefix $(PROJECT_DIR)/flow/,pre_cts.tcl post_cts.tcl)

$(STAMP_DIR)/cts.sha: $(STAMP_DIR)/global_place.sha FORCE
	$(call write_stamp,$(STAMP_DIR)/global_place.sha $(CTS_HOOKS) $(TOOLS_DIR)/tools.mk,$(CTS_ARGS))

$(RESULTS_DIR)/4_cts.odb: $(STAMP_DIR)/cts.sha $(RESULTS_DIR)/3_place.odb
	$(FLOW_MAKE) do-4_1_cts do-4_cts
	ODB_FILE=$@ DEF_FILE=$(RESULTS_DIR)/4_cts.def $(PNR_RUN) $(PROJECT_DIR)/flow/export.tcl

# Insertion delay and skew by domain, one session for each corner: database, constraints, SPEF, report.
# The functional constraints are read as sign-off reads them, with the port delays of each corner
CLOCK_CONSTRAINTS = $(CONSTRAINTS_DIR)/$(DESIGN_NAME)_func.sdc

define clock_report
	@rm -f $(4)
	@status=0; for corner in SS TT FF; do \
	  case $$corner in SS) libs="$(SLOW_LIB_FILES)" ;; TT) libs="$(TT_LIB_FILES) $(ADDITIONAL_LIBS)" ;; FF) libs="$(FAST_LIB_FILES)" ;; esac; \
	  CORNER=$$corner LIB_FILES="$$libs" ODB_FILE=$(1) SDC_FILE=$(2) SPEF_FILE=$(3) REPORT_FILE=$(4) \
	  $(PNR_CMD) $(PROJECT_DIR)/scripts/clock_report.tcl > $(4).$$corner.log 2>&1 || status=1; \
	  grep -E "^  |FAIL|Clock report" $(4).$$corner.log; \
	done; exit $$status
endef

$(REPORTS_DIR)/4_cts_clocks.txt: $(RESULTS_DIR)/4_cts.odb $(PROJECT_DIR)/scripts/clock_report.tcl
	$(call clock_report,$<,$(CLOCK_CONSTRAINTS),,$@)

cts: $(REPORTS_DIR)/4_cts_clocks.txt
	@cat $<

# Global route, judged with no overflow before detailed routing
$(STAMP_DIR)/grt.sha: $(STAMP_DIR)/cts.sha FORCE
	$(call write_stamp,$(STAMP_DIR)/cts.sha $(PROJECT_DIR)/flow/pre_grt.tcl,$(GRT_LAYER_ADJUSTMENTS))

$(RESULTS_DIR)/5_1_grt.odb: $(STAMP_DIR)/grt.sha $(RESULTS_DIR)/4_cts.odb
	@rm -f $(REPORTS_DIR)/congestion*.rpt
	$(FLOW_MAKE) do-5_1_grt
	ODB_FILE=$@ DEF_FILE=$(RESULTS_DIR)/5_1_grt.def $(PNR_RUN) $(PROJECT_DIR)/flow/export.tcl
	$(call save_images,$(RESULTS_DIR)/5_1_grt.def,5_1_grt)

# Judge the global route by the gcell edges over their adjusted capacity once repair is done. The
# router writes no congestion report when no edge is over, so a missing report counts as none only
# where the log shows that the last route asked for it
GRT_CONGESTION = $(REPORTS_DIR)/congestion_post_recover_power.rpt

$(REPORTS_DIR)/5_1_grt_overflow.txt: $(RESULTS_DIR)/5_1_grt.odb
	@grep -q -- "-congestion_report_file $(GRT_CONGESTION)" $(LOG_DIR)/5_1_grt.log \
		|| { echo "Global route never asked for $(GRT_CONGESTION)"; exit 1; }
	@grep -A12 "Final congestion report" $(LOG_DIR)/5_1_grt.log | tail -11 > $@.new
	@edges=$$(cat $(GRT_CONGESTION) 2>/dev/null | grep -c "violation type"); \
	echo "Global route: $$edges gcell edges over the adjusted capacity after repair, $(GRT_MAX_OVERFLOW) allowed" >> $@.new; \
	cat $@.new; \
	if [ $$edges -gt $(GRT_MAX_OVERFLOW) ]; then rm -f $@.new; exit 1; fi
	@mv $@.new $@

grt: $(REPORTS_DIR)/5_1_grt_overflow.txt

# Detailed route and fill cells
$(RESULTS_DIR)/5_3_fillcell.odb: $(RESULTS_DIR)/5_1_grt.odb $(REPORTS_DIR)/5_1_grt_overflow.txt
	$(FLOW_MAKE) do-5_2_route do-5_3_fillcell

# Hold ECO on the routed database: delay cells on the pins that still lie under the ECO's hold
# margin in a mode or corner of sign-off, then an incremental route. Its report lists each cell
# that it inserted
ECO_HOOKS = $(addprefix $(PROJECT_DIR)/flow/,eco_hold.tcl pre_grt.tcl)
ECO_SETTINGS = $(ECO_MODES) $(ECO_DELAY_CELLS) $(ECO_MAX_CELLS_PER_PIN) $(HOLD_SLACK_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_SETUP_MARGIN) $(SETUP_SLACK_MARGIN)

$(STAMP_DIR)/hold_eco.sha: $(STAMP_DIR)/grt.sha FORCE
	$(call write_stamp,$(STAMP_DIR)/grt.sha $(ECO_HOOKS) $(SDC_INPUTS),$(ECO_SETTINGS))

$(RESULTS_DIR)/5_4_hold_eco.odb: $(STAMP_DIR)/hold_eco.sha $(RESULTS_DIR)/5_3_fillcell.odb
	$(FLOW_MAKE) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_hold_eco
	@test -f $@ || { echo "Hold ECO wrote no database"; exit 1; }
	@grep -E "^(before|after) |inserted" $(REPORTS_DIR)/5_4_hold_eco.rpt

# Routed database, with the edits of the ECO
$(RESULTS_DIR)/5_route.odb: $(RESULTS_DIR)/5_4_hold_eco.odb
	cp $< $@
	$(FLOW_MAKE) do-5_route.sdc
	ODB_FILE=$@ DEF_FILE=$(RESULTS_DIR)/5_route.def $(PNR_RUN) $(PROJECT_DIR)/flow/export.tcl

route: $(RESULTS_DIR)/5_route.odb

# Final database, DEF, netlist and parasitics, then the GDS merged on the seven-layer set-up
$(RESULTS_DIR)/6_final.def: $(RESULTS_DIR)/5_route.odb
	$(FLOW_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(call save_images,$@,6_final)

$(RESULTS_DIR)/6_final.gds: $(RESULTS_DIR)/6_final.def
	$(FLOW_MAKE) do-gds

# Places of the spare cells in the final layout, which sign-off holds to the committed copy
SPARE_LIST = $(RESULTS_DIR)/6_final_spare_cells.tsv

$(SPARE_LIST): $(RESULTS_DIR)/6_final.def $(PROJECT_DIR)/scripts/spare_cells.tcl
	ODB_FILE=$(RESULTS_DIR)/6_final.odb SPARE_LIST=$@ $(PNR_RUN) $(PROJECT_DIR)/scripts/spare_cells.tcl

spare-cells: $(SPARE_LIST)

gds: $(RESULTS_DIR)/6_final.gds $(SPARE_LIST)

# Run time of each stage
elapsed:
	@$(FLOW_MAKE) elapsed

# Checks of the final layout that sign-off does not make
FINAL_DEF = $(RESULTS_DIR)/6_final.def

utilization vt_mix: $(FINAL_DEF)
	LEF_FILES="$(LEF_FILES)" DEF_FILE=$(FINAL_DEF) $(PNR_CMD) $(PROJECT_DIR)/scripts/check_cells.tcl

straps: $(FINAL_DEF)
	LEF_FILES="$(LEF_FILES)" DEF_FILE=$(FINAL_DEF) $(PNR_CMD) $(PROJECT_DIR)/scripts/check_straps.tcl
	ODB_FILE=$(RESULTS_DIR)/6_final.odb SDC_FILE=$(RESULTS_DIR)/6_final.sdc LOG_DIR=$(LOG_DIR) CELLS_LEGAL=1 \
	$(PNR_RUN) $(PROJECT_DIR)/flow/check_design.tcl

$(REPORTS_DIR)/6_final_clocks.txt: $(FINAL_DEF) $(PROJECT_DIR)/scripts/clock_report.tcl
	$(call clock_report,$(RESULTS_DIR)/6_final.odb,$(CLOCK_CONSTRAINTS),$(RESULTS_DIR)/6_final.spef,$@)

clocks: $(REPORTS_DIR)/6_final_clocks.txt
	@cat $<

# Feed points for the drop analysis, from the bump plan
POWER_SOURCES = $(PROJECT_DIR)/signoff/$(LEVEL).power.toml

$(POWER_SOURCES): $(FINAL_DEF) $(PROJECT_DIR)/scripts/power_sources.tcl
	LEF_FILES="$(LEF_FILES)" DEF_FILE=$(FINAL_DEF) OUT_FILE=$@ $(PNR_CMD) $(PROJECT_DIR)/scripts/power_sources.tcl

power_sources: $(POWER_SOURCES)

# Hand-off views, from the final routed database with its ECO stages. Every input is a variable,
# so that the views can also be written from another run's results
VIEWS_RESULTS ?= $(RESULTS_DIR)
VIEWS_ODB ?= $(VIEWS_RESULTS)/6_final.odb
VIEWS_DEF ?= $(VIEWS_RESULTS)/6_final.def
VIEWS_NETLIST ?= $(VIEWS_RESULTS)/6_final.v
VIEWS_GDS ?= $(VIEWS_RESULTS)/6_final.gds
VIEWS_DIR ?= $(PROJECT_DIR)/build/views$(GRADE_SUFFIX)
VIEWS_WORK ?= $(PROJECT_DIR)/build/views_work$(GRADE_SUFFIX)
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift
VIEW_INTERFACES = rast_ disp_ axi_ rst_n
VIEW_MODEL_SDC = $(VIEWS_WORK)/$(DESIGN_NAME)_func_model.sdc
VIEW_TOP_LAYER = $(MAX_ROUTING_LAYER)
VIEW_SUPPLY_LAYER = M7
VIEW_LIBS = case $$corner in SS) libs="$(SLOW_LIB_FILES)" ;; TT) libs="$(TT_LIB_FILES) $(ADDITIONAL_LIBS)" ;; \
	FF) libs="$(FAST_LIB_FILES)" ;; esac
VIEWS_RUN = ODB_FILE=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) $(PNR_CMD) $(PROJECT_DIR)/flow/views.tcl

.PHONY: views check-views compare-views test-views

# The constraints of each mode are written flat, and the timing models come from the functional
# ones without driving cells, which would count the clock port's driver into every arc
views: $(VIEWS_GDS)
	@rm -rf $(VIEWS_DIR) $(VIEWS_WORK) && mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	@echo "Views of $(VIEWS_ODB) into $(VIEWS_DIR)"
	@for mode in $(VIEW_MODES); do \
	  VIEW=sdc MODE=$$mode SDC_FILE=$(CONSTRAINTS_DIR)/$(DESIGN_NAME)_$$mode.sdc LIB_FILES="$(SLOW_LIB_FILES)" \
	  $(VIEWS_RUN) > $(VIEWS_WORK)/sdc_$$mode.log 2>&1 || { tail $(VIEWS_WORK)/sdc_$$mode.log; exit 1; }; \
	  grep "^Views" $(VIEWS_WORK)/sdc_$$mode.log; \
	done
	@if grep -nE "^[[:space:]]*source|/opt/|at_mean_arrival|mean_clock_arrival" $(VIEWS_DIR)/*.sdc; then \
	  echo "Views: FAIL, the constraints above are not flat"; exit 1; fi
	sed '/^set_driving_cell/d' $(VIEWS_DIR)/$(DESIGN_NAME)_func.sdc | cat - $(PROJECT_DIR)/constraints/views/$(DESIGN_NAME)_model.sdc > $(VIEW_MODEL_SDC)
	@VIEW=lef LIB_FILES="$(SLOW_LIB_FILES)" READBACK_SDC=$(VIEWS_DIR)/$(DESIGN_NAME)_shift.sdc \
	  $(VIEWS_RUN) > $(VIEWS_WORK)/lef.log 2>&1 || { tail $(VIEWS_WORK)/lef.log; exit 1; }
	@grep "^Views" $(VIEWS_WORK)/lef.log
	@for corner in $(VIEW_CORNERS); do \
	  $(VIEW_LIBS); \
	  VIEW=model CORNER=$$corner LIB_FILES="$$libs" SDC_FILE=$(VIEW_MODEL_SDC) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  $(VIEWS_RUN) > $(VIEWS_WORK)/model_$$corner.log 2>&1 || { tail $(VIEWS_WORK)/model_$$corner.log; exit 1; }; \
	  grep "^Views" $(VIEWS_WORK)/model_$$corner.log; \
	done
	cp $(VIEWS_NETLIST) $(VIEWS_DIR)/$(DESIGN_NAME).v
	cp $(VIEWS_GDS) $(VIEWS_DIR)/$(DESIGN_NAME).gds
	@$(MAKE) --no-print-directory check-views
	@ls $(VIEWS_DIR)

# Checks of the views: layers of the GDS, the abstract read back and placed, each model against the block
check-views: compare-views
	python3 $(PROJECT_DIR)/scripts/check_gds_layers.py $(VIEWS_DIR)/$(DESIGN_NAME).gds \
	  $(PLATFORM_DIR)/KLayout $(wildcard $(FLOW_HOME)/platforms/asap7/KLayout)
	@$(VIEW_ABSTRACT_ENV) ABSTRACT_LEF=$(VIEWS_DIR)/$(DESIGN_NAME).lef \
	  $(PNR_CMD) $(PROJECT_DIR)/scripts/check_abstract.tcl > $(VIEWS_WORK)/check_abstract.log 2>&1; status=$$?; \
	  grep "^Abstract" $(VIEWS_WORK)/check_abstract.log; exit $$status

VIEW_ABSTRACT_ENV = LEF_FILES="$(TECH_LEF_FILE) $(CELL_LEF_FILES)" DEF_FILE=$(VIEWS_DEF) NETLIST=$(VIEWS_NETLIST) WORK_DIR=$(VIEWS_WORK) \
	WEST_PIN_PREFIXES="$(WEST_PIN_PREFIXES)" EAST_PIN_PREFIXES="$(EAST_PIN_PREFIXES)" \
	SOUTH_PIN_PREFIXES="$(SOUTH_PIN_PREFIXES)" PIN_LAYERS_EAST_WEST="$(PIN_LAYERS_EAST_WEST)" \
	PIN_LAYERS_SOUTH="$(PIN_LAYERS_SOUTH)" SUPPLY_LAYER=$(VIEW_SUPPLY_LAYER) TOP_LAYER=$(VIEW_TOP_LAYER)
VIEW_COMPARE_ENV = ODB_FILE=$(VIEWS_ODB) SDC_FILE=$(VIEW_MODEL_SDC) INTERFACES="$(VIEW_INTERFACES)" CLOCK_PORT=clk

compare-views:
	@status=0; for corner in $(VIEW_CORNERS); do \
	  $(VIEW_LIBS); \
	  CORNER=$$corner LIB_FILES="$$libs" SPEF_FILE=$(VIEWS_DIR)/$(DESIGN_NAME)_$$corner.spef \
	  MODEL_FILE=$(VIEWS_DIR)/$(DESIGN_NAME)_$$corner.lib $(VIEW_COMPARE_ENV) \
	  $(PNR_CMD) $(PROJECT_DIR)/scripts/compare_views.tcl > $(VIEWS_WORK)/compare_$$corner.log 2>&1 || status=1; \
	  grep -E "^Compare|^Error" $(VIEWS_WORK)/compare_$$corner.log; \
	done; exit $$status

# Each view check on its bad input, which it must fail for the reason that the input carries
VIEW_CASES = $(PROJECT_DIR)/tests/cases
test-views:
	@test -f $(VIEWS_DIR)/$(DESIGN_NAME)_SS.lib || { echo "No views in $(VIEWS_DIR): run make views first"; exit 1; }
	@mkdir -p $(VIEWS_WORK)/cases
	@if python3 $(PROJECT_DIR)/scripts/check_gds_layers.py $(VIEW_CASES)/gds_m8_strap.gds $(PLATFORM_DIR)/KLayout \
	  > $(VIEWS_WORK)/cases/gds.log 2>&1; then echo "Bad input gds_m8_strap.gds was not found"; exit 1; fi; \
	grep -q "FAIL, shapes on 80/0" $(VIEWS_WORK)/cases/gds.log \
	  || { cat $(VIEWS_WORK)/cases/gds.log; echo "Bad input gds_m8_strap.gds failed for another reason"; exit 1; }; \
	echo "Bad input gds_m8_strap.gds found"
	@sed -f $(VIEW_CASES)/abstract_rast_valid_m5.sed $(VIEWS_DIR)/$(DESIGN_NAME).lef > $(VIEWS_WORK)/cases/abstract.lef
	@if $(VIEW_ABSTRACT_ENV) ABSTRACT_LEF=$(VIEWS_WORK)/cases/abstract.lef $(PNR_CMD) $(PROJECT_DIR)/scripts/check_abstract.tcl \
	  > $(VIEWS_WORK)/cases/abstract.log 2>&1; then echo "Bad input abstract_rast_valid_m5.sed was not found"; exit 1; fi; \
	grep "^Abstract: FAIL" $(VIEWS_WORK)/cases/abstract.log; \
	grep -q "^Abstract: FAIL, rast_valid is on M5" $(VIEWS_WORK)/cases/abstract.log \
	  || { echo "Bad input abstract_rast_valid_m5.sed failed for another reason"; exit 1; }; \
	echo "Bad input abstract_rast_valid_m5.sed found"
	@awk -f $(VIEW_CASES)/model_clock_driver.awk $(VIEWS_DIR)/$(DESIGN_NAME)_SS.lib > $(VIEWS_WORK)/cases/model_SS.lib
	@if CORNER=SS LIB_FILES="$(SLOW_LIB_FILES)" SPEF_FILE=$(VIEWS_DIR)/$(DESIGN_NAME)_SS.spef \
	  MODEL_FILE=$(VIEWS_WORK)/cases/model_SS.lib $(VIEW_COMPARE_ENV) $(PNR_CMD) $(PROJECT_DIR)/scripts/compare_views.tcl \
	  > $(VIEWS_WORK)/cases/compare.log 2>&1; then echo "Bad input model_clock_driver.awk was not found"; exit 1; fi; \
	grep -E "^Compare: .*FAIL" $(VIEWS_WORK)/cases/compare.log; \
	grep -qE "^Compare: SS rast_ +setup .*FAIL$$" $(VIEWS_WORK)/cases/compare.log \
	  || { echo "Bad input model_clock_driver.awk failed for another reason"; exit 1; }; \
	echo "Bad input model_clock_driver.awk found"

# Sign-off of both levels, the 880 MHz grade (fmu) and then the 1.0 GHz grade (fmu_fast), each by
# the whole run of the sign-off command and the checks of this project. The second make starts
# from the grade's own folders, so the exported settings of the first are dropped
.PHONY: signoff-level
signoff:
	@status=0; \
	env -u GRADE -u WORK_HOME -u SDC_FILE $(MAKE) --no-print-directory GRADE= signoff-level || status=1; \
	env -u GRADE -u WORK_HOME -u SDC_FILE $(MAKE) --no-print-directory GRADE=fast signoff-level || status=1; \
	exit $$status

signoff-level: $(RESULTS_DIR)/6_final.gds $(SPARE_LIST) $(POWER_SOURCES) $(MACRO_POWER_VIEWS)
	@echo "Sign-off of level $(LEVEL) from $(WORK_HOME)"
	@status=0; \
	signoff run signoff/$(LEVEL).toml || status=1; \
	$(MAKE) --no-print-directory utilization straps clocks scan-shift reset-xcheck || status=1; \
	exit $$status

# Continuous integration: the flow through global placement, its checks, equivalence and early sign-off
ci-flow: global_place $(MACRO_POWER_VIEWS)
	ODB_FILE=$(RESULTS_DIR)/3_3_place_gp.odb SDC_FILE=$(RESULTS_DIR)/2_floorplan.sdc LOG_DIR=$(LOG_DIR) CELLS_LEGAL=0 \
	$(PNR_RUN) $(PROJECT_DIR)/flow/check_design.tcl
	LEF_FILES="$(LEF_FILES)" FLOORPLAN_DEF=$(RESULTS_DIR)/2_floorplan.def PLACED_DEF=$(RESULTS_DIR)/3_3_place_gp.def \
	$(PNR_CMD) $(PROJECT_DIR)/scripts/check_floorplan.tcl
	$(MAKE) --no-print-directory equivalence NETLIST=$(RESULTS_DIR)/3_3_place_gp.v
	signoff run signoff/$(LEVEL).toml --early $(RESULTS_DIR)/3_3_place_gp.def

# The floorplan check on its bad inputs, each of which it must fail for the reason that the input
# carries: a floorplan far off every target, the floorplan without its taps (a start below the
# range), and a spare flop stitched into a chain
FLOORPLAN_CHECK_RUN = LEF_FILES="$(LEF_FILES)" PLACED_DEF=$(RESULTS_DIR)/3_3_place_gp.def $(PNR_CMD) $(PROJECT_DIR)/scripts/check_floorplan.tcl
FLOORPLAN_CASES_DIR = $(WORK_HOME)/floorplan_cases

test-floorplan: $(RESULTS_DIR)/3_3_place_gp.odb
	@mkdir -p $(FLOORPLAN_CASES_DIR)
	@if FLOORPLAN_DEF=$(PROJECT_DIR)/tests/cases/floorplan_bad.def $(FLOORPLAN_CHECK_RUN) > $(FLOORPLAN_CASES_DIR)/bad.log 2>&1; then \
	  echo "Bad input floorplan_bad.def was not found"; exit 1; fi; \
	grep -q "^FAIL: utilization .* outside" $(FLOORPLAN_CASES_DIR)/bad.log \
	  || { grep "^FAIL" $(FLOORPLAN_CASES_DIR)/bad.log; echo "Bad input floorplan_bad.def failed for another reason"; exit 1; }; \
	echo "Bad input floorplan_bad.def found"
	@sed -f $(PROJECT_DIR)/tests/cases/floorplan_without_taps.sed $(RESULTS_DIR)/2_floorplan.def > $(FLOORPLAN_CASES_DIR)/no_taps.def
	@if FLOORPLAN_DEF=$(FLOORPLAN_CASES_DIR)/no_taps.def $(FLOORPLAN_CHECK_RUN) > $(FLOORPLAN_CASES_DIR)/no_taps.log 2>&1; then \
	  echo "Bad input floorplan_without_taps.sed was not found"; exit 1; fi; \
	grep "^FAIL" $(FLOORPLAN_CASES_DIR)/no_taps.log; \
	grep -q "^FAIL: utilization .* outside" $(FLOORPLAN_CASES_DIR)/no_taps.log \
	  || { echo "Bad input floorplan_without_taps.sed failed for another reason"; exit 1; }; \
	echo "Bad input floorplan_without_taps.sed found"
	@if FLOORPLAN_DEF=$(RESULTS_DIR)/2_floorplan.def CHECK_CASE=$(PROJECT_DIR)/tests/cases/spare_flop_chained.tcl $(FLOORPLAN_CHECK_RUN) \
	  > $(FLOORPLAN_CASES_DIR)/chained.log 2>&1; then echo "Bad input spare_flop_chained.tcl was not found"; exit 1; fi; \
	grep "^FAIL" $(FLOORPLAN_CASES_DIR)/chained.log; \
	grep -q "takes the spare flop" $(FLOORPLAN_CASES_DIR)/chained.log \
	  || { echo "Bad input spare_flop_chained.tcl failed for another reason"; exit 1; }; \
	echo "Bad input spare_flop_chained.tcl found"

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

# Tests of the technology derivation: the derived set-up, then each bad input, which must fail
test-tech:
	tclsh $(PROJECT_DIR)/tests/test_derive_tech.tcl
	@for case in $(PROJECT_DIR)/tests/cases/*.tcl; do \
	  if tclsh $(PROJECT_DIR)/tests/test_derive_tech.tcl --case $$case > /dev/null 2>&1; then \
	    echo "Bad input $$(basename $$case) was not found"; exit 1; \
	  else echo "Bad input $$(basename $$case) found"; fi; \
	done

# Continuous integration, as the README gives it
ci:
	$(PROJECT_DIR)/scripts/ci.sh

# Small picture of the final layout for the README
README_IMAGE = $(PROJECT_DIR)/doc/images/fmu$(GRADE_SUFFIX)_layout.png
readme-image: $(FINAL_DEF)
	@mkdir -p $(dir $(README_IMAGE))
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(LEF_FILES)" DEF_FILE=$(FINAL_DEF) IMAGE_FILE=$(README_IMAGE) IMAGE_PIXELS=600 \
	openroad -exit -no_init $(PROJECT_DIR)/flow/readme_image.tcl

# Macro views for power: the rule stands below, with the other set-up rules
$(MACRO_POWER_DIR)/%.lib: $(PROJECT_DIR)/scripts/macro_power_views.tcl $(PLATFORM_CONFIG)
	tclsh $(PROJECT_DIR)/scripts/macro_power_views.tcl $(PLATFORM_DIR)/lib/NLDM/$*.lib $@

macro-power-views: $(MACRO_POWER_VIEWS)

# Tests of the project's own scripts on bad inputs, each of which must fail
test-scripts:
	@if tclsh $(PROJECT_DIR)/scripts/macro_power_views.tcl $(PROJECT_DIR)/tests/cases/macro_power_bad.lib \
	  $(PROJECT_DIR)/build/tests/macro_power_bad.lib > /dev/null 2>&1; then \
	  echo "Bad input macro_power_bad.lib was not found"; exit 1; else echo "Bad input macro_power_bad.lib found"; fi
	@mkdir -p $(PROJECT_DIR)/build/tests
	@if python3 $(PROJECT_DIR)/scripts/ir_map.py $(PROJECT_DIR)/tests/cases/ir_voltage_bad > $(PROJECT_DIR)/build/tests/ir_map.log 2>&1; then \
	  echo "Bad input ir_voltage_bad was not found"; exit 1; fi; \
	grep -q "VDD.voltage.csv line 3 does not parse" $(PROJECT_DIR)/build/tests/ir_map.log \
	  || { cat $(PROJECT_DIR)/build/tests/ir_map.log; echo "Bad input ir_voltage_bad failed for another reason"; exit 1; }; \
	echo "Bad input ir_voltage_bad found"
	@if python3 $(PROJECT_DIR)/scripts/feed_currents.py $(PROJECT_DIR)/tests/cases/feed_currents_bad/fmu.power.toml \
	  $(PROJECT_DIR)/tests/cases/feed_currents_bad > $(PROJECT_DIR)/build/tests/feed_currents.log 2>&1; then \
	  echo "Bad input feed_currents_bad was not found"; exit 1; fi; \
	grep -q "no M7 node of VDD within 1 um of the feed point" $(PROJECT_DIR)/build/tests/feed_currents.log \
	  || { cat $(PROJECT_DIR)/build/tests/feed_currents.log; echo "Bad input feed_currents_bad failed for another reason"; exit 1; }; \
	echo "Bad input feed_currents_bad found"
	@for script in power_breakdown power_map; do \
	  if python3 $(PROJECT_DIR)/scripts/$$script.py $(PROJECT_DIR)/tests/cases/power_table_bad > $(PROJECT_DIR)/build/tests/$$script.log 2>&1; then \
	    echo "Bad input power_table_bad was not found by $$script"; exit 1; fi; \
	  grep -q "instances.tsv line 3 does not parse" $(PROJECT_DIR)/build/tests/$$script.log \
	    || { cat $(PROJECT_DIR)/build/tests/$$script.log; echo "Bad input power_table_bad failed for another reason in $$script"; exit 1; }; \
	  echo "Bad input power_table_bad found by $$script"; \
	done

IR_DIR ?= $(PROJECT_DIR)/build/signoff/$(LEVEL)/ir
SIGNOFF_DIR ?= $(PROJECT_DIR)/build/signoff/$(LEVEL)

# Power of the last sign-off by module, cell class, clock gate and register group, and its density
# on the drop map's grid: reading aids for power recovery
power-breakdown:
	python3 $(PROJECT_DIR)/scripts/power_breakdown.py $(SIGNOFF_DIR)

power-map:
	python3 $(PROJECT_DIR)/scripts/power_map.py $(SIGNOFF_DIR)

# A map of the static drop from the last whole sign-off run, a reading aid for the grid design
ir-map:
	python3 $(PROJECT_DIR)/scripts/ir_map.py $(IR_DIR)

# The current of each pad and feed point in that run, another reading aid
feed-currents:
	python3 $(PROJECT_DIR)/scripts/feed_currents.py $(POWER_SOURCES) $(IR_DIR) $(BUMP_VDD_ORIGIN) $(BUMP_PITCH)

# Power of a layout stage on the workload (a clock-tree stage by default): the stage's netlist runs
# the bench's workload test, and the router's power report reads the dump at the typical corner
STAGE ?= 4_cts
WORKLOAD_ARGS = +test=workload +period_ns=$(CLOCK_PERIOD_NS)
stage-power: $(MACRO_POWER_VIEWS)
	@SIM_CMD="$(SIM_CMD)" SIM_CELL_OPTIONS="$(SIM_CELL_OPTIONS)" SIM_TOP_OPTION="$(SIM_TOP_OPTION)" \
	SIM_DUMP_OPTION="$(SIM_DUMP_OPTION)" PNR_CMD="$(PNR_CMD)" PLATFORM_DIR=$(PLATFORM_DIR) \
	STAGE_ODB=$(RESULTS_DIR)/$(STAGE).odb STAGE_SDC=$(RESULTS_DIR)/$(STAGE).sdc \
	CELL_MODEL_DIR=$(PLATFORM_DIR)/verilog/stdcell MACRO_MODELS="$(wildcard $(PROJECT_DIR)/rtl/macros/*.sv)" \
	BENCH_FILES="+incdir+$(PROJECT_DIR)/tb $(filter %_pkg.sv,$(RTL_FILES)) $(PROJECT_DIR)/tb/fmu_ref_model.sv $(PROJECT_DIR)/tb/fmu_tb.sv" \
	WORKLOAD_ARGS="$(WORKLOAD_ARGS)" VCD_SCOPE=fmu_tb/dut TT_LIB_FILES="$(TT_LIB_FILES)" \
	MACRO_POWER_LIBS="$(MACRO_POWER_VIEWS)" WORK_DIR=$(WORK_HOME)/stage_power/$(STAGE) \
	STAGE_IR_DIR="$(STAGE_IR)" POWER_SOURCES=$(STAGE_POWER_SOURCES) MACRO_ESTIMATES="$(MACRO_ESTIMATES)" \
	MACRO_PIN_POWER=$(MACRO_PIN_POWER) STAGE_PARASITICS="$(STAGE_PARASITICS)" \
	$(PROJECT_DIR)/scripts/stage_power.sh > $(WORK_HOME)/stage_power_$(STAGE).log 2>&1; \
	status=$$?; cat $(WORK_HOME)/stage_power_$(STAGE).log; exit $$status

# Static drop of a layout stage on that power: the stage's feed points from the bump plan, the
# macros at the specification's estimates, then a map of the drop. A judge of the floorplan and
# grid before the full route; the routed layout's sign-off decides
STAGE_IR_DIR = $(WORK_HOME)/stage_power/$(STAGE)/ir
STAGE_POWER_SOURCES = $(WORK_HOME)/stage_power/$(STAGE)_power.toml
MACRO_ESTIMATES = $(shell sed -n 's/^macro_mw\.\([^ =]*\) *= *\([0-9.]*\).*/\1 \2/p' $(PROJECT_DIR)/signoff/$(LEVEL).limits.toml)
MACRO_PIN_POWER ?= 0.15
STAGE_PARASITICS = $(if $(filter 5_1_grt,$(STAGE)),-global_routing,-placement)
stage-ir:
	@mkdir -p $(WORK_HOME)/stage_power
	LEF_FILES="$(LEF_FILES)" DEF_FILE=$(RESULTS_DIR)/$(STAGE).def OUT_FILE=$(STAGE_POWER_SOURCES) \
	$(PNR_CMD) $(PROJECT_DIR)/scripts/power_sources.tcl > $(WORK_HOME)/stage_power/$(STAGE)_sources.log 2>&1 \
		|| { tail $(WORK_HOME)/stage_power/$(STAGE)_sources.log; exit 1; }
	@grep "^Power sources" $(WORK_HOME)/stage_power/$(STAGE)_sources.log
	@$(MAKE) --no-print-directory stage-power STAGE_IR=$(STAGE_IR_DIR)
	python3 $(PROJECT_DIR)/scripts/ir_map.py $(STAGE_IR_DIR)

# Own checks: scan shift through every chain of the routed netlist, and no unknown output after reset
OWN_CHECK_DIR = $(PROJECT_DIR)/build/own$(GRADE_SUFFIX)
SCAN_NETLIST ?= $(RESULTS_DIR)/6_final.v
SIM_ENV = SIM_CMD="$(SIM_CMD)" SIM_CELL_OPTIONS="$(SIM_CELL_OPTIONS)" SIM_TOP_OPTION="$(SIM_TOP_OPTION)" \
	MACRO_MODELS="$(wildcard $(PROJECT_DIR)/rtl/macros/*.sv)"
SCAN_STITCH_LOG ?= $(LOG_DIR)/3_3_place_gp.log
SCAN_SHIFT_ENV = $(SIM_ENV) NETLIST=$(SCAN_NETLIST) STITCH_LOG=$(SCAN_STITCH_LOG) \
	CELL_MODEL_DIR=$(PLATFORM_DIR)/verilog/stdcell
# The reset X check takes a clock gate model that passes no edge while its enable is unknown
RESET_XCHECK_ENV = $(SIM_ENV) RTL_FILES="$(RTL_FILES)" \
	CLOCK_GATE_MODEL=$(PROJECT_DIR)/scripts/reset_xcheck_icg.sv
# Power-up from random start states: the bench's power_up run with the kit's clock gate
POWER_UP_STARTS_ENV = $(SIM_ENV) RTL_FILES="$(RTL_FILES)" SIM_RANDOM_START_OPTION="$(SIM_RANDOM_START_OPTION)" \
	BENCH_FILES="$(PROJECT_DIR)/tb/fmu_ref_model.sv $(PROJECT_DIR)/tb/fmu_tb.sv" BENCH_INC=$(PROJECT_DIR)/tb \
	CLOCK_GATE_MODEL=$(firstword $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_*.v) missing-clock-gate-model)

.PHONY: scan-shift reset-xcheck power-up-starts test-own-checks

scan-shift:
	@$(SCAN_SHIFT_ENV) WORK_DIR=$(OWN_CHECK_DIR)/scan_shift $(PROJECT_DIR)/scripts/scan_shift.sh

reset-xcheck:
	@$(RESET_XCHECK_ENV) WORK_DIR=$(OWN_CHECK_DIR)/reset_xcheck $(PROJECT_DIR)/scripts/reset_xcheck.sh

power-up-starts: $(PLATFORM_CONFIG)
	@$(POWER_UP_STARTS_ENV) WORK_DIR=$(OWN_CHECK_DIR)/power_up_starts $(PROJECT_DIR)/scripts/power_up_starts.sh

# Each check on its bad input, which it must fail on the bench's own finding
test-own-checks:
	@mkdir -p $(OWN_CHECK_DIR)
	@if $(SCAN_SHIFT_ENV) WORK_DIR=$(OWN_CHECK_DIR)/scan_shift_case $(PROJECT_DIR)/scripts/scan_shift.sh \
	  --case $(PROJECT_DIR)/tests/cases/scan_in_crossed.sed > $(OWN_CHECK_DIR)/scan_shift_case.log 2>&1; then \
	  echo "Bad input scan_in_crossed.sed was not found"; exit 1; fi; \
	grep -E "^Scan shift: (chain .* FAIL|FAIL)" $(OWN_CHECK_DIR)/scan_shift_case.log; \
	grep -q "^Scan shift: chain 3 FAIL" $(OWN_CHECK_DIR)/scan_shift_case.log \
	  || { echo "Bad input scan_in_crossed.sed failed for another reason"; exit 1; }; \
	echo "Bad input scan_in_crossed.sed found"
	@if $(RESET_XCHECK_ENV) WORK_DIR=$(OWN_CHECK_DIR)/reset_xcheck_case $(PROJECT_DIR)/scripts/reset_xcheck.sh \
	  --case $(PROJECT_DIR)/tests/cases/reset_skid_valid.sed > $(OWN_CHECK_DIR)/reset_xcheck_case.log 2>&1; then \
	  echo "Bad input reset_skid_valid.sed was not found"; exit 1; fi; \
	grep -E "^Reset X check: (after edge 3 |FAIL)" $(OWN_CHECK_DIR)/reset_xcheck_case.log; \
	grep -q "^Reset X check: after edge .* disp_valid" $(OWN_CHECK_DIR)/reset_xcheck_case.log \
	  || { echo "Bad input reset_skid_valid.sed failed for another reason"; exit 1; }; \
	echo "Bad input reset_skid_valid.sed found"
	@if $(POWER_UP_STARTS_ENV) WORK_DIR=$(OWN_CHECK_DIR)/power_up_starts_case STARTS=16 $(PROJECT_DIR)/scripts/power_up_starts.sh \
	  --case $(PROJECT_DIR)/tests/cases/outputs_open_held.sed > $(OWN_CHECK_DIR)/power_up_starts_case.log 2>&1; then \
	  echo "Bad input outputs_open_held.sed was not found"; exit 1; fi; \
	grep -E "^Power-up starts: .*(failed|FAIL)" $(OWN_CHECK_DIR)/power_up_starts_case.log | head -4; \
	grep -q "^Power-up starts: .* failed: .*AXI4-Lite ready or valid high while its reset holds" $(OWN_CHECK_DIR)/power_up_starts_case.log \
	  || { echo "Bad input outputs_open_held.sed failed for another reason"; exit 1; }; \
	echo "Bad input outputs_open_held.sed found"

# Setup and hold windows of axi_aresetn on the final layout: func at SS and FF, shift at FF, one
# session for each, with the grade's constraints and the parasitics of PORT_WINDOW_SPEF_DIR (the
# flow's own by default; a sign-off run's parasitics folder holds one SPEF a corner)
PORT_WINDOW_SPEF_DIR ?=
.PHONY: port-windows
port-windows: $(FINAL_DEF)
	@status=0; for case in "func SS" "func FF" "shift FF"; do set -- $$case; mode=$$1; corner=$$2; \
	  case $$corner in SS) libs="$(SLOW_LIB_FILES)" ;; FF) libs="$(FAST_LIB_FILES)" ;; esac; \
	  CORNER=$$corner MODE=$$mode LIB_FILES="$$libs" ODB_FILE=$(RESULTS_DIR)/6_final.odb SPEF_FILE=$(if $(PORT_WINDOW_SPEF_DIR),$(PORT_WINDOW_SPEF_DIR)/$$corner.spef,$(RESULTS_DIR)/6_final.spef) \
	  SDC_FILE=$(CONSTRAINTS_DIR)/$(DESIGN_NAME)_$$mode.sdc PORT=axi_aresetn BOUND_TO=u_reset.aresetn_sync_meta\$$_DFF_P_/D \
	  $(PNR_CMD) $(PROJECT_DIR)/scripts/port_windows.tcl > $(LOG_DIR)/port_windows_$$mode_$$corner.log 2>&1 || status=1; \
	  grep -E "^Port window|^FAIL|^Error" $(LOG_DIR)/port_windows_$$mode_$$corner.log; \
	done; exit $$status

# Worst setup paths of a stage by group, at the slow corner with the grade's functional
# constraints (the final layout with its extracted parasitics): the trial of a grade before its RTL changes, and after them
PATH_GROUP_STAGE ?= 5_1_grt
PATH_GROUP_REPORT = $(REPORTS_DIR)/$(PATH_GROUP_STAGE)_groups.txt
.PHONY: path-groups
path-groups:
	@mkdir -p $(REPORTS_DIR) $(LOG_DIR)
	@LIB_FILES="$(SLOW_LIB_FILES)" ODB_FILE=$(RESULTS_DIR)/$(PATH_GROUP_STAGE).odb \
	SDC_FILE=$(CONSTRAINTS_DIR)/$(DESIGN_NAME)_func.sdc PLATFORM_DIR=$(PLATFORM_DIR) REPORT_FILE=$(PATH_GROUP_REPORT) \
	PARASITICS=$(if $(filter 5_1_grt,$(PATH_GROUP_STAGE)),-global_routing,$(if $(filter 6_final,$(PATH_GROUP_STAGE)),$(RESULTS_DIR)/6_final.spef,-placement)) \
	CLOCKS=$(if $(filter 2_% 3_%,$(PATH_GROUP_STAGE)),ideal,propagated) \
	$(PNR_CMD) $(PROJECT_DIR)/scripts/path_groups.tcl > $(LOG_DIR)/path_groups_$(PATH_GROUP_STAGE).log 2>&1 \
		|| { tail -20 $(LOG_DIR)/path_groups_$(PATH_GROUP_STAGE).log; exit 1; }
	@sed -n '1,18p' $(PATH_GROUP_REPORT)
