NUM_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PLACE_DENSITY ?= 0.60
# the slice's south pins: "spread" over 80% of the edge, or "packed" as place_pins leaves them
# (runs/top_hot_spot.rst: spread pins eased the top's center band; the slice's port paths then
# take their hold margin at its global route, flow/groute.tcl)
SLICE_SOUTH_PINS ?= spread

SLICE_DIR := build/kv_slice
TOP_DIR := build/kv_write_scheduler

rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
SLICE_RTL := $(call rtl_files,designs/kv_slice.json)
TOP_RTL := $(call rtl_files,design.json)

RAMS := fakeram_256x64 fakeram7_256x32
RAM_LEFS := $(foreach ram,$(RAMS),$(PLATFORM_DIR)/lef/$(ram).lef)
RAM_LIBS := $(foreach ram,$(RAMS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)
SLICE_VIEWS := $(SLICE_DIR)/kv_slice.lef $(SLICE_DIR)/kv_slice_slow.lib $(SLICE_DIR)/kv_slice_typical.lib \
  $(SLICE_DIR)/kv_slice_fast.lib

TOOLS := $(shell yosys -V; openroad -version)
SETTINGS = $(TOOLS) threads $(NUM_THREADS) density $(PLACE_DENSITY) south_pins $(SLICE_SOUTH_PINS)

# A stage runs again only when the content of its inputs, the tools or the settings change.
# $(call stage,OUTPUT,INPUTS,COMMAND)
define stage
	@mkdir -p $(dir $(1))
	@key=$$( (sha256sum $(2); echo '$(SETTINGS)') | sha256sum | cut -c1-64); \
	if [ -f $(1) ] && [ "$$(cat $(1).key 2>/dev/null)" = "$$key" ]; then \
	  echo "$(1) is up to date"; \
	else \
	  rm -f $(1).key; \
	  echo "making $(1)"; \
	  log=$(basename $(1)).log; \
	  if /usr/bin/time -f "%e s, %M kB" -o $(basename $(1)).time $(3) > $$log 2>&1; then \
	    echo $$key > $(1).key; \
	  else \
	    tail -20 $$log; echo "$(1) failed, see $$log"; exit 1; \
	  fi; \
	fi
endef

OPENROAD := openroad -exit -no_init
SLICE_ENV := env DESIGN=kv_slice OUT_DIR=$(SLICE_DIR) FLOW_DIR=flow FLOW_HOME=$(FLOW_HOME) SOUTH_PINS=$(SLICE_SOUTH_PINS) \
  PLATFORM_DIR=$(PLATFORM_DIR) NUM_THREADS=$(NUM_THREADS) PLACE_DENSITY=$(PLACE_DENSITY) \
  SDC=constraints/kv_slice.func.sdc SCAN_CHAINS="clk {0 1 2 3}" MACRO_LEFS="$(RAM_LEFS)" \
  MACRO_LIBS_SLOW="$(RAM_LIBS)" MACRO_LIBS_TYPICAL="$(RAM_LIBS)" MACRO_LIBS_FAST="$(RAM_LIBS)"

.PHONY: all slice top slice-synth slice-floorplan slice-gplace slice-place slice-cts slice-groute slice-route \
  slice-eco slice-finish slice-gds slice-views slice-cts-views slice-image slice-layout-image signoff clean

all: top-place

slice: slice-gds slice-views

top: top-place

slice-synth:
	$(call stage,$(SLICE_DIR)/1_synth.v,flow/synth.tcl flow/abc_delay.script $(SLICE_RTL),\
	  $(SLICE_ENV) RTL_FILES="$(SLICE_RTL)" MACROS="$(RAMS)" BLACKBOXES="" CLOCK_PERIOD_PS=1176 yosys -c flow/synth.tcl)

slice-floorplan: slice-synth
	$(call stage,$(SLICE_DIR)/2_floorplan.odb,$(SLICE_DIR)/1_synth.v.key flow/load.tcl flow/report.tcl \
	  flow/scan.tcl flow/slice_floorplan.tcl constraints/kv_slice.func.sdc,$(SLICE_ENV) $(OPENROAD) flow/slice_floorplan.tcl)

slice-gplace: slice-floorplan
	$(call stage,$(SLICE_DIR)/3_gplace.odb,$(SLICE_DIR)/2_floorplan.odb.key flow/gplace.tcl,\
	  $(SLICE_ENV) $(OPENROAD) flow/gplace.tcl)

slice-place: slice-gplace
	$(call stage,$(SLICE_DIR)/4_place.odb,$(SLICE_DIR)/3_gplace.odb.key flow/place.tcl,\
	  $(SLICE_ENV) $(OPENROAD) flow/place.tcl)

slice-cts: slice-place
	$(call stage,$(SLICE_DIR)/5_cts.odb,$(SLICE_DIR)/4_place.odb.key flow/cts.tcl,\
	  $(SLICE_ENV) $(OPENROAD) flow/cts.tcl)

slice-groute: slice-cts
	$(call stage,$(SLICE_DIR)/6_groute.odb,$(SLICE_DIR)/5_cts.odb.key flow/groute.tcl,\
	  $(SLICE_ENV) $(OPENROAD) flow/groute.tcl)

slice-route: slice-groute
	$(call stage,$(SLICE_DIR)/7_route.odb,$(SLICE_DIR)/6_groute.odb.key flow/route.tcl,\
	  $(SLICE_ENV) $(OPENROAD) flow/route.tcl)

# hold, slew and setup repair on the routed slice by threshold-voltage swaps, which change no
# wire, then hold buffers for what the swaps leave, with the changed nets routed again, and the
# swaps once more on the parasitics of the new routes (run T's slice: a pin at 329 ps of slew and a
# register at -6.1 ps of hold appeared on nets that the buffers' step routed again). Sign-off reads
# the slice's port paths about 15 ps worse than the flow (run T: -10.1 ps where the flow read
# +5.0), so setup is repaired to a higher target and the hold swaps keep a wider setup margin.
SLICE_SETUP_TARGET := 20
SLICE_ECO_SETUP_MARGIN := 25
SLICE_ECO_SLEW_LIMIT := 300
slice-eco: private SETTINGS += setup_target $(SLICE_SETUP_TARGET) setup_margin $(SLICE_ECO_SETUP_MARGIN) slew_limit $(SLICE_ECO_SLEW_LIMIT)
slice-eco: slice-route
	$(call stage,$(SLICE_DIR)/7_eco.odb,$(SLICE_DIR)/7_route.odb.key flow/extract.tcl flow/eco.tcl \
	  flow/top_eco_setup.tcl flow/eco_route.tcl,$(SLICE_ENV) ECO_SETUP_MARGIN=$(SLICE_ECO_SETUP_MARGIN) ECO_SLEW_LIMIT=$(SLICE_ECO_SLEW_LIMIT) sh -c '\
	  ECO_IN=7_route ECO_OUT=7_eco_vt $(OPENROAD) flow/extract.tcl && \
	  ECO_IN=7_route ECO_OUT=7_eco_vt $(OPENROAD) flow/eco.tcl && \
	  ECO_IN=7_eco_vt ECO_SPEF=7_eco_vt ECO_OUT=7_eco_setup SETUP_TARGET=$(SLICE_SETUP_TARGET) $(OPENROAD) flow/top_eco_setup.tcl && \
	  ECO_IN=7_eco_setup ECO_SPEF=7_eco_vt ECO_OUT=7_eco_buf $(OPENROAD) flow/eco_route.tcl && \
	  ECO_IN=7_eco_buf ECO_OUT=7_eco_vt2 $(OPENROAD) flow/extract.tcl && \
	  ECO_IN=7_eco_buf ECO_OUT=7_eco_vt2 $(OPENROAD) flow/eco.tcl && \
	  ECO_IN=7_eco_vt2 ECO_SPEF=7_eco_vt2 ECO_OUT=7_eco SETUP_TARGET=$(SLICE_SETUP_TARGET) $(OPENROAD) flow/top_eco_setup.tcl')

# fill, final netlist, DEF, extracted parasitics and timing at both corners
slice-finish: slice-eco
	$(call stage,$(SLICE_DIR)/8_final.odb,$(SLICE_DIR)/7_eco.odb.key flow/finish.tcl,\
	  $(SLICE_ENV) FINISH_IN=7_eco $(OPENROAD) flow/finish.tcl)

# cells stay instances of the kit's layouts, and the SRAMs are left as empty cells
slice-gds: slice-finish
	$(call stage,$(SLICE_DIR)/kv_slice.gds,$(SLICE_DIR)/8_final.odb.key flow/gds.py,\
	  env DEF=$(SLICE_DIR)/8_final.def GDS=$(SLICE_DIR)/kv_slice.gds DESIGN=kv_slice PLATFORM_DIR=$(PLATFORM_DIR) \
	  MACRO_LEFS="$(RAM_LEFS)" klayout -zz -r flow/gds.py)

# views of the routed slice for the top, one corner a session
VIEW_INPUTS := $(SLICE_DIR)/8_final.odb.key flow/views.tcl constraints/kv_slice.view.sdc
VIEW_RUN := VIEW_SDC=constraints/kv_slice.view.sdc $(OPENROAD) flow/views.tcl

slice-views: slice-finish
	$(call stage,$(SLICE_DIR)/kv_slice_slow.lib,$(VIEW_INPUTS),$(SLICE_ENV) CORNER=slow $(VIEW_RUN))
	$(call stage,$(SLICE_DIR)/kv_slice_typical.lib,$(VIEW_INPUTS),$(SLICE_ENV) CORNER=typical $(VIEW_RUN))
	$(call stage,$(SLICE_DIR)/kv_slice_fast.lib,$(VIEW_INPUTS),$(SLICE_ENV) CORNER=fast $(VIEW_RUN))

# views of the slice after its clock tree, with estimated parasitics, so that the top can be laid
# out before the slice is routed
SLICE_CTS_VIEWS := $(SLICE_DIR)/cts_views
CTS_VIEW_INPUTS := $(SLICE_DIR)/5_cts.odb.key flow/views.tcl constraints/kv_slice.view.sdc
CTS_VIEW_RUN := VIEW_SOURCE=5_cts VIEW_DIR=$(SLICE_CTS_VIEWS) $(VIEW_RUN)

slice-cts-views: slice-cts
	$(call stage,$(SLICE_CTS_VIEWS)/kv_slice_slow.lib,$(CTS_VIEW_INPUTS),$(SLICE_ENV) CORNER=slow $(CTS_VIEW_RUN))
	$(call stage,$(SLICE_CTS_VIEWS)/kv_slice_typical.lib,$(CTS_VIEW_INPUTS),$(SLICE_ENV) CORNER=typical $(CTS_VIEW_RUN))
	$(call stage,$(SLICE_CTS_VIEWS)/kv_slice_fast.lib,$(CTS_VIEW_INPUTS),$(SLICE_ENV) CORNER=fast $(CTS_VIEW_RUN))

# picture of the placed slice: cells by threshold voltage, macros, keep-outs
slice-image: slice-place
	$(call stage,$(SLICE_DIR)/4_place_image.png,$(SLICE_DIR)/4_place.odb.key flow/image.tcl flow/image.py,\
	  sh -c 'ODB=$(SLICE_DIR)/4_place.odb BOXES=$(SLICE_DIR)/4_place.boxes $(OPENROAD) flow/image.tcl && \
	  BOXES=$(SLICE_DIR)/4_place.boxes PNG=$(CURDIR)/$(SLICE_DIR)/4_place_image.png klayout -zz -r flow/image.py')

# picture of the routed slice from its GDS
slice-layout-image: slice-gds
	$(call stage,$(SLICE_DIR)/kv_slice_image.png,$(SLICE_DIR)/kv_slice.gds.key flow/layout_image.py,\
	  env GDS=$(SLICE_DIR)/kv_slice.gds PNG=$(SLICE_DIR)/kv_slice_image.png PLATFORM_DIR=$(PLATFORM_DIR) \
	  klayout -zz -r flow/layout_image.py)

# Every level from RTL to GDS, the full sign-off of each level, and the project's own checks.
# Every part runs, and the last line counts those that failed.
SIGNOFF_DIR := build/signoff
OWN_CHECKS := check-floorplan "scan-check LEVEL=kv_slice" "scan-check LEVEL=kv_write_scheduler" xcheck \
  power-checks flat-timing flat-timing-fault

signoff: slice-gds slice-views top-gds
	@failed=0; \
	for level in kv_slice kv_write_scheduler; do \
	  signoff run signoff/$$level.toml --out $(SIGNOFF_DIR)/$$level || failed=$$((failed + 1)); \
	done; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { failed=$$((failed + 1)); echo "$$check failed"; }; \
	done; \
	echo "sign-off runs and own checks failed: $$failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(SLICE_DIR) $(TOP_DIR)

include flow/top.mk
-include model/model.mk
include ci.mk
include tests/checks.mk
include tests/power.mk
include tests/timing.mk
