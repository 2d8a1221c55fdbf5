FLAT_TIMING_DIR ?= build/timing
FLAT_TOP_NETLIST ?= $(TOP_DIR)/7_final.v
FLAT_TOP_SPEF ?= $(TOP_DIR)/7_final.spef
FLAT_SLICE_NETLIST ?= $(SLICE_DIR)/8_final.v
FLAT_SLICE_SPEF ?= $(SLICE_DIR)/8_final.spef
FLAT_TIMING_JOBS ?= 2
FLAT_ENV = env PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LIBS="$(RAM_LIBS)" JOBS=$(FLAT_TIMING_JOBS) \
  TOP_NETLIST=$(FLAT_TOP_NETLIST) SLICE_NETLIST=$(FLAT_SLICE_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
  SHIFT_SDC=constraints/kv_write_scheduler.shift.sdc

.PHONY: flat-timing flat-timing-fault flat-timing-fault-period flat-timing-fault-spef flat-timing-fault-scan-en

# the final top and slice netlists linked flat, with the slice's parasitics on every copy
flat-timing:
	@$(FLAT_ENV) SLICE_SPEF=$(FLAT_SLICE_SPEF) FUNC_SDC=constraints/kv_write_scheduler.func.sdc \
	  tests/timing/flat_timing.sh $(FLAT_TIMING_DIR)/flat

# each fault once, in the functional mode at the slow corner, where the check must fail
flat-timing-fault: flat-timing-fault-period flat-timing-fault-spef flat-timing-fault-scan-en

flat-timing-fault-period:
	@mkdir -p $(FLAT_TIMING_DIR)
	@if $(FLAT_ENV) SLICE_SPEF=$(FLAT_SLICE_SPEF) FUNC_SDC=tests/cases/tight_clock.sdc SESSIONS=func.slow \
	  tests/timing/flat_timing.sh $(FLAT_TIMING_DIR)/fault_period > $(FLAT_TIMING_DIR)/fault_period.txt 2>&1; then \
	  cat $(FLAT_TIMING_DIR)/fault_period.txt; echo "flat timing passed a 400 ps core clock"; exit 1; fi
	@grep '^FAIL func slow: setup WNS' $(FLAT_TIMING_DIR)/fault_period.txt || \
	  { cat $(FLAT_TIMING_DIR)/fault_period.txt; echo "flat timing failed, but not on setup"; exit 1; }
	@echo "core clock at 400 ps: flat timing failed as it must"

FLAT_HALF_SPEF := $(FLAT_TIMING_DIR)/fault_spef/kv_slice_half.spef

flat-timing-fault-spef:
	@test -f "$(FLAT_SLICE_SPEF)" || { echo "no slice SPEF at $(FLAT_SLICE_SPEF), so the case cannot be made"; exit 1; }
	@mkdir -p $(dir $(FLAT_HALF_SPEF))
	python3 tests/cases/drop_spef_nets.py $(FLAT_SLICE_SPEF) $(FLAT_HALF_SPEF)
	@if $(FLAT_ENV) SLICE_SPEF=$(FLAT_HALF_SPEF) FUNC_SDC=constraints/kv_write_scheduler.func.sdc SESSIONS=func.slow \
	  tests/timing/flat_timing.sh $(FLAT_TIMING_DIR)/fault_spef > $(FLAT_TIMING_DIR)/fault_spef.txt 2>&1; then \
	  cat $(FLAT_TIMING_DIR)/fault_spef.txt; echo "flat timing passed a slice SPEF with half of its nets"; exit 1; fi
	@grep '^FAIL func slow: .* net drivers .*annotated' $(FLAT_TIMING_DIR)/fault_spef.txt || \
	  { cat $(FLAT_TIMING_DIR)/fault_spef.txt; echo "flat timing failed, but not on annotation"; exit 1; }
	@echo "half of the slice's nets without parasitics: flat timing failed as it must"

# scan_en held at 1 in the shift mode, at the slow corner, where the check must fail
flat-timing-fault-scan-en:
	@mkdir -p $(FLAT_TIMING_DIR)
	@if $(FLAT_ENV) SLICE_SPEF=$(FLAT_SLICE_SPEF) SHIFT_SDC=tests/cases/shift_scan_en_held.sdc SESSIONS=shift.slow \
	  tests/timing/flat_timing.sh $(FLAT_TIMING_DIR)/fault_scan_en > $(FLAT_TIMING_DIR)/fault_scan_en.txt 2>&1; then \
	  cat $(FLAT_TIMING_DIR)/fault_scan_en.txt; echo "flat timing passed scan_en held at 1 in shift"; exit 1; fi
	@grep -m1 '^FAIL shift slow: scan_en is 1 at ' $(FLAT_TIMING_DIR)/fault_scan_en.txt || \
	  { cat $(FLAT_TIMING_DIR)/fault_scan_en.txt; echo "flat timing failed, but not on scan_en"; exit 1; }
	@echo "scan_en held at 1 in shift: flat timing failed as it must"
