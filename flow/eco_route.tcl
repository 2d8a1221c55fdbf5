# Hold repair on the routed slice by buffers, for the endpoints that the threshold-voltage swaps
# of flow/eco.tcl and flow/top_eco_setup.tcl leave under the margin. With the south pins spread,
# the slice's chunk_header inputs reach the chunk entry registers through one input buffer, which
# is already of the slowest flavour, while those registers' clock arrives 33 ps after the mean that
# the port budgets count from: 30 endpoints missed hold by up to 8.9 ps after the route. A swap
# cannot add that much; a buffer ahead of each such register's D pin can.
#
# Each buffer is placed at its register and legalized with the others left where they stand as
# far as the legalizer allows; the wires of every net whose pins were added, removed or moved are
# destroyed, and the incremental global router and the detailed router route those nets again.
# The new nets have no parasitics in this session, so the buffers are timed without wire, which
# reads their delay short and so their hold gain low. A design with no endpoint under the margin
# is written unchanged.
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
set out $::env(OUT_DIR)

read_db $out/$::env(ECO_IN).odb
flow_settings
set ::clock_tree_built 1
flow_constraints
foreach corner {slow fast} {
  read_spef -corner $corner $out/$::env(ECO_SPEF).spef
}

set hold_margin 3
# a hold buffer adds up to 40 ps at the slow corner on these short nets
set setup_margin 50
set buffer_cell BUFx2_ASAP7_75t_R
set max_rounds 3
set block [ord::get_db_block]

set routing_layers {-signal M2-M6 -clock M4-M6}
set_routing_layers {*}$routing_layers
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M6 0.2

proc endpoints_under {margin} {
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
      -slack_max $margin] {
    lappend pins [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
  }
  return $pins
}

set ends [endpoints_under $hold_margin]
puts "hold endpoints under $hold_margin ps before buffering: [llength $ends]"
# A net that loses loads to the buffers is routed again, often shorter, which takes hold slack
# from the loads that it keeps: on run T's slice one such register went from over 3 ps to -6.1 ps.
# So the other loads of those nets within reroute_margin more are buffered too.
set reroute_margin 10
set listed [dict create]
foreach entry $ends {
  dict set listed [lindex $entry 0] 1
}
set extra {}
foreach entry $ends {
  set net [get_nets -of_objects [get_pins [lindex $entry 0]]]
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set name [get_full_name $load]
    if {[dict exists $listed $name]} {
      continue
    }
    set slack [get_property $load slack_min]
    if {$slack ne "" && $slack < $hold_margin + $reroute_margin} {
      dict set listed $name 1
      lappend extra [list $name $slack]
    }
  }
}
puts "other loads of their nets under [expr {$hold_margin + $reroute_margin}] ps: [llength $extra]"
set ends [concat $ends $extra]
if {![llength $ends]} {
  write_db $out/$::env(ECO_OUT).odb
  exit
}

# locations of every instance, to find the ones that legalization moves
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

global_route -start_incremental
set dbu [$block getDbUnitsPerMicron]
set inserted {}
set touched [dict create]
for {set round 1} {$round <= $max_rounds} {incr round} {
  set count 0
  foreach entry $ends {
    lassign $entry name slack
    set pin [get_pins $name]
    set setup [get_property $pin slack_max]
    if {$setup ne "" && $setup < $setup_margin} {
      puts [format "  %s kept: setup slack %.1f ps" $name $setup]
      continue
    }
    set db_pin [sta::sta_to_db_pin $pin]
    set net [$db_pin getNet]
    dict set touched [$net getName] 1
    set inst [$db_pin getInst]
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2.0 / $dbu}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2.0 / $dbu}]
    set index [llength $inserted]
    insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] -location [list $x $y] \
      -buffer_name eco_hold_$index -net_name eco_hold_net_$index
    lappend inserted eco_hold_$index
    dict set touched eco_hold_net_$index 1
    incr count
  }
  puts "round $round: $count buffers"
  if {!$count} {
    break
  }
  set ends [endpoints_under $hold_margin]
  puts "round $round: [llength $ends] hold endpoints under $hold_margin ps"
  if {![llength $ends]} {
    break
  }
}

detailed_placement -incremental
check_placement -verbose

# nets of the moved cells and of the new buffers lose their wires and are routed again
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} {
    continue
  }
  if {[dict exists $before $name]} {
    incr moved
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "buffers: [llength $inserted], cells moved by legalization: $moved, nets to route again: [dict size $touched] ($destroyed wires destroyed)"

global_route -end_incremental -congestion_report_file $out/$::env(ECO_OUT)_congestion.rpt
detailed_route -output_drc $out/$::env(ECO_OUT)_drc.rpt -droute_end_iter 64 -verbose 1
write_db $out/$::env(ECO_OUT).odb
