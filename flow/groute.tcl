source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
set out $::env(OUT_DIR)

read_db $out/5_cts.odb
flow_settings
set ::clock_tree_built 1
flow_constraints

# M1 holds the cell pins and rails, so routing starts on M2, and the clock keeps to the layers
# that its wire estimate assumed
set_routing_layers -signal M2-M6 -clock M4-M6

# At the platform's 0.25 on every layer, M2 and M3 carried 37% and 51% of their capacity and M4 to
# M6 under 17%. Reserving more of M2 and M3 moves long wires up and leaves room for pin access.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M6 0.2

# the stage stops here on overflow and leaves the congestion map beside the log
pin_access
if {[catch {global_route -congestion_report_file $out/6_groute_congestion.rpt -verbose} message]} {
  write_db $out/6_groute_failed.odb
  error "global route overflow: $message"
}

# Timing is not repaired on these parasitics. The incremental reroute after such a repair stalled
# for over ten minutes, and a whole reroute of the repaired netlist ran past 18 extra iterations,
# so the margins of the clock tree stage carry the design into detailed routing.
estimate_parasitics -global_routing
report_stage $out/6_groute
write_db $out/6_groute.odb
