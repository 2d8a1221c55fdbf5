# The top alone on its global routes (GAP_DB, a database with stored global routes; the slice as its Liberty view) against the same
# netlist timed flat: writes the top's netlist and the SPEF of its global-route parasitics for
# tests/timing/flat_timing.sh, and the top's own report of the worst setup paths into the slices'
# gather query pins, whose flat figure ran 200 ps under the top's own on run W. Run with the
# environment of the top flow (flow/top.mk TOP_RUN); used for the run records, not a stage.
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/top_checks.tcl
source $::env(FLOW_DIR)/top_common.tcl
set out $::env(OUT_DIR)
set dir $::env(GAP_DIR)
file mkdir $dir
read_db $out/$::env(GAP_DB).odb
flow_settings
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -global_routing -spef_file $dir/top_groute.spef
write_verilog -remove_cells {FILLER* TAPCELL*} $dir/top_groute.v
puts [format "top alone: setup wns %.1f hold %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set query_pins [get_pins u_slice*/gather_query_page*]
report_checks -path_delay max -through $query_pins -group_path_count 10 -endpoint_path_count 1 \
  -format end -digits 1 > $dir/top_alone.query.end.rpt
report_checks -path_delay max -through $query_pins -format full_clock_expanded -fields {slew cap} \
  -digits 1 > $dir/top_alone.query.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 \
  > $dir/top_alone.setup.end.rpt
