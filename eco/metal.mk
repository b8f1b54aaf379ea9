# Version 1.4: STATUS bit 27 (dispatch held), a metal-only change of the layout of version 1.3
# It takes gates from the spare cells that version 1.3 placed, and adds, removes, moves or resizes none.

METAL_DIR = $(PROJECT_DIR)/build/metal
METAL_SRC_DIR = $(METAL_DIR)/src
METAL_PATCH = $(PROJECT_DIR)/eco/dispatch_held.patch

.PHONY: metal-source

# Patched copy of the RTL and testbench: the flush patch of version 1.3, then this change's patch
# rtl/, tb/ and the flush patch stay as released.
metal-source:
	@rm -rf $(METAL_SRC_DIR) && mkdir -p $(METAL_SRC_DIR)
	cp -r $(PROJECT_DIR)/rtl $(PROJECT_DIR)/tb $(METAL_SRC_DIR)/
	cd $(METAL_SRC_DIR) && patch -p1 --forward --no-backup-if-mismatch --reject-file=- < $(ECO_PATCH) > patch.log 2>&1 \
		|| { cat patch.log; echo "The flush patch does not apply"; exit 1; }
	cd $(METAL_SRC_DIR) && patch -p1 --forward --no-backup-if-mismatch --reject-file=- < $(METAL_PATCH) > patch_metal.log 2>&1 \
		|| { cat patch_metal.log; echo "The dispatch-held patch does not apply"; exit 1; }
	@grep -c "^patching file" $(METAL_SRC_DIR)/patch_metal.log | xargs -I{} echo "Dispatch-held patch applied to {} files in $(METAL_SRC_DIR)"

# Reference netlist: the patched RTL with the flow's synthesis settings
METAL_RTL_FILES = $(addprefix $(METAL_SRC_DIR)/rtl/,$(notdir $(RTL_FILES)))

.PHONY: metal-synth
metal-synth: metal-source
	$(MAKE) --no-print-directory synth WORK_HOME=$(METAL_DIR) RTL_FILES="$(METAL_RTL_FILES)"

# Start database: version 1.3 rebuilt (version 1.2, its check, the flush ECO), checked against its release
METAL_WORK = $(METAL_DIR)/layout
METAL_RESULTS = $(METAL_WORK)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)
METAL_FLOW_MAKE = $(FLOW_MAKE) WORK_HOME=$(METAL_WORK)

.PHONY: metal-start metal-layout metal
# The flush ECO is run only where its final DEF is missing or differs, since version 1.3 is frozen.
metal-start:
	@$(PROJECT_DIR)/scripts/check_start.sh $(ECO_RESULTS)/6_final.def $(PROJECT_DIR)/eco/metal_start_def.md5 > /dev/null 2>&1 \
	  || $(MAKE) --no-print-directory eco-layout
	$(PROJECT_DIR)/scripts/check_start.sh $(ECO_RESULTS)/6_final.def $(PROJECT_DIR)/eco/metal_start_def.md5
	@mkdir -p $(METAL_RESULTS)
	cp $(ECO_RESULTS)/6_final.odb $(METAL_RESULTS)/6_start.odb
	cp $(ECO_RESULTS)/6_final.sdc $(METAL_RESULTS)/5_route.sdc
	cp $(ECO_RESULTS)/6_0_spare_cells.tsv $(METAL_RESULTS)/6_start_spare_cells.tsv

# The metal-only round on a copy of the start database, then the flow's final report and GDS
metal-layout: metal-start metal-synth
	rm -f $(METAL_RESULTS)/6_1_fill.odb $(METAL_RESULTS)/6_final.*
	$(METAL_FLOW_MAKE) run RUN_SCRIPT=$(PROJECT_DIR)/eco/dispatch_held.tcl RUN_LOG_NAME_STEM=6_0_metal_eco \
	  SPARE_CELLS=$(PROJECT_DIR)/eco/spare_cells.tsv
	$(METAL_FLOW_MAKE) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

metal: metal-layout

# Hold paths near their goal, before and after the change, at FF in both modes (the flow's timer)
# No hold buffer can be added in the metals, so no such path may get shorter.
METAL_HOLD_DIR = $(METAL_DIR)/hold
METAL_HOLD_GOAL = 0.0042
METAL_HOLD_MARGIN = 0.010
METAL_HOLD_TOLERANCE = 0.00005

define hold_report
	LIB_FILES="$(FAST_LIB_FILES)" ODB_FILE=$(1) SPEF_FILE=$(2) SDC_FILE=$(PROJECT_DIR)/constraints/$(DESIGN_NAME)_$(3).sdc \
	  REPORT_FILE=$(4) $(PNR_CMD) $(PROJECT_DIR)/scripts/hold_report.tcl > $(4:.tsv=.log) 2>&1 \
	  || { tail -5 $(4:.tsv=.log); exit 1; }
endef

.PHONY: metal-hold
metal-hold:
	@mkdir -p $(METAL_HOLD_DIR)
	@for mode in func shift; do \
	  $(call hold_report,$(ECO_RESULTS)/6_final.odb,$(ECO_RESULTS)/6_final.spef,$$mode,$(METAL_HOLD_DIR)/start_$$mode.tsv) & \
	  $(call hold_report,$(METAL_RESULTS)/6_final.odb,$(METAL_RESULTS)/6_final.spef,$$mode,$(METAL_HOLD_DIR)/final_$$mode.tsv) & \
	done; wait
	@status=0; for mode in func shift; do \
	  echo "Hold at FF, mode $$mode"; \
	  $(PROJECT_DIR)/scripts/hold_compare.py $(METAL_HOLD_DIR)/start_$$mode.tsv $(METAL_HOLD_DIR)/final_$$mode.tsv \
	    $(METAL_HOLD_GOAL) $(METAL_HOLD_MARGIN) $(METAL_HOLD_TOLERANCE) || status=1; \
	done; exit $$status

# Own checks on the layout of the change, in a folder of their own
# The chains are those of version 1.3, so the scan check reads how its ECO reported them.
METAL_CHECKS = $(MAKE) --no-print-directory -o $(METAL_RESULTS)/6_final.def WORK_HOME=$(METAL_WORK) RTL_FILES="$(METAL_RTL_FILES)" \
	LOG_DIR=$(LOG_DIR) \
	OWN_CHECK_DIR=$(METAL_DIR)/own SCAN_STITCH_LOG=$(ECO_WORK)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)/6_0_flush_eco.log

.PHONY: metal-checks metal-chains metal-signoff
metal-chains:
	LEF_FILES="$(LEF_FILES)" FLOORPLAN_DEF=$(RESULTS_DIR)/2_floorplan.def PLACED_DEF=$(METAL_RESULTS)/6_final.def \
	$(PNR_CMD) $(PROJECT_DIR)/scripts/check_floorplan.tcl

metal-checks:
	@status=0; \
	$(METAL_CHECKS) utilization straps clocks scan-shift reset-xcheck || status=1; \
	$(MAKE) --no-print-directory metal-chains || status=1; \
	$(MAKE) --no-print-directory metal-hold || status=1; \
	exit $$status

# Sign-off of the change: its layout, the sign-off command on its configuration, and the own checks
metal-signoff: metal-layout
	@status=0; \
	signoff run signoff/$(DESIGN_NAME)_metal.toml || status=1; \
	$(MAKE) --no-print-directory metal-checks metal-test-checks || status=1; \
	exit $$status

# Each own check of the change on a bad input, which it must fail
METAL_TEST_DIR = $(METAL_DIR)/tests

.PHONY: metal-test-checks
metal-test-checks:
	@mkdir -p $(METAL_TEST_DIR)
	@sed -e '0,/^    - u_/s/ PLACED ( \([0-9]*\) / PLACED ( 1\1 /' $(ECO_RESULTS)/6_final.def > $(METAL_TEST_DIR)/6_final_changed.def
	@if $(PROJECT_DIR)/scripts/check_start.sh $(METAL_TEST_DIR)/6_final_changed.def $(PROJECT_DIR)/eco/metal_start_def.md5 \
	  > $(METAL_TEST_DIR)/check_start.log 2>&1; then echo "Bad input 6_final_changed.def was not found"; exit 1; fi; \
	grep -q "^Start check: FAIL, .* has checksum" $(METAL_TEST_DIR)/check_start.log \
	  || { cat $(METAL_TEST_DIR)/check_start.log; echo "Bad input 6_final_changed.def failed for another reason"; exit 1; }; \
	echo "Bad input 6_final_changed.def found"
	@awk -F'\t' 'BEGIN { OFS = "\t" } /^u_reset.axi_reset/ { $$2 = sprintf("%.5f", $$2 - 0.0005) } { print }' \
	  $(METAL_HOLD_DIR)/final_shift.tsv > $(METAL_TEST_DIR)/final_shift_shorter.tsv
	@if $(PROJECT_DIR)/scripts/hold_compare.py $(METAL_HOLD_DIR)/start_shift.tsv $(METAL_TEST_DIR)/final_shift_shorter.tsv \
	  $(METAL_HOLD_GOAL) $(METAL_HOLD_MARGIN) $(METAL_HOLD_TOLERANCE) > $(METAL_TEST_DIR)/hold_compare.log 2>&1; then \
	  echo "Bad input final_shift_shorter.tsv was not found"; exit 1; fi; \
	grep "^FAIL" $(METAL_TEST_DIR)/hold_compare.log; \
	grep -q "^FAIL: hold slack into u_reset.axi_reset.* fell by" $(METAL_TEST_DIR)/hold_compare.log \
	  || { echo "Bad input final_shift_shorter.tsv failed for another reason"; exit 1; }; \
	echo "Bad input final_shift_shorter.tsv found"

# Hand-off views of the change's layout, and their checks on bad inputs
METAL_VIEWS = VIEWS_RESULTS=$(METAL_RESULTS) VIEWS_DIR=$(METAL_DIR)/views VIEWS_WORK=$(METAL_DIR)/views_work

.PHONY: metal-views
metal-views:
	$(MAKE) --no-print-directory views $(METAL_VIEWS)
	$(MAKE) --no-print-directory test-views $(METAL_VIEWS)
