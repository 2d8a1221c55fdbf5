source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/top_checks.tcl
source $::env(FLOW_DIR)/top_common.tcl
set out $::env(OUT_DIR)

# Repair on the global route's parasitics. The routes stored in 5_groute_before.odb serve
# estimate_parasitics in this session. Design repair runs first, outside the router's incremental
# mode; it legalizes several times and took over 37 minutes in and out of that mode. Timing
# repair then runs inside that mode, where setup and hold repair took under two minutes. The
# whole design is then routed again as in the global-route stage.
read_db $out/5_groute_before.odb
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
foreach layer {M3 M5} {
  set_global_routing_region_adjustment $column -layer $layer -adjustment 0.9
}

estimate_parasitics -global_routing
puts "[clock format [clock seconds] -format %T] design repair"
repair_design
puts "[clock format [clock seconds] -format %T] timing repair"
global_route -start_incremental -allow_congestion -resistance_aware
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_iterations 100 -skip_buffer_removal
set hold_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 8 -max_buffer_percent 5
set_dont_use $hold_cells
global_route -end_incremental -allow_congestion -resistance_aware
puts "[clock format [clock seconds] -format %T] repairs done"
move_off_slices
detailed_placement -max_displacement {60 30}
check_placement -verbose

# the whole design routed again, as in the global-route stage
pin_access
$slice_master setType CORE
set report $out/5_groute_congestion.rpt
file delete -force $report
global_route -congestion_report_file $report -congestion_iterations 40 -allow_congestion -verbose \
  -resistance_aware
$slice_master setType BLOCK
if {[file exists $report] && [file size $report] > 0} {
  write_db $out/5_groute_failed.odb
  error "global route after repair leaves overflow, see $report"
}

estimate_parasitics -global_routing
report_stage $out/5_groute
report_checks -path_delay min_max -through [get_pins u_slice*/*] -group_path_count 10 -digits 1 > $out/5_groute.slice.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $out/5_groute.electrical.rpt
write_db $out/5_groute.odb
