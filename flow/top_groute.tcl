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

# The center band's vertical demand exceeded M3 and M5 at the stock reductions, and M7 is the
# only layer over the slices, so the vertical layers keep nearly all their tracks.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5 0.05
set_global_routing_layer_adjustment M6 0.2
set_global_routing_layer_adjustment M7 0.0

# The tree's root nets carry double-spacing rules. Through the band's crowded cells the router
# charged them hundreds of tracks a GCell and never converged, so they route at the default rule.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# The global router takes a block instance as blocked on every layer, M7 included, so it sent all
# the north-south wiring through the I/O column. Routed as a core cell, the slice blocks only the
# layers of its abstract's obstructions (M1 to M6), and the detailed router reads those alone.
pin_access
set slice_master [[ord::get_db] findMaster kv_slice]
$slice_master setType CORE

# The router stops after a bounded number of extra iterations with whatever overflow remains,
# and the stage fails on its map. Twenty left six GCells over by one track.
set report $out/5_groute_congestion.rpt
file delete -force $report
global_route -congestion_report_file $report -congestion_iterations 40 -allow_congestion -verbose
$slice_master setType BLOCK
if {[file exists $report] && [file size $report] > 0} {
  write_db $out/5_groute_failed.odb
  error "global route leaves overflow, see $report"
}

estimate_parasitics -global_routing
report_stage $out/5_groute
report_checks -path_delay min_max -through [get_pins u_slice*/*] -group_path_count 10 -digits 1 > $out/5_groute.slice.rpt
write_db $out/5_groute.odb
