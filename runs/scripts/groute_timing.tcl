# Timing of a top database that the global-route stage wrote on failure (5_groute_failed.odb), on
# the global routes stored in it, with the environment of the top flow (flow/top.mk TOP_RUN).
# Used for runs/run_u.rst; it is not the stage's own report.
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/top_checks.tcl
source $::env(FLOW_DIR)/top_common.tcl
read_db $::env(OUT_DIR)/5_groute_failed.odb
flow_settings
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -global_routing
puts [format "wns %.1f hold %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_tns
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -digits 1
