source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
set out $::env(OUT_DIR)

read_db $out/3_gplace.odb
flow_settings
flow_constraints
estimate_parasitics -placement

buffer_ports -inputs -outputs
repair_design
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_iterations 100

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage $out/4_place
write_db $out/4_place.odb
