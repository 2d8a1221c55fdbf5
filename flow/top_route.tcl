source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/top_checks.tcl
set out $::env(OUT_DIR)

read_db $out/5_groute.odb
flow_settings
set ::clock_tree_built 1
read_constraints $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -global_routing
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$wns < -30} {
  error [format "global route leaves %.1f ps of setup slack, too far to route" $wns]
}

# the marker file is written every fourth iteration as well, so that a run stopped before its
# end still shows where its violations lie. The route ends after 20 iterations: run S (slice south
# pins spread) fell to 93 violations by its fourteenth and then stood at 71 to 84 under one M7
# strap pair of the center band's hot spot through its nineteenth, at 3 to 9 minutes an iteration,
# so later iterations would not fit a session; what is left stands in the DRC report.
detailed_route -output_drc $out/6_route_drc.rpt -output_maze $out/6_route_maze.log \
  -drc_report_iter_step 4 -droute_end_iter 20 -verbose 1
write_db $out/6_route.odb

# extract_parasitics does not annotate the timing corners by itself: the stage's report read the
# estimate made before the route (run AA: +10.3 ps here, -162.3 ps on the SPEF that the ECO read).
# On run AB's routed slice, a session that extracted without an estimate read one net at 0.5 fF,
# its pins alone, and the SPEF read back 0.7 fF, with the wire's 0.197 fF. The SPEF is
# written and read back at both corners, as the ECO and the finish read it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/6_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/6_route.spef
}
report_stage $out/6_route
