# The second half of the tree stage, in a session of its own on the tree that flow/top_cts.tcl
# wrote: repair_design crashed (signal 11) when it ran in the session that had built the tree,
# and ran through on the same tree read from the database.
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/top_checks.tcl
source $::env(FLOW_DIR)/top_common.tcl
source $::env(FLOW_DIR)/top_legalize.tcl
source $::env(FLOW_DIR)/top_enable_trees.tcl
set out $::env(OUT_DIR)

read_db $out/4_cts_tree.odb
flow_settings
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -signal -layers {M4 M7}
set_wire_rc -clock -layers {M6 M7}

set ::clock_tree_built 1
read_constraints $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# The top's own chains are stitched again leaf by leaf, now that the leaves are known, so that
# the hold repair below buffers only the shift paths between leaves. The new scan connections,
# some of them between leaves far apart, then get their repeaters, and so do the enables that
# the copied clock gates share with their originals.
restitch_scan_by_leaf clk {32 33 34 35}
restitch_scan_by_leaf pclk {36}
read_constraints $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement
repair_design
legalize $out/4_cts_failed.odb

# the gate copies of one enable share its net, whose tree is built again from its source
set nets [rebuild_enable_trees]
repair_enable_trees $nets
legalize $out/4_cts_failed.odb

# clock arrival at each slice's flops against the top's own
estimate_parasitics -placement
report_clock_latency -clock clk -include_internal_latency -digits 1 > $out/4_cts.latency.rpt
report_clock_skew -setup
report_clock_skew -hold

# setup binds at the slow corner, hold at both
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_iterations 100

# Hold repair with BUFx2 alone left 3,000 ingress pins 40 ps short at the fast corner, so the
# kit's hold buffers, which the platform bars, are freed for it.
set hold_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 15 -max_buffer_percent 30
set_dont_use $hold_cells
legalize $out/4_cts_failed.odb

# legalizing the hold buffers lengthens the clock-gate enable broadcast, which is repaired
# again without removing any buffer
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_iterations 100 -skip_buffer_removal
legalize $out/4_cts_failed.odb
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage $out/4_cts
report_checks -path_delay min_max -through [get_pins u_slice*/*] -group_path_count 10 -digits 1 > $out/4_cts.slice.rpt
write_db $out/4_cts.odb
