source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/top_checks.tcl
source $::env(FLOW_DIR)/top_common.tcl
source $::env(FLOW_DIR)/top_legalize.tcl
source $::env(FLOW_DIR)/top_full_route.tcl
source $::env(FLOW_DIR)/top_enable_trees.tcl
set out $::env(OUT_DIR)

# The last full global route of the repaired top, in a fresh session: a region adjustment applies
# on top of those set before it in a session, so a column that must keep more tracks than in the
# repair's routes needs a session of its own.
read_db $out/5_groute_repaired.odb
flow_settings
set ::clock_tree_built 1
read_constraints $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# the global-route stage's settings; its obstructions on the slices' east strips are in the database
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5 0.05
set_global_routing_layer_adjustment M6 0.2
set_global_routing_layer_adjustment M7 0.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice_master [[ord::get_db] findMaster kv_slice]
set core [$block getCoreArea]
set first [[$block findInst u_slice0] getBBox]
set column [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$first xMin] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]

# The enables of the clock-gate copies get their buffer trees built again (flow/top_enable_trees.tcl).
set nets [rebuild_enable_trees]
repair_enable_trees $nets
legalize $out/5_groute_failed.odb
check_placement -verbose

# Run U routed this last pass with the I/O column keeping a tenth of its M3 and M5 tracks, as in
# the repair's routes, and it ended with an overflow of 4 on M6: north-south nets of the repair's
# wire buffers in the column (the north clock trunk among them) had run out of vertical tracks
# there and turned east into the GCells that straddle the slices' west edge, where the horizontal
# layers have no track. On run U's repaired database with the enable trees rebuilt (adjustment of
# M3 / M5, overflow, setup WNS): 0.7 / 0.7 left an overflow of 2 in the same GCells; 0.5 / 0.5 none,
# -20.2 ps; 0.3 / 0.3 none, -17.3 ps and 178 pins over the slew limit (run W's stage); 0.9 / 0.0
# none, -12.7 ps and 101 pins. With M3 open, run W's route ran wire-buffer nets 200 to 270 um
# north-south on M3 in the column, two stages of 290 ps on its worst setup path after the detailed
# route; with M3 held to a tenth and M5 open they take M5 (runs/run_w.rst).
set_global_routing_region_adjustment $column -layer M3 -adjustment 0.9
set_global_routing_region_adjustment $column -layer M5 -adjustment 0.0

pin_access
full_route $out/5_groute_final_congestion.rpt

# The full route gives the clock nets new layers, and the repair stage's hold margin does not
# always cover the change: on a trial top (post-CTS slice views) config_loaded into
# core_step_period[0]/SI, one scan hop from the registers' tree to a gated branch, read -40.4 ps
# here. Hold buffers then go in on the incremental router, and every net is routed once more.
estimate_parasitics -global_routing
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "hold after the last full route: %.1f ps" $hold]
if {$hold < 0} {
  $slice_master setType CORE
  global_route -start_incremental -allow_congestion -resistance_aware
  $slice_master setType BLOCK
  set hold_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin 8 -max_buffer_percent 5
  set_dont_use $hold_cells
  legalize $out/5_groute_failed.odb
  check_placement -verbose
  $slice_master setType CORE
  global_route -end_incremental -allow_congestion -resistance_aware
  $slice_master setType BLOCK
  pin_access
  full_route $out/5_groute_final_congestion.rpt
  estimate_parasitics -global_routing
}
report_stage $out/5_groute
report_checks -path_delay min_max -through [get_pins u_slice*/*] -group_path_count 10 -digits 1 > $out/5_groute.slice.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $out/5_groute.electrical.rpt
write_db $out/5_groute.odb
