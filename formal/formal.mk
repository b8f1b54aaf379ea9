# Entry validity proofs

# Keep the Makefile's default goal wherever this file is included
formal_default_goal := $(.DEFAULT_GOAL)

# Runs outside CI, about 30 minutes with two proofs at a time (four solver processes)
FORMAL_DIR = $(PROJECT_DIR)/build/formal
FORMAL_JOBS ?= 2

.PHONY: validity-proofs
validity-proofs:
	mkdir -p $(FORMAL_DIR)
	python3 $(PROJECT_DIR)/formal/run_proofs.py --out $(FORMAL_DIR) --jobs $(FORMAL_JOBS)

# Slot table steering mutant, with the lane 1 override as the case that must differ
.PHONY: slot-table-proof
slot-table-proof:
	$(PROJECT_DIR)/formal/slot_table_equiv.sh $(FORMAL_DIR)/slot_table $(PROJECT_DIR)/formal/rotated_close_lane0.patch equal
	$(PROJECT_DIR)/formal/slot_table_equiv.sh $(FORMAL_DIR)/slot_table $(PROJECT_DIR)/formal/rotated_close_lane1.patch different

include $(PROJECT_DIR)/formal/route.mk

# The axi_aresetn synchronizer acts only inside the block reset, which the functional constraints'
# bound on its input path relies on. The proof must hold on the RTL and fail on a copy whose
# synchronizer sets the pending reset outside that window
RESET_WINDOW_DIR = $(FORMAL_DIR)/reset_window
RESET_WINDOW_BAD = s/if (reset_window \&\& !aresetn_sync)/if (!aresetn_sync)/

.PHONY: reset-window-proof
reset-window-proof:
	@rm -rf $(RESET_WINDOW_DIR) && mkdir -p $(RESET_WINDOW_DIR)/bad_rtl
	sed '$(RESET_WINDOW_BAD)' $(PROJECT_DIR)/rtl/fmu_reset.sv > $(RESET_WINDOW_DIR)/bad_rtl/fmu_reset.sv
	@! cmp -s $(PROJECT_DIR)/rtl/fmu_reset.sv $(RESET_WINDOW_DIR)/bad_rtl/fmu_reset.sv \
		|| { echo "Reset window proof: the bad input changed nothing"; exit 1; }
	sed -e 's#@RTL_RESET@#$(PROJECT_DIR)/rtl/fmu_reset.sv#' -e 's#@FORMAL@#$(PROJECT_DIR)/formal#' \
		$(PROJECT_DIR)/formal/reset_window.sby > $(RESET_WINDOW_DIR)/rtl.sby
	sed -e 's#@RTL_RESET@#$(RESET_WINDOW_DIR)/bad_rtl/fmu_reset.sv#' -e 's#@FORMAL@#$(PROJECT_DIR)/formal#' \
		$(PROJECT_DIR)/formal/reset_window.sby > $(RESET_WINDOW_DIR)/bad.sby
	cd $(RESET_WINDOW_DIR) && sby -f rtl.sby > rtl.log 2>&1; tail -1 $(RESET_WINDOW_DIR)/rtl.log
	@grep -q "DONE (PASS" $(RESET_WINDOW_DIR)/rtl.log || { echo "Reset window proof: FAIL on the RTL"; exit 1; }
	cd $(RESET_WINDOW_DIR) && sby -f bad.sby > bad.log 2>&1; tail -1 $(RESET_WINDOW_DIR)/bad.log
	@grep -q "DONE (FAIL" $(RESET_WINDOW_DIR)/bad.log || { echo "Reset window proof: the bad input was not found"; exit 1; }
	@echo "Reset window proof: PASS on the RTL, bad input found"

.DEFAULT_GOAL := $(formal_default_goal)
