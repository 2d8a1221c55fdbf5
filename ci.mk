CI_DIR := build/ci

.PHONY: ci ci-function ci-mutants-top ci-mutants-slice ci-layout ci-top-early ci-slice-early \
  check-floorplan check-floorplan-fault

# Each step writes its own log. The steps share no outputs, so they run side by side, and the
# slice's placement and the top's synthesis each belong to one step alone.
CI_STEPS := ci-mutants-top ci-layout ci-function ci-top-early ci-mutants-slice

ci:
	@mkdir -p $(CI_DIR)
	@for step in $(CI_STEPS); do \
	  ( start=$$(date +%s); \
	    $(MAKE) --no-print-directory $$step > $(CI_DIR)/$$step.log 2>&1; \
	    echo "$$? $$(( $$(date +%s) - start ))" > $(CI_DIR)/$$step.status ) & \
	done; wait
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  read status seconds < $(CI_DIR)/$$step.status; \
	  echo "== $$step: exit $$status after $$seconds s"; \
	  cat $(CI_DIR)/$$step.log; \
	  if [ $$status -eq 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "$$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# function: lock, design description, bench and coverage at both levels
ci-function:
	signoff run signoff/kv_write_scheduler.toml --only lock,design,bench,coverage --out $(CI_DIR)/kv_write_scheduler.function
	signoff run signoff/kv_slice.toml --only lock,design,bench,coverage --out $(CI_DIR)/kv_slice.function

# mutants at both levels, each drawn from that level's RTL
ci-mutants-top:
	signoff run signoff/kv_write_scheduler.toml --only mutants -j 6 --out $(CI_DIR)/kv_write_scheduler.mutants

ci-mutants-slice:
	signoff run signoff/kv_slice.toml --only mutants -j 3 --out $(CI_DIR)/kv_slice.mutants

# the slice through global placement, its floorplan and scan targets, and its early sign-off
ci-layout: slice-gplace
	$(MAKE) --no-print-directory check-floorplan check-floorplan-fault ci-slice-early

ci-slice-early:
	signoff run signoff/kv_slice.toml --early $(SLICE_DIR)/3_gplace.odb --out $(CI_DIR)/kv_slice.early

# the top's own synthesis, with the slice as a black box
$(TOP_DIR)/1_synth.v: $(TOP_RTL) flow/synth.tcl flow/abc_delay.script
	$(call stage,$(TOP_DIR)/1_synth.v,flow/synth.tcl flow/abc_delay.script $(TOP_RTL),\
	  $(TOP_RUN) RTL_FILES="$(TOP_RTL)" MACROS="$(RAMS)" BLACKBOXES="kv_slice" CLOCK_PERIOD_PS=1176 yosys -c flow/synth.tcl)

ci-top-early: $(TOP_DIR)/1_synth.v
	signoff run signoff/kv_write_scheduler.toml --early $(TOP_DIR)/1_synth.v --out $(CI_DIR)/kv_write_scheduler.early

# floorplan and scan targets on the placed slice, and once on a damaged copy that must fail
CHECK_SLICE := env DESIGN=kv_slice PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(RAM_LEFS)"

check-floorplan: slice-gplace
	$(CHECK_SLICE) STAGE=gplace ODB=$(SLICE_DIR)/3_gplace.odb $(OPENROAD) flow/check_floorplan.tcl

check-floorplan-fault: slice-gplace
	@mkdir -p $(CI_DIR)
	$(CHECK_SLICE) ODB=$(SLICE_DIR)/3_gplace.odb DAMAGED=$(CI_DIR)/damaged.odb $(OPENROAD) tests/cases/damage_floorplan.tcl
	@if $(CHECK_SLICE) STAGE=gplace ODB=$(CI_DIR)/damaged.odb $(OPENROAD) flow/check_floorplan.tcl > $(CI_DIR)/damaged.log 2>&1; then \
	  cat $(CI_DIR)/damaged.log; echo "the floorplan check passed a damaged floorplan"; exit 1; fi
	@grep -c '^FAIL' $(CI_DIR)/damaged.log | xargs echo "damaged floorplan: failures found:"
	@grep '^FAIL' $(CI_DIR)/damaged.log
