# Hold repair on the routed top by buffers, for the endpoints that the threshold-voltage swaps of
# flow/eco.tcl leave under the margin. The last global route routes every net again and is not
# followed by a hold repair, and a swap cannot mend a scan hop with no cell between the flops: on
# a trial top (post-CTS slice views) the last global route left config_loaded into
# core_step_period[0]/SI at -40.4 ps, the capture register's gated branch 184 ps later than the
# launching register's.
#
# Each buffer goes to its load pin, moved out of a slice to the channel or column that the pin
# faces, and only the new buffers are legalized. The wires of the nets whose pins changed are
# destroyed and routed again by the incremental global router and the detailed router. A design
# with no endpoint under the margin is written unchanged.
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

set ends [endpoints_under $hold_margin]
puts "hold endpoints under $hold_margin ps before buffering: [llength $ends]"
if {![llength $ends]} {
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
puts "buffers: [llength $inserted], nets to route again: [dict size $touched] ($destroyed wires destroyed)"

$slice_master setType CORE
global_route -end_incremental -allow_congestion -congestion_report_file $out/$::env(ECO_OUT)_congestion.rpt
$slice_master setType BLOCK
detailed_route -output_drc $out/$::env(ECO_OUT)_drc.rpt -droute_end_iter 30 -verbose 1
write_db $out/$::env(ECO_OUT).odb
