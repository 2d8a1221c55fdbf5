# the top's stages run one after another with nothing beside them
TOP_THREADS := 8

# the center band is sized at the slices' 54%, so the placer's target must stand well above it
TOP_PLACE_DENSITY := 0.75
TOP_SDC := constraints/kv_write_scheduler.func.sdc
TOP_SHIFT_SDC := constraints/kv_write_scheduler.shift.sdc

# The top is laid out and timed throughout against the routed slice's views, which sign-off reads.
# Run T laid it out against the post-CTS LEF, whose obstructions stop 0.3 um short of the routed
# one's, and the macros check failed on it. Run W repaired its tree and global route against the
# post-CTS timing views and its ECO against the routed ones: the ECO found hold -37.2 ps at FF on
# port inputs into slices 1 and 2 (chunk_header, scan_in, chunk_valid) that the repairs had read as
# met, and its swaps alone could not mend them (-35.1 ps in 7_final).
SLICE_LEF ?= $(SLICE_DIR)/kv_slice.lef
SLICE_LIB_SLOW ?= $(SLICE_DIR)/kv_slice_slow.lib
SLICE_LIB_FAST ?= $(SLICE_DIR)/kv_slice_fast.lib
SLICE_ABSTRACT := $(SLICE_LEF) $(SLICE_LIB_SLOW) $(SLICE_LIB_FAST)
# the top reads the slice's views as they stand, keyed by their content, and builds them only when
# one is missing, so that it never starts the slice flow over a slice run in progress
TOP_SLICE_VIEWS := $(if $(filter-out $(wildcard $(SLICE_ABSTRACT)),$(SLICE_ABSTRACT)),slice-views)

TOP_RUN := env DESIGN=kv_write_scheduler OUT_DIR=$(TOP_DIR) FLOW_DIR=flow FLOW_HOME=$(FLOW_HOME) \
  PLATFORM_DIR=$(PLATFORM_DIR) NUM_THREADS=$(TOP_THREADS) PLACE_DENSITY=$(TOP_PLACE_DENSITY) SDC=$(TOP_SDC) SHIFT_SDC=$(TOP_SHIFT_SDC) \
  MACRO_LEFS="$(SLICE_LEF)" MACRO_LIBS_SLOW="$(SLICE_LIB_SLOW)" MACRO_LIBS_FAST="$(SLICE_LIB_FAST)"

# the root stage rule keys on SETTINGS, which here holds the top's own thread count and density
top-synth top-floorplan top-place top-image: private SETTINGS = $(TOOLS) threads $(TOP_THREADS) density $(TOP_PLACE_DENSITY)

.PHONY: top-synth top-floorplan top-place top-image

top-synth:
	@test -n "$(TOP_RTL)" || { echo "design.json lists no RTL files"; exit 1; }
	$(call stage,$(TOP_DIR)/1_synth.v,flow/synth.tcl flow/abc_delay.script $(TOP_RTL),\
	  $(TOP_RUN) RTL_FILES="$(TOP_RTL)" MACROS="$(RAMS)" BLACKBOXES="kv_slice" CLOCK_PERIOD_PS=1176 yosys -c flow/synth.tcl)
	$(call stage,$(TOP_DIR)/1_link.odb,$(TOP_DIR)/1_synth.v.key $(SLICE_ABSTRACT) flow/load.tcl \
	  flow/report.tcl flow/top_checks.tcl flow/top_link.tcl $(TOP_SDC),$(TOP_RUN) $(OPENROAD) flow/top_link.tcl)

top-synth: $(TOP_SLICE_VIEWS)

top-floorplan: top-synth
	$(call stage,$(TOP_DIR)/2_floorplan.odb,$(TOP_DIR)/1_link.odb.key flow/scan.tcl flow/top_floorplan.tcl,\
	  $(TOP_RUN) $(OPENROAD) flow/top_floorplan.tcl)

top-place: top-floorplan
	$(call stage,$(TOP_DIR)/3_place.odb,$(TOP_DIR)/2_floorplan.odb.key flow/scan.tcl flow/top_common.tcl flow/top_layer_rc.tcl \
	  flow/top_enable_trees.tcl flow/top_place.tcl $(TOP_SHIFT_SDC),\
	  $(TOP_RUN) $(OPENROAD) flow/top_place.tcl)


# picture of the placed top: cells by threshold voltage, slices, taps and pins
top-image: top-place
	$(call stage,$(TOP_DIR)/3_place_image.png,$(TOP_DIR)/3_place.odb.key flow/image.tcl flow/image.py,\
	  sh -c 'ODB=$(TOP_DIR)/3_place.odb BOXES=$(TOP_DIR)/3_place.boxes $(OPENROAD) flow/image.tcl && \
	  BOXES=$(TOP_DIR)/3_place.boxes PNG=$(CURDIR)/$(TOP_DIR)/3_place_image.png WIDTH=160 HEIGHT=2200 klayout -zz -r flow/image.py')

.PHONY: top-cts top-groute top-route top-eco top-finish top-gds top-layout-image

top-cts top-groute top-finish: private SETTINGS = $(TOOLS) threads $(TOP_THREADS) density $(TOP_PLACE_DENSITY)

# detailed routing is most of the top's run time and nothing of the top runs beside it, so it gets
# 12 of the machine's 15 cores (run W's took 2 h 02 min at 8)
TOP_ROUTE_THREADS := 12
top-route: private SETTINGS = $(TOOLS) threads $(TOP_ROUTE_THREADS) density $(TOP_PLACE_DENSITY)
# The ECO's detailed route (flow/top_eco_droute.tcl) runs at 8 threads. At 12, on run AA, in the
# hold stage's session with both corners' SPEF loaded, it stood at 52 violations after its fourth
# iteration, and its fifth, a 'stubborn tiles' iteration, grew to 49 GB and was killed by the
# machine's 47 GB.
TOP_ECO_ROUTE_THREADS := 8
top-eco: private SETTINGS = $(TOOLS) threads $(TOP_THREADS) route_threads $(TOP_ECO_ROUTE_THREADS) density $(TOP_PLACE_DENSITY)

top-cts: top-place
	$(call stage,$(TOP_DIR)/4_cts.odb,$(TOP_DIR)/3_place.odb.key flow/top_common.tcl flow/top_layer_rc.tcl flow/top_cts.tcl \
	  flow/top_legalize.tcl flow/top_enable_trees.tcl flow/top_cts_repair.tcl,$(TOP_RUN) sh -c '$(OPENROAD) flow/top_cts.tcl && $(OPENROAD) flow/top_cts_repair.tcl')

# global route, written before repair, then repair and a second global route
top-groute: top-cts
	$(call stage,$(TOP_DIR)/5_groute_before.odb,$(TOP_DIR)/4_cts.odb.key flow/top_common.tcl flow/top_layer_rc.tcl flow/top_groute.tcl,\
	  $(TOP_RUN) $(OPENROAD) flow/top_groute.tcl)
	$(call stage,$(TOP_DIR)/5_groute_repaired.odb,$(TOP_DIR)/5_groute_before.odb.key flow/top_common.tcl flow/top_layer_rc.tcl \
	  flow/top_legalize.tcl flow/top_full_route.tcl flow/top_grepair.tcl,\
	  $(TOP_RUN) $(OPENROAD) flow/top_grepair.tcl)
	$(call stage,$(TOP_DIR)/5_groute.odb,$(TOP_DIR)/5_groute_repaired.odb.key flow/top_common.tcl flow/top_layer_rc.tcl \
	  flow/top_legalize.tcl flow/top_full_route.tcl flow/top_enable_trees.tcl flow/top_groute_final.tcl,\
	  $(TOP_RUN) $(OPENROAD) flow/top_groute_final.tcl)

top-route: top-groute
	$(call stage,$(TOP_DIR)/6_route.odb,$(TOP_DIR)/5_groute.odb.key flow/top_route.tcl,\
	  $(TOP_RUN) NUM_THREADS=$(TOP_ROUTE_THREADS) $(OPENROAD) flow/top_route.tcl)

# the ECO and the finish read the same routed slice views as the stages before them
SLICE_FINAL_VIEWS := $(SLICE_ABSTRACT)
TOP_FINAL_RUN := $(TOP_RUN)

# hold, slew and then setup repair on the routed top by threshold-voltage swaps, which change no
# wire, then hold buffers for what the swaps leave, with the changed nets and the nets of the
# route's last markers routed again, and the swaps once more on the parasitics of the new routes.
# Each step writes a database of its own and runs again only when its inputs change.
top-eco: top-route slice-views
	$(call stage,$(TOP_DIR)/6_eco_setup.odb,$(TOP_DIR)/6_route.odb.key $(SLICE_FINAL_VIEWS) flow/top_net_names.tcl \
	  flow/extract.tcl flow/eco.tcl flow/top_eco_setup.tcl,\
	  $(TOP_FINAL_RUN) sh -c 'ECO_IN=6_route ECO_OUT=6_route_named $(OPENROAD) flow/top_net_names.tcl && \
	  ECO_IN=6_route_named ECO_OUT=6_eco_hold $(OPENROAD) flow/extract.tcl && \
	  ECO_IN=6_route_named ECO_OUT=6_eco_hold $(OPENROAD) flow/eco.tcl && \
	  ECO_IN=6_eco_hold ECO_SPEF=6_eco_hold ECO_OUT=6_eco_setup $(OPENROAD) flow/top_eco_setup.tcl')
	$(call stage,$(TOP_DIR)/6_eco_groute.odb,$(TOP_DIR)/6_eco_setup.odb.key flow/top_common.tcl flow/top_layer_rc.tcl \
	  flow/top_eco_hold.tcl,\
	  $(TOP_FINAL_RUN) ECO_IN=6_eco_setup ECO_SPEF=6_eco_hold ECO_OUT=6_eco_groute ROUTE_DRC=6_route_drc.rpt \
	  $(OPENROAD) flow/top_eco_hold.tcl)
	$(call stage,$(TOP_DIR)/6_eco_buf.odb,$(TOP_DIR)/6_eco_groute.odb.key flow/top_eco_droute.tcl,\
	  $(TOP_FINAL_RUN) ECO_IN=6_eco_groute ECO_OUT=6_eco_buf NUM_THREADS=$(TOP_ECO_ROUTE_THREADS) \
	  $(OPENROAD) flow/top_eco_droute.tcl)
	$(call stage,$(TOP_DIR)/6_eco.odb,$(TOP_DIR)/6_eco_buf.odb.key flow/extract.tcl flow/eco.tcl flow/top_eco_setup.tcl,\
	  $(TOP_FINAL_RUN) sh -c 'ECO_IN=6_eco_buf ECO_OUT=6_eco_vt2 $(OPENROAD) flow/extract.tcl && \
	  ECO_IN=6_eco_buf ECO_OUT=6_eco_vt2 $(OPENROAD) flow/eco.tcl && \
	  ECO_IN=6_eco_vt2 ECO_SPEF=6_eco_vt2 ECO_OUT=6_eco $(OPENROAD) flow/top_eco_setup.tcl')

# fill, final netlist, DEF, the top's extracted parasitics and timing at both corners
top-finish: top-eco
	$(call stage,$(TOP_DIR)/7_final.odb,$(TOP_DIR)/6_eco.odb.key $(SLICE_FINAL_VIEWS) flow/top_finish.tcl,\
	  $(TOP_FINAL_RUN) FINISH_IN=6_eco $(OPENROAD) flow/top_finish.tcl)

# KLayout's reader finds a relative LEF path from the DEF's folder, so the slice's LEF goes by its full path
top-gds: top-finish slice-gds
	$(call stage,$(TOP_DIR)/kv_write_scheduler.gds,$(TOP_DIR)/7_final.odb.key $(SLICE_DIR)/kv_slice.gds.key flow/gds.py,\
	  env DEF=$(TOP_DIR)/7_final.def GDS=$(TOP_DIR)/kv_write_scheduler.gds DESIGN=kv_write_scheduler \
	  PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(abspath $(SLICE_DIR)/kv_slice.lef)" MACRO_GDS=$(SLICE_DIR)/kv_slice.gds klayout -zz -r flow/gds.py)

top-layout-image: top-gds
	$(call stage,$(TOP_DIR)/kv_write_scheduler_image.png,$(TOP_DIR)/kv_write_scheduler.gds.key flow/layout_image.py,\
	  sh -c 'env GDS=$(TOP_DIR)/kv_write_scheduler.gds PNG=$(TOP_DIR)/kv_write_scheduler_image.png PLATFORM_DIR=$(PLATFORM_DIR) \
	  WIDTH=240 HEIGHT=3300 klayout -zz -r flow/layout_image.py && \
	  env GDS=$(TOP_DIR)/kv_write_scheduler.gds PNG=$(TOP_DIR)/kv_write_scheduler_center.png PLATFORM_DIR=$(PLATFORM_DIR) \
	  BOX="0 760 117.6 920" WIDTH=900 HEIGHT=1230 klayout -zz -r flow/layout_image.py')

# the slice's supply feed points for its own IR check, where the top's grid meets each slice
.PHONY: slice-power-sources
slice-power-sources: top-floorplan
	$(call stage,$(TOP_DIR)/slice_power_sources.txt,$(TOP_DIR)/2_floorplan.odb.key flow/slice_power_sources.tcl,\
	  bash -o pipefail -c 'env PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(SLICE_LEF)" ODB=$(TOP_DIR)/2_floorplan.odb \
	  $(OPENROAD) flow/slice_power_sources.tcl | grep -E "^(#|sources|  \[|\])" > $(TOP_DIR)/slice_power_sources.txt')
