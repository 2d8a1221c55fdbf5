POWER_DIR := build/power
POWER_SLICE_ODB ?= $(firstword $(wildcard $(SLICE_DIR)/8_final.odb) $(SLICE_DIR)/4_place.odb)
POWER_TOP_ODB ?= $(firstword $(wildcard $(TOP_DIR)/7_final.odb) $(TOP_DIR)/3_place.odb)
POWER_SLICE_NETLIST ?= $(SLICE_DIR)/8_final.v
POWER_TOP_NETLIST ?= $(TOP_DIR)/7_final.v
POWER_SLICE_SPEF ?= $(SLICE_DIR)/8_final.spef
POWER_TOP_SPEF ?= $(TOP_DIR)/7_final.spef
POWER_WINDOWS ?= idle full_load decode
POWER_THREADS := 4
POWER_ENV := env PLATFORM_DIR=$(PLATFORM_DIR) NUM_THREADS=$(POWER_THREADS)
POWER_TOP := $(wildcard $(POWER_TOP_ODB))
POWER_SOURCES := tests/power/simulate.sh tests/power/rtl_files.py tests/power/kv_power_tb.sv tests/power/kv_power.vlt \
  tests/power/fakeram_256x64.v tests/power/fakeram7_256x32.v tests/scan/write_netlist.tcl tests/scan/cell_models.tcl \
  tests/scan/ICGx1_ASAP7_75t_R.v tb/kv_write_scheduler_tb.sv tb/kv_ref_pkg.sv $(TOP_RTL)

.PHONY: power-checks power power-final-files power-estimate power-sim power-activity power-sram power-gating power-threshold \
  power-faults power-fault-power power-fault-annotation power-fault-parasitics power-fault-sram power-fault-gating \
  power-fault-threshold

# every check runs, and the last line counts them
POWER_CHECKS := power power-estimate power-sram power-gating power-threshold power-faults

power-checks:
	@passed=0; failed=0; \
	for check in $(POWER_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "$$check failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the root stage rule keys on SETTINGS, which here holds this file's own thread count
power-sim: private SETTINGS = $(TOOLS) threads $(POWER_THREADS)
power-activity: private SETTINGS = $(TOOLS) threads $(POWER_THREADS) windows $(POWER_WINDOWS)

# gate-level workload run with the netlists of both databases, dumped at every window edge
power-sim:
	$(call stage,$(POWER_DIR)/sim/windows.txt,$(POWER_SLICE_ODB) $(POWER_TOP) $(POWER_SOURCES),\
	  $(POWER_ENV) tests/power/simulate.sh $(POWER_DIR)/sim $(POWER_SLICE_ODB) $(POWER_TOP))

# window activity on the pins, and standard-cell power at TT for every window and level on parasitics
# estimated from placement
power-activity: power-sim
	$(call stage,$(POWER_DIR)/power/sessions.txt,$(POWER_DIR)/sim/windows.txt.key tests/power/power.sh \
	  tests/power/saif_window.py tests/power/power.tcl,\
	  $(POWER_ENV) WINDOWS="$(POWER_WINDOWS)" tests/power/power.sh $(POWER_DIR)/sim $(POWER_DIR)/power \
	  $(POWER_SLICE_ODB) $(POWER_TOP))

power-estimate: power-activity
	@status=0; python3 tests/power/power_check.py $(POWER_DIR)/power --windows $(POWER_WINDOWS) \
	  > $(POWER_DIR)/estimate.txt || status=1; cat $(POWER_DIR)/estimate.txt; exit $$status

# The final netlists, linked flat with the extracted parasitics of the top and of every slice, at TT.
# The databases simulated must be the ones that these netlists were written from.
POWER_FLAT_ENV = $(POWER_ENV) JOBS=$(words $(POWER_WINDOWS)) MACRO_LIBS="$(RAM_LIBS)" \
  TOP_NETLIST=$(POWER_TOP_NETLIST) SLICE_NETLIST=$(POWER_SLICE_NETLIST) TOP_SPEF=$(POWER_TOP_SPEF) \
  SDC=constraints/kv_write_scheduler.func.sdc

# missing final files stop the check before the simulation
power-final-files:
	@for file in $(POWER_SLICE_NETLIST) $(POWER_TOP_NETLIST) $(POWER_SLICE_SPEF) $(POWER_TOP_SPEF); do \
	  test -f $$file || { echo "FAIL missing file $$file"; echo "POWER FAIL"; exit 1; }; \
	done

power: power-final-files power-activity
	@status=0; $(POWER_FLAT_ENV) WINDOWS="$(POWER_WINDOWS)" SLICE_SPEF=$(POWER_SLICE_SPEF) \
	  tests/power/flat_power.sh $(POWER_DIR)/extracted $(POWER_DIR)/power/activity > $(POWER_DIR)/power.txt || status=1; \
	  cat $(POWER_DIR)/power.txt; exit $$status

power-sram: power-activity
	@status=0; python3 tests/power/sram_check.py $(POWER_DIR)/power/activity --windows $(POWER_WINDOWS) \
	  > $(POWER_DIR)/sram.txt || status=1; cat $(POWER_DIR)/sram.txt; exit $$status

# flops behind clock gates and SLVT share, per level; the top counts its slices' flops
POWER_QUIET := grep -v '^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components'

power-gating:
	@mkdir -p $(POWER_DIR)/cells
	@status=0; \
	OUT=$(POWER_DIR)/cells ODB=$(POWER_SLICE_ODB) $(OPENROAD) tests/power/gating.tcl \
	  > $(POWER_DIR)/cells/gating_slice.log 2>&1 || status=1; \
	OUT=$(POWER_DIR)/cells ODB=$(POWER_TOP_ODB) SLICE_COUNTS=$(POWER_DIR)/cells/gating_kv_slice.txt $(OPENROAD) tests/power/gating.tcl \
	  > $(POWER_DIR)/cells/gating_top.log 2>&1 || status=1; \
	cat $(POWER_DIR)/cells/gating_slice.log $(POWER_DIR)/cells/gating_top.log | $(POWER_QUIET); \
	exit $$status

power-threshold:
	@mkdir -p $(POWER_DIR)/cells
	@status=0; \
	ODB=$(POWER_SLICE_ODB) $(OPENROAD) tests/power/threshold.tcl > $(POWER_DIR)/cells/threshold_slice.log 2>&1 || status=1; \
	ODB=$(POWER_TOP_ODB) $(OPENROAD) tests/power/threshold.tcl > $(POWER_DIR)/cells/threshold_top.log 2>&1 || status=1; \
	cat $(POWER_DIR)/cells/threshold_slice.log $(POWER_DIR)/cells/threshold_top.log | $(POWER_QUIET); \
	exit $$status

# each check once on a bad input, where it must fail
power-faults: power-fault-power power-fault-annotation power-fault-parasitics power-fault-sram power-fault-gating \
  power-fault-threshold

power-fault-power: power-activity
	@mkdir -p $(POWER_DIR)/fault
	@if python3 tests/power/power_check.py $(POWER_DIR)/power --windows full_load full_load decode \
	  > $(POWER_DIR)/fault/power.txt; then cat $(POWER_DIR)/fault/power.txt; echo "the power check passed full load as idle"; exit 1; fi
	@grep '^FAIL .*idle' $(POWER_DIR)/fault/power.txt | head -3
	@echo "full load given as the idle window: the power check failed as it must"

# the slice's activity read one level too high in the hierarchy, so that no pin matches
POWER_WRONG_SCOPE := $(foreach window,$(POWER_WINDOWS),\
  $(window).u_slice0 $(POWER_DIR)/power/activity/$(window).u_slice0.saif kv_power_tb/bench/dut)

power-fault-annotation: power-activity
	@mkdir -p $(POWER_DIR)/fault/power/kv_slice
	@ln -sfn ../../power/activity $(POWER_DIR)/fault/power/activity
	$(POWER_ENV) OUT=$(POWER_DIR)/fault/power/kv_slice ODB=$(POWER_SLICE_ODB) SDC=constraints/kv_slice.func.sdc SPEF= \
	  MACRO_LIBS="$(RAM_LIBS)" ACTIVITY="$(POWER_WRONG_SCOPE)" $(OPENROAD) tests/power/power.tcl \
	  > $(POWER_DIR)/fault/annotation.log 2>&1
	@if python3 tests/power/power_check.py $(POWER_DIR)/fault/power --windows $(POWER_WINDOWS) \
	  > $(POWER_DIR)/fault/annotation.txt; then cat $(POWER_DIR)/fault/annotation.txt; echo "the power check passed unannotated pins"; exit 1; fi
	@grep '^FAIL .*annotated' $(POWER_DIR)/fault/annotation.txt
	@echo "activity read under the wrong scope: the power check failed as it must"

# the slice's SPEF without every second net
POWER_HALF_SPEF := $(POWER_DIR)/fault/kv_slice_half.spef

power-fault-parasitics: power-activity
	@test -f "$(POWER_SLICE_SPEF)" || { echo "no slice SPEF at $(POWER_SLICE_SPEF), so the case cannot be made"; exit 1; }
	@mkdir -p $(POWER_DIR)/fault
	python3 tests/cases/drop_spef_nets.py $(POWER_SLICE_SPEF) $(POWER_HALF_SPEF)
	@if $(POWER_FLAT_ENV) WINDOWS="$(POWER_WINDOWS)" SLICE_SPEF=$(POWER_HALF_SPEF) tests/power/flat_power.sh \
	  $(POWER_DIR)/fault/extracted $(POWER_DIR)/power/activity > $(POWER_DIR)/fault/parasitics.txt 2>&1; then \
	  cat $(POWER_DIR)/fault/parasitics.txt; echo "the power check passed half of the slice's parasitics"; exit 1; fi
	@grep '^FAIL .* net drivers .*annotated' $(POWER_DIR)/fault/parasitics.txt || \
	  { cat $(POWER_DIR)/fault/parasitics.txt; echo "the power check failed, but not on annotation"; exit 1; }
	@echo "half of the slice's nets without parasitics: the power check failed as it must"

power-fault-sram: power-activity
	@mkdir -p $(POWER_DIR)/fault
	@if python3 tests/power/sram_check.py $(POWER_DIR)/power/activity --windows full_load full_load decode \
	  > $(POWER_DIR)/fault/sram.txt; then cat $(POWER_DIR)/fault/sram.txt; echo "the SRAM check passed full load as idle"; exit 1; fi
	@grep '^FAIL' $(POWER_DIR)/fault/sram.txt | head -3
	@echo "full load given as the idle window: the SRAM check failed as it must"

power-fault-gating:
	@mkdir -p $(POWER_DIR)/fault
	ODB=$(POWER_SLICE_ODB) DAMAGED=$(POWER_DIR)/fault/ungated.odb $(OPENROAD) tests/cases/bypass_clock_gates.tcl \
	  > $(POWER_DIR)/fault/ungated.log 2>&1
	@if OUT=$(POWER_DIR)/fault ODB=$(POWER_DIR)/fault/ungated.odb $(OPENROAD) tests/power/gating.tcl \
	  > $(POWER_DIR)/fault/gating.txt 2>&1; then cat $(POWER_DIR)/fault/gating.txt; echo "the gating check passed a slice without gates"; exit 1; fi
	@grep 'moved' $(POWER_DIR)/fault/ungated.log
	@grep 'GATING FAIL' $(POWER_DIR)/fault/gating.txt
	@echo "clock gates bypassed: the gating check failed as it must"

power-fault-threshold:
	@mkdir -p $(POWER_DIR)/fault
	ODB=$(POWER_SLICE_ODB) DAMAGED=$(POWER_DIR)/fault/slvt.odb $(OPENROAD) tests/cases/swap_to_slvt.tcl \
	  > $(POWER_DIR)/fault/slvt.log 2>&1
	@if ODB=$(POWER_DIR)/fault/slvt.odb $(OPENROAD) tests/power/threshold.tcl \
	  > $(POWER_DIR)/fault/threshold.txt 2>&1; then cat $(POWER_DIR)/fault/threshold.txt; echo "the SLVT check passed an all-SLVT slice"; exit 1; fi
	@grep 'swapped' $(POWER_DIR)/fault/slvt.log
	@grep 'SLVT FAIL' $(POWER_DIR)/fault/threshold.txt
	@echo "every cell swapped to SLVT: the SLVT check failed as it must"
