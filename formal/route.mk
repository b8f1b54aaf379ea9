# Route stage and flush request miters

# Runs outside CI, with two proofs at a time (up to four solver processes)
FORMAL_ROUTE_DIR = $(PROJECT_DIR)/build/formal_route
FORMAL_ROUTE_JOBS ?= 2

.PHONY: route-proofs
route-proofs:
	mkdir -p $(FORMAL_ROUTE_DIR)
	python3 $(PROJECT_DIR)/formal/route_proofs.py --out $(FORMAL_ROUTE_DIR) --jobs $(FORMAL_ROUTE_JOBS)
