# Detailed route of the top's ECO, in a session of its own after flow/top_eco_hold.tcl: it reads
# the design with the incremental global route's guides and holds no timing data, so the router
# has the machine's memory to itself. Every net that kept its wires keeps them; the nets whose
# wires the hold stage destroyed (the hold buffers' nets and the nets of the route's markers) are
# routed again. A design with no net to route is written unchanged.
set out $::env(OUT_DIR)
set_thread_count $::env(NUM_THREADS)
read_db $out/$::env(ECO_IN).odb
set block [ord::get_db_block]

set open 0
set unguided {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr open
  if {![llength [$net getGuides]]} {
    lappend unguided [$net getName]
  }
}
puts "nets without wires: $open, of them without guides: [llength $unguided]"
if {[llength $unguided]} {
  error "[llength $unguided] nets to route have no guide, among them [lrange $unguided 0 9]"
}
if {!$open} {
  write_db $out/$::env(ECO_OUT).odb
  exit
}

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $out/$::env(ECO_OUT)_drc.rpt -drc_report_iter_step 1 -droute_end_iter 30 -verbose 1
write_db $out/$::env(ECO_OUT).odb
