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

.DEFAULT_GOAL := $(formal_default_goal)
