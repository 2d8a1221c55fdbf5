source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
set out $::env(OUT_DIR)

read_db $out/6_groute.odb
flow_settings
set ::clock_tree_built 1
flow_constraints

# Detailed routing takes most of an hour, so it starts only from a global route that is nearly
# closed. Routing usually gains some picoseconds over the global-route estimate.
set_routing_layers -signal M2-M6 -clock M4-M6
estimate_parasitics -global_routing
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$wns < -30} {
  error [format "global route leaves %.1f ps of setup slack, too far to route" $wns]
}

detailed_route -output_drc $out/7_route_drc.rpt -output_maze $out/7_route_maze.log \
  -droute_end_iter 64 -verbose 1

# ASAP7's technology LEF has no antenna rules, so this is expected to find nothing
if {[check_antennas -report_file $out/7_route_antenna.rpt]} {
  repair_antennas
  detailed_route -output_drc $out/7_route_drc.rpt -output_maze $out/7_route_maze.log \
    -droute_end_iter 64 -verbose 1
}

# the router's patches are lost once parasitics are extracted
write_db $out/7_route.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage $out/7_route
