source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
set out $::env(OUT_DIR)

read_db $out/3_gplace.odb
flow_settings
read_sdc $::env(SDC)
# scan_en stays free in the flow so that shift paths get hold repair. Its setup is judged in the
# shift mode at 10 ns, where the functional input delay does not apply.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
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
