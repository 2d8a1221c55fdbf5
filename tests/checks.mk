CHECKS_DIR := build/checks

.PHONY: scan-check scan-check-level scan-check-fault xcheck xcheck-rtl xcheck-fault

# scan shift through every chain of a placed database (the top's after its tree, where its chains are
# stitched again leaf by leaf), then once through a broken chain
LEVEL ?= kv_slice
SCAN_ODB_kv_slice := $(SLICE_DIR)/3_gplace.odb
SCAN_ODB_kv_write_scheduler := $(TOP_DIR)/4_cts.odb
ODB ?= $(SCAN_ODB_$(LEVEL))
SLICE_ODB ?= $(if $(filter kv_write_scheduler,$(LEVEL)),$(SLICE_DIR)/4_place.odb)
SCAN_RUN := env PLATFORM_DIR=$(PLATFORM_DIR) tests/scan/scan_check.sh

scan-check: scan-check-level scan-check-fault

scan-check-level: $(ODB) $(SLICE_ODB)
	$(if $(SLICE_ODB),$(SCAN_RUN) kv_slice $(SLICE_ODB) $(CHECKS_DIR)/$(LEVEL)_slice)
	$(SCAN_RUN) $(LEVEL) $(ODB) $(CHECKS_DIR)/$(LEVEL) $(SLICE_ODB)

FAULT_ODB ?= $(SLICE_DIR)/3_gplace.odb

scan-check-fault: $(FAULT_ODB)
	@mkdir -p $(CHECKS_DIR)/scan_fault
	env ODB=$(FAULT_ODB) DAMAGED=$(CHECKS_DIR)/scan_fault/damaged.odb \
	  $(OPENROAD) tests/cases/break_scan_chain.tcl > $(CHECKS_DIR)/scan_fault/damage.log 2>&1
	@if $(SCAN_RUN) kv_slice $(CHECKS_DIR)/scan_fault/damaged.odb $(CHECKS_DIR)/scan_fault > $(CHECKS_DIR)/scan_fault/check.log 2>&1; then \
	  cat $(CHECKS_DIR)/scan_fault/check.log; echo "the scan check passed a broken chain"; exit 1; fi
	@grep -q '^SCAN CHECK FAIL' $(CHECKS_DIR)/scan_fault/check.log || { cat $(CHECKS_DIR)/scan_fault/check.log; exit 1; }
	@grep 'SI moved' $(CHECKS_DIR)/scan_fault/damage.log
	@grep 'FAIL' $(CHECKS_DIR)/scan_fault/check.log
	@echo "broken chain: the scan check failed as it must"

# four-state run of the top RTL from power-up, then once with an ingress that has lost a reset
xcheck: xcheck-rtl xcheck-fault

xcheck-rtl:
	tests/xcheck/xcheck.sh $(CHECKS_DIR)/xcheck $(TOP_RTL)

xcheck-fault:
	@files=$$(python3 tests/cases/unreset_ingress.py $(CHECKS_DIR)/xcheck_fault/rtl) && \
	if tests/xcheck/xcheck.sh $(CHECKS_DIR)/xcheck_fault $$files > $(CHECKS_DIR)/xcheck_fault/check.log 2>&1; then \
	  cat $(CHECKS_DIR)/xcheck_fault/check.log; echo "the four-state check passed an ingress without reset"; exit 1; fi
	@grep -q '^XCHECK FAIL' $(CHECKS_DIR)/xcheck_fault/check.log || { cat $(CHECKS_DIR)/xcheck_fault/check.log; exit 1; }
	@cat $(CHECKS_DIR)/xcheck_fault/check.log
	@echo "ingress without reset: the four-state check failed as it must"
