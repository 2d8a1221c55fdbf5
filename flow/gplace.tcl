source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/scan.tcl
set out $::env(OUT_DIR)

read_db $out/2_floorplan.odb
flow_settings
flow_constraints

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# scan chains by location
foreach {clock chains} $::env(SCAN_CHAINS) {
  stitch_scan_chains $clock $chains
}

estimate_parasitics -placement
report_stage $out/3_gplace
write_db $out/3_gplace.odb
