source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/top_checks.tcl
source $::env(FLOW_DIR)/top_common.tcl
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
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice_master [[ord::get_db] findMaster kv_slice]
$slice_master setType CORE

# The abstract's obstructions stop 1.08 um short of the slice's east edge, and the I/O column is
# free of slices, so both gave M3 and M5 a path the length of the strip. The router took it for
# 300 nets in place of M7 (a 200 um run on M3 cost up to 430 ps), so the margins are blocked on
# those layers and the column keeps a tenth of their tracks for the port buffers' own wiring.
set tech [[ord::get_db] getTech]
set obstruction_east 0
foreach box [$slice_master getObstructions] {
  if {[[$box getTechLayer] getName] eq "M3"} {
    set obstruction_east [expr {max($obstruction_east, [$box xMax])}]
  }
}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $slice_master} {
    continue
  }
  if {[$inst getOrient] ni {R0 MX}} {
    error "[$inst getName] is placed [$inst getOrient], and its east margin is not worked out"
  }
  set box [$inst getBBox]
  foreach layer {M3 M5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [expr {[$box xMin] + $obstruction_east}] \
      [$box yMin] [$box xMax] [$box yMax]
  }
}
set core [$block getCoreArea]
set first [[$block findInst u_slice0] getBBox]
set column [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$first xMin] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
# Held to a tenth on M5 as well, the column's north-south nets ran out of vertical tracks once the
# enable trees were built again at placement (about 2,000 more cells), turned east into the GCells
# that straddle the slices' west edge, where no horizontal layer has a track, and the route
# overflowed by 19 on M6. The column keeps all its M5 tracks, as at the last global route.
set_global_routing_region_adjustment $column -layer M3 -adjustment 0.9
set_global_routing_region_adjustment $column -layer M5 -adjustment 0.0

# The router stops after a bounded number of extra iterations with whatever overflow remains,
# and the stage fails on its map. Twenty left six GCells over by one track; forty left none.
# Resistance-aware layer assignment keeps long nets and the tree's wires off the thin layers:
# without it the same route had -262.8 ps of setup and -62.1 ps of hold on its parasitics, with
# it -34.6 ps and -1.9 ps, at the same overflow of 0.
set report $out/5_groute_congestion.rpt
file delete -force $report
global_route -congestion_report_file $report -congestion_iterations 40 -allow_congestion -verbose \
  -resistance_aware
if {[file exists $report] && [file size $report] > 0} {
  $slice_master setType BLOCK
  write_db $out/5_groute_failed.odb
  error "global route leaves overflow, see $report"
}
estimate_parasitics -global_routing
report_stage $out/5_groute_before
$slice_master setType BLOCK
write_db $out/5_groute_before.odb
