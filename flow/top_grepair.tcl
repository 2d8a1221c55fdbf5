source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/top_checks.tcl
source $::env(FLOW_DIR)/top_common.tcl
source $::env(FLOW_DIR)/top_legalize.tcl
set out $::env(OUT_DIR)

# Repair on the global route's parasitics. The routes stored in 5_groute_before.odb serve
# estimate_parasitics in this session. repair_design on global-route parasitics legalizes the
# whole top each few buffers, and took over 37 minutes in every form tried; on placement
# parasitics it legalizes nothing. So the nets over the electrical limits on the global route are
# repaired on a wire model of M3 and M4, the layers the router gave most of them, with every other
# net held by dont_touch; the incremental router then routes the changed nets, and the check is
# read again on the new routes. That first round took 727 pins on 320 nets to 428 pins on 122
# nets; on the M3/M4 model the rest were within the limit, since their routes carried 0.3 to
# 0.55 fF of wire per micron of their pins' span (detours through the center band, and long
# runs on M2 and M3: a 200 um stage of the slice queue's input read 932 ps at its load). Later
# rounds therefore use the M2/M3 model and cut those nets' wires into pieces of at most 40 um.
# Timing repair runs inside the incremental router, where setup and hold repair took under two
# minutes. The whole design is then routed again as in the global-route stage.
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
# as at the first global route: with M5 also held to a tenth in the column, run AA's full route
# in this stage ended with an overflow of 82 (M6 and M4) in the GCells at x = 5.13 to 7.41 um over
# the slices' west edge, where the first route, with M5 open, had none
set_global_routing_region_adjustment $column -layer M3 -adjustment 0.9
set_global_routing_region_adjustment $column -layer M5 -adjustment 0.0

# The nets that drive a pin over its slew limit, or that are over their capacitance or fanout
# limit, read from the tool's own violator report. A line the parser does not take stops the stage.
proc electrical_violator_nets {report} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $report
  set nets [dict create]
  set pins 0
  set fh [open $report]
  while {[gets $fh line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string match "max *" $line] || [string match "Pin *" $line] \
        || [string match "---*" $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} $line -> name]} {
      close $fh
      error "unparsed line in $report: $line"
    }
    set pin [get_pins $name]
    if {$pin eq ""} {
      close $fh
      error "pin $name of $report not found"
    }
    incr pins
    set net [get_nets -of_objects $pin]
    if {$net ne ""} {
      dict set nets [get_full_name $net] 1
    }
  }
  close $fh
  puts "electrical violators in [file tail $report]: $pins pins on [dict size $nets] nets"
  return [dict keys $nets]
}

proc limited_design_repair {names layers max_wire_length} {
  set held {}
  set keep [dict create]
  foreach name $names {
    dict set keep $name 1
  }
  foreach net [get_nets *] {
    if {![dict exists $keep [get_full_name $net]]} {
      lappend held $net
    }
  }
  set_dont_touch $held
  set_wire_rc -signal -layers $layers
  set_wire_rc -clock -layers {M6 M7}
  estimate_parasitics -placement
  if {$max_wire_length > 0} {
    repair_design -max_wire_length $max_wire_length
  } else {
    repair_design
  }
  unset_dont_touch $held
}


estimate_parasitics -global_routing
set nets [electrical_violator_nets $out/5_groute_before.electrical.rpt]
for {set round 1} {$round <= 3 && [llength $nets] > 0} {incr round} {
  puts "[clock format [clock seconds] -format %T] design repair, round $round"
  $slice_master setType CORE
  global_route -start_incremental -allow_congestion -resistance_aware
  $slice_master setType BLOCK
  if {$round == 1} {
    limited_design_repair $nets {M3 M4} 0
  } else {
    limited_design_repair $nets {M2 M3} 40
  }
  legalize $::out/5_groute_failed.odb
  $slice_master setType CORE
  global_route -end_incremental -allow_congestion -resistance_aware
  $slice_master setType BLOCK
  estimate_parasitics -global_routing
  set nets [electrical_violator_nets $out/5_groute_design$round.electrical.rpt]
}

puts "[clock format [clock seconds] -format %T] timing repair"
$slice_master setType CORE
global_route -start_incremental -allow_congestion -resistance_aware
$slice_master setType BLOCK
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_iterations 100 -skip_buffer_removal
set hold_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 8 -max_buffer_percent 5
set_dont_use $hold_cells
legalize $::out/5_groute_failed.odb
check_placement -verbose
$slice_master setType CORE
global_route -end_incremental -allow_congestion -resistance_aware
$slice_master setType BLOCK
puts "[clock format [clock seconds] -format %T] repairs done"

# the whole design routed again, as in the global-route stage
pin_access
source $::env(FLOW_DIR)/top_full_route.tcl
full_route $out/5_groute_congestion.rpt 0

# The full route assigns layers anew, so it undoes part of the repair made on the incremental
# routes: on the first full route with no overflow, setup read -149.5 ps (stages of the long-wire
# buffer chains at up to 295 ps) and 108 pins were over the slew limit. One more limited design
# round and a timing repair run on its parasitics, inside the incremental router; in a scratch
# run the timing repair alone took it to -17.2 ps with 3 buffers and 15 cells resized. The nets
# that these changes touch are routed again by the incremental router, whose overflow the stage
# does not read.
estimate_parasitics -global_routing
set nets [electrical_violator_nets $out/5_groute_full.electrical.rpt]
puts "[clock format [clock seconds] -format %T] repair after the full route"
$slice_master setType CORE
global_route -start_incremental -allow_congestion -resistance_aware
$slice_master setType BLOCK
if {[llength $nets] > 0} {
  limited_design_repair $nets {M2 M3} 40
  legalize $::out/5_groute_failed.odb
  estimate_parasitics -global_routing
}
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_iterations 100 -skip_buffer_removal
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 8 -max_buffer_percent 5
set_dont_use $hold_cells
legalize $::out/5_groute_failed.odb
check_placement -verbose
$slice_master setType CORE
global_route -end_incremental -allow_congestion -resistance_aware
$slice_master setType BLOCK
puts "[clock format [clock seconds] -format %T] repairs after the full route done"

# The incremental router's final routes of the changed nets differ from the routes that timing
# repair saw inside it: after the repairs above, which ended at -17.3 ps inside the router, the
# routed result read -110.4 ps, on the paths from core_run to the step scheduler's counter through
# the new buffer chains. Setup repair is therefore run again on the routed result, up to three
# times, while it stays under 0.
for {set pass 1} {$pass <= 3} {incr pass} {
  estimate_parasitics -global_routing
  set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  puts [format "setup after the incremental routes, pass %d: %.1f ps" $pass $wns]
  if {$wns >= 0} {
    break
  }
  $slice_master setType CORE
  global_route -start_incremental -allow_congestion -resistance_aware
  $slice_master setType BLOCK
  # Run U's first pass stopped here with RSZ-0074 (no tree from the global routes of a net whose
  # guides the router could not restore), after 1,001 'missing route to pin' warnings on the
  # incremental routes; the repair is then left, and the full route below routes every net again.
  set failed [catch {repair_timing -setup -setup_margin 10 -repair_tns 100 -max_iterations 100 \
    -skip_buffer_removal} message]
  legalize $::out/5_groute_failed.odb
  $slice_master setType CORE
  global_route -end_incremental -allow_congestion -resistance_aware
  $slice_master setType BLOCK
  if {$failed} {
    puts "setup repair on the incremental routes, pass $pass, stopped: $message"
    break
  }
}

# Every net is routed once more by the full router, in a session of its own
# (flow/top_groute_final.tcl), so that the routes that detailed routing follows and the parasitics
# reported there are whole: the incremental routes of run U left pins without a route.
write_db $out/5_groute_repaired.odb
