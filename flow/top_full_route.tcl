# The full global route after repair, shared by flow/top_grepair.tcl and flow/top_groute_final.tcl.
# In the first full route after repair, 321 of 332 overflowing GCells were M6 and M7 GCells of no
# capacity over slices 2 to 5, on nets whose pins all lay in the 8 um channels beside the center
# band (slices 2 and 3, slices 4 and 5): the channels' horizontal tracks ran out and the router
# spilled across the slices. A region adjustment only lowers a GCell's capacity further, so the
# upper horizontal layers keep their tracks for this route: M4 95%, M6 all of them. On the same
# placement that route ended with no overflow in under ten minutes.
# With require_clear 0 an overflow is reported and the session goes on: the repair stage's full route
# serves only the layer assignment that its last repairs read, and the last full route, in a
# session of its own, routes every net again and must end clear. Run X's repair stage ended its
# full route with an overflow of 1 (M6, x = 5.13 to 5.70 um beside slice 2, on the north clock
# trunk: the GCell that straddles the slices' west edge, with the I/O column keeping a tenth of its
# M3 and M5 tracks), where run U's had ended clear.
proc full_route {report {require_clear 1}} {
  global route_log
  set_global_routing_layer_adjustment M4 0.05
  set_global_routing_layer_adjustment M6 0.0
  $::slice_master setType CORE
  file delete -force $report
  tee -variable route_log "global_route -congestion_report_file $report -congestion_iterations 40 \
    -allow_congestion -verbose -resistance_aware"
  $::slice_master setType BLOCK

  # The router's final congestion table decides. After a route stored in the database, the router
  # wrote a congestion report of 332 GCells under a final table with no overflow: its entries were
  # those of the route stored in the database it had read, not of the new one.
  set overflow ""
  set final 0
  foreach line [split $route_log \n] {
    if {[string match "*Final congestion report*" $line]} {
      set final 1
    } elseif {$final && [regexp {^Total\s+\d+\s+\d+\s+\S+%\s+(\d+)\s+/\s+(\d+)\s+/\s+(\d+)\s*$} $line -> h v total]} {
      set overflow $total
      break
    }
  }
  if {$overflow eq ""} {
    write_db $::out/5_groute_failed.odb
    error "no total line in the router's final congestion table"
  }
  puts "final global route overflow: $overflow"
  if {$overflow > 0 && !$require_clear} {
    puts "overflow $overflow left to the last full route, see $report"
  } elseif {$overflow > 0} {
    write_db $::out/5_groute_failed.odb
    error "global route after repair leaves overflow $overflow, see $report"
  }
}
