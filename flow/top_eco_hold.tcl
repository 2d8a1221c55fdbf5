# Hold repair on the routed top by buffers, for the endpoints that the threshold-voltage swaps of
# flow/eco.tcl leave under the margin. The last global route routes every net again and is not
# followed by a hold repair, and a swap cannot mend a scan hop with no cell between the flops: on
# a trial top (post-CTS slice views) the last global route left config_loaded into
# core_step_period[0]/SI at -40.4 ps, the capture register's gated branch 184 ps later than the
# launching register's.
#
# Each buffer goes to its load pin, moved out of a slice to the channel or column that the pin
# faces, and only the new buffers are legalized. The wires of the nets whose pins changed are
# destroyed and routed again by the incremental global router and the detailed router.
#
# The same reroute takes the markers that the top's route left at its 20-iteration cap:
# every net named in the route's marker file (ROUTE_DRC) loses its wires and is routed again with
# the rest. On run AA the route fell slowly in the center band's crossbar hot spot (x 50 to 80 um,
# y 820 to 840 um, M2 to M4), where the cells stand at about half the band's density but many
# short crossbar nets cross. The detailed router takes a routed design as long as a first route
# (the slice's ECO route: 44 min against 55 min), so the route runs once, for both. A design with
# no endpoint under the margin and no marker is written unchanged; a missing marker file is an
# error.
#
# This session ends with the incremental global route and writes the design with its guides; the
# detailed route runs in flow/top_eco_droute.tcl, a session that holds no timing data. On run AA
# the detailed route in this session, with both corners' SPEF loaded, reached 45.3 GiB of the
# machine's 47 at 8 threads, and 49 GB at 12, where the OOM killer stopped it.
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/top_common.tcl
set out $::env(OUT_DIR)

read_db $out/$::env(ECO_IN).odb
flow_settings
set ::clock_tree_built 1
flow_constraints
foreach corner {slow fast} {
  read_spef -corner $corner $out/$::env(ECO_SPEF).spef
}

set hold_margin 3
set setup_margin 50
set buffer_cell BUFx2_ASAP7_75t_R
set max_rounds 4
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice_master [[ord::get_db] findMaster kv_slice]

proc endpoints_under {margin} {
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
      -slack_max $margin] {
    lappend pins [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
  }
  return $pins
}

# a point inside a slice goes to the nearest of its edges, 1.35 um outside it
proc off_slices {x y} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
      continue
    }
    set edges [list [list [expr {$x - $x0}] [expr {$x0 - 1.35}] $y] [list [expr {$x1 - $x}] [expr {$x1 + 1.35}] $y] \
      [list [expr {$y - $y0}] $x [expr {$y0 - 1.35}]] [list [expr {$y1 - $y}] $x [expr {$y1 + 1.35}]]]
    lassign [lindex [lsort -real -index 0 $edges] 0] distance x y
    break
  }
  return [list $x $y]
}

# nets named in the route's markers; flow/top_net_names.tcl may have renamed one to NAME_net
set report $out/$::env(ROUTE_DRC)
if {![file exists $report]} {
  error "no marker file $report"
}
set markers 0
set marker_nets [dict create]
set stream [open $report]
while {[gets $stream line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
  if {[string match "*srcs:*" $line]} {
    foreach token [lrange [split [string trim $line]] 1 end] {
      if {![string match "net:*" $token]} {
        continue
      }
      set name [string range $token 4 end]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet ${name}_net]
      }
      if {$net eq "NULL"} {
        error "net $name of $report is not in the design"
      }
      if {[$net getSigType] ni {POWER GROUND}} {
        dict set marker_nets [$net getName] 1
      }
    }
  }
}
close $stream
puts "route markers in $report: $markers, signal nets named in them: [dict size $marker_nets]"

set ends [endpoints_under $hold_margin]
puts "hold endpoints under $hold_margin ps before buffering: [llength $ends]"
if {![llength $ends] && !$markers} {
  write_db $out/$::env(ECO_OUT).odb
  exit
}

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5 0.05
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.0

$slice_master setType CORE
global_route -start_incremental -allow_congestion
$slice_master setType BLOCK
set inserted {}
set touched [dict create]
for {set round 1} {$round <= $max_rounds} {incr round} {
  set count 0
  foreach entry $ends {
    lassign $entry name slack
    set pin [get_pins $name]
    set setup [get_property $pin slack_max]
    if {$setup ne "" && $setup < $setup_margin} {
      puts [format "  %s kept: setup slack %.1f ps, hold slack %.1f ps" $name $setup $slack]
      continue
    }
    set db_pin [sta::sta_to_db_pin $pin]
    dict set touched [[$db_pin getNet] getName] 1
    set box [$db_pin getBBox]
    lassign [off_slices [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] x y
    set index [llength $inserted]
    insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] -location [list $x $y] \
      -buffer_name eco_hold_$index -net_name eco_hold_net_$index
    lappend inserted eco_hold_$index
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

# insert_buffer adds a number to the names that it is given (eco_hold_0 became eco_hold_019406),
# so the new buffers are found by their prefix, and must be as many as were inserted
set new_buffers {}
foreach inst [$block getInsts] {
  if {[string match eco_hold_* [$inst getName]]} {
    lappend new_buffers [$inst getName]
  }
}
if {[llength $new_buffers] != [llength $inserted]} {
  error "[llength $inserted] buffers inserted, but [llength $new_buffers] instances are named eco_hold_*"
}
set inserted $new_buffers

# only the new buffers move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $inserted [$inst getName]] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set failed [catch {detailed_placement -max_displacement {60 30}} message]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {$failed} {
  write_db $out/$::env(ECO_OUT)_failed.odb
  error "legalization of the hold buffers failed: $message"
}
check_placement -verbose

foreach name $inserted {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
# a marker's net changes no pin, so one of its pins is disconnected and connected again to have
# the incremental global router route it again as well
foreach name [dict keys $marker_nets] {
  dict set touched $name 1
  set net [$block findNet $name]
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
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
puts "buffers: [llength $inserted], nets to route again: [dict size $touched] ($destroyed wires destroyed,\
  [dict size $marker_nets] of them named in the route's markers)"

$slice_master setType CORE
global_route -end_incremental -allow_congestion -congestion_report_file $out/$::env(ECO_OUT)_congestion.rpt
$slice_master setType BLOCK
# the guides are stored with the design, and flow/top_eco_droute.tcl routes in a session of its own
write_db $out/$::env(ECO_OUT).odb
