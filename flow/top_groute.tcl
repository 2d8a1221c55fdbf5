source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/top_checks.tcl
set out $::env(OUT_DIR)

read_db $out/4_cts.odb
flow_settings
set ::clock_tree_built 1
read_constraints $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# M7 is the only layer over the slices, so it keeps most of its tracks for the north-south buses
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M6 0.2
set_global_routing_layer_adjustment M7 0.1

# The global router takes a block instance as blocked on every layer, M7 included, so it sent all
# the north-south wiring through the I/O column. Routed as a core cell, the slice blocks only the
# layers of its abstract's obstructions (M1 to M6), and the detailed router reads those alone.
pin_access
set slice_master [[ord::get_db] findMaster kv_slice]
$slice_master setType CORE

# Fifty extra iterations took over three hours without converging and left no map, so the
# router stops after twenty with whatever overflow remains, and the stage fails on its map.
set report $out/5_groute_congestion.rpt
file delete -force $report
global_route -congestion_report_file $report -congestion_iterations 20 -allow_congestion -verbose
$slice_master setType BLOCK
if {[file exists $report] && [file size $report] > 0} {
  write_db $out/5_groute_failed.odb
  error "global route leaves overflow, see $report"
}

estimate_parasitics -global_routing
report_stage $out/5_groute
report_checks -path_delay min_max -through [get_pins u_slice*/*] -group_path_count 10 -digits 1 > $out/5_groute.slice.rpt
write_db $out/5_groute.odb
