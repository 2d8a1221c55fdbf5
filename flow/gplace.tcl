source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/scan.tcl
set out $::env(OUT_DIR)

read_db $out/2_floorplan.odb
flow_settings
read_sdc $::env(SDC)
# scan_en stays free in the flow so that shift paths get hold repair. Its setup is judged in the
# shift mode at 10 ns, where the functional input delay does not apply.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# scan chains by location
foreach {clock chains} $::env(SCAN_CHAINS) {
  stitch_scan_chains $clock $chains
}

estimate_parasitics -placement
report_stage $out/3_gplace
write_db $out/3_gplace.odb
