# Version 1.3: the flush, as an ECO of the routed layout of version 1.2

ECO_DIR = $(PROJECT_DIR)/build/eco
ECO_SRC_DIR = $(ECO_DIR)/src
ECO_PATCH = $(PROJECT_DIR)/eco/flush.patch

.PHONY: eco-source

# Patched copy of the RTL and testbench
# The frozen files stay as they are, so that make still rebuilds version 1.2.
eco-source:
	@rm -rf $(ECO_SRC_DIR) && mkdir -p $(ECO_SRC_DIR)
	cp -r $(PROJECT_DIR)/rtl $(PROJECT_DIR)/tb $(ECO_SRC_DIR)/
	cd $(ECO_SRC_DIR) && patch -p1 --forward --no-backup-if-mismatch --reject-file=- < $(ECO_PATCH) > patch.log 2>&1 \
		|| { cat patch.log; echo "The flush patch does not apply"; exit 1; }
	@grep -c "^patching file" $(ECO_SRC_DIR)/patch.log | xargs -I{} echo "Flush patch applied to {} files in $(ECO_SRC_DIR)"

# Reference netlist: the patched RTL with the flow's synthesis settings
ECO_RTL_FILES = $(addprefix $(ECO_SRC_DIR)/rtl/,$(notdir $(RTL_FILES)))
ECO_SYNTH_NETLIST = $(ECO_DIR)/synth/$(DESIGN_NAME).v

.PHONY: eco-synth
eco-synth: eco-source
	$(MAKE) --no-print-directory synth WORK_HOME=$(ECO_DIR) RTL_FILES="$(ECO_RTL_FILES)"

# Start database: version 1.2 rebuilt from the committed files, checked against its release
ECO_WORK = $(ECO_DIR)/layout
ECO_RESULTS = $(ECO_WORK)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)
ECO_FLOW_MAKE = $(FLOW_MAKE) WORK_HOME=$(ECO_WORK)

.PHONY: eco-start eco-layout eco
eco-start: $(RESULTS_DIR)/6_final.gds
	$(PROJECT_DIR)/scripts/check_start.sh $(RESULTS_DIR)/6_final.def $(PROJECT_DIR)/eco/start_def.md5
	@mkdir -p $(ECO_RESULTS)
	cp $(RESULTS_DIR)/6_final.odb $(ECO_RESULTS)/6_start.odb
	cp $(RESULTS_DIR)/5_route.sdc $(ECO_RESULTS)/5_route.sdc

# ECO stage on a copy of the start database, then the flow's final report and GDS
eco-layout: eco-start eco-synth
	rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_final.*
	$(ECO_FLOW_MAKE) run RUN_SCRIPT=$(PROJECT_DIR)/eco/flush.tcl RUN_LOG_NAME_STEM=6_0_flush_eco
	$(ECO_FLOW_MAKE) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

eco: eco-layout

# Own checks on the layout of the ECO, in a folder of their own
# The ECO's final DEF is taken as it stands (-o), so that no stage of the flow runs in the ECO's folder.
# The constraint check reads how the flow of version 1.2 first read the SDC, which the ECO keeps.
ECO_CHECKS = $(MAKE) --no-print-directory -o $(ECO_RESULTS)/6_final.def WORK_HOME=$(ECO_WORK) RTL_FILES="$(ECO_RTL_FILES)" \
	LOG_DIR=$(LOG_DIR) \
	OWN_CHECK_DIR=$(ECO_DIR)/own SCAN_STITCH_LOG=$(ECO_WORK)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)/6_0_flush_eco.log

.PHONY: eco-checks eco-chains eco-signoff
eco-chains:
	LEF_FILES="$(LEF_FILES)" FLOORPLAN_DEF=$(RESULTS_DIR)/2_floorplan.def PLACED_DEF=$(ECO_RESULTS)/6_final.def \
	$(PNR_CMD) $(PROJECT_DIR)/scripts/check_floorplan.tcl

eco-checks:
	@status=0; \
	$(ECO_CHECKS) utilization straps clocks scan-shift reset-xcheck || status=1; \
	$(MAKE) --no-print-directory eco-chains || status=1; \
	exit $$status

# Sign-off of the ECO: its layout, the sign-off command on its configuration, and the own checks
eco-signoff: eco-layout
	@status=0; \
	signoff run signoff/$(DESIGN_NAME)_eco.toml || status=1; \
	$(MAKE) --no-print-directory eco-checks eco-test-checks || status=1; \
	exit $$status

# Each own check of the ECO on a bad input, which it must fail
ECO_TEST_DIR = $(ECO_DIR)/tests

.PHONY: eco-test-checks
eco-test-checks:
	@mkdir -p $(ECO_TEST_DIR)
	@sed -e '0,/^    - u_/s/ PLACED ( \([0-9]*\) / PLACED ( 1\1 /' $(RESULTS_DIR)/6_final.def > $(ECO_TEST_DIR)/6_final_changed.def
	@if $(PROJECT_DIR)/scripts/check_start.sh $(ECO_TEST_DIR)/6_final_changed.def $(PROJECT_DIR)/eco/start_def.md5 \
	  > $(ECO_TEST_DIR)/check_start.log 2>&1; then echo "Bad input 6_final_changed.def was not found"; exit 1; fi; \
	grep -q "^Start check: FAIL, .* has checksum" $(ECO_TEST_DIR)/check_start.log \
	  || { cat $(ECO_TEST_DIR)/check_start.log; echo "Bad input 6_final_changed.def failed for another reason"; exit 1; }; \
	echo "Bad input 6_final_changed.def found"
	@if CHECK_CASE=$(PROJECT_DIR)/tests/cases/flush_flop_unchained.tcl $(MAKE) --no-print-directory eco-chains \
	  > $(ECO_TEST_DIR)/eco_chains_case.log 2>&1; then echo "Bad input flush_flop_unchained.tcl was not found"; exit 1; fi; \
	grep "^FAIL" $(ECO_TEST_DIR)/eco_chains_case.log; \
	grep -q "^FAIL: 1 of 10934 scan flops are in no chain" $(ECO_TEST_DIR)/eco_chains_case.log \
	  || { echo "Bad input flush_flop_unchained.tcl failed for another reason"; exit 1; }; \
	echo "Bad input flush_flop_unchained.tcl found"

# Hand-off views of the ECO's layout, and their checks on bad inputs
ECO_VIEWS = VIEWS_RESULTS=$(ECO_RESULTS) VIEWS_DIR=$(ECO_DIR)/views VIEWS_WORK=$(ECO_DIR)/views_work

.PHONY: eco-views
eco-views:
	$(MAKE) --no-print-directory views $(ECO_VIEWS)
	$(MAKE) --no-print-directory test-views $(ECO_VIEWS)
