source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/top_checks.tcl
source $::env(FLOW_DIR)/top_common.tcl
set out $::env(OUT_DIR)

read_db $out/3_place.odb
flow_settings
read_constraints $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Over a slice only M7 is free, so the tree's north-south wires are estimated on M7 and its
# east-west wires on M6.
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -signal -layers {M4 M7}
set_wire_rc -clock -layers {M6 M7}

# regions of the strip
# the top's flops lie in the north band, the center band and the seven channels between slices
set slice_boxes {}
for {set s 0} {$s < 8} {incr s} {
  set box [[$block findInst u_slice$s] getBBox]
  lappend slice_boxes [list [$box yMin] [$box yMax]]
}
set regions [list north [expr {[lindex $slice_boxes 0 1]}] [expr {[[$block getCoreArea] yMax]}]]
# the gap below slice s holds channel s in the north half, and the gap above slice s + 1 holds
# channel s + 1 in the south half
for {set s 0} {$s < 7} {incr s} {
  set name [expr {$s == 3 ? "center" : ($s < 3 ? "channel$s" : "channel[expr {$s + 1}]")}]
  lappend regions $name [lindex $slice_boxes [expr {$s + 1}] 1] [lindex $slice_boxes $s 0]
}

# cells in the I/O column beside a slice go to the nearest region
proc region_of {y} {
  set best ""
  set best_distance 0
  foreach {name low high} $::regions {
    set distance [expr {$y < $low ? $low - $y : ($y > $high ? $y - $high : 0)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

# The tree is built by hand down to one tap in each region, and the tree builder builds below the
# taps. A tree over the whole strip put its branch points over the slices, where there are no
# rows, and balanced the far slices with 3,000 delay buffers.
proc add_buffer {master name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Synthesis maps every clock gate to ICGx1, which took 150 to 180 ps with a 300 to 400 ps slew
# into a subtree or a slice's clock pin, so the gates are made stronger before the tree is built.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
  }
}

# A clock gate whose flops lie in several regions gets a copy in each of the others, beside its
# flops there. The gates of the channel copies of scale_base and step_budget each served all eight
# channels, so their trees crossed the strip with 400 ps of skew.
proc load_middle {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] load_x load_y
    set x [expr {$x + $load_x / [llength $iterms]}]
    set y [expr {$y + $load_y / [llength $iterms]}]
  }
  return [list [expr {round($x)}] [expr {round($y)}]]
}

set clones 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set groups [dict create]
  set drives_slice 0
  foreach iterm [$gated getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set drives_slice 1
    } elseif {[$iterm isInputSignal]} {
      dict lappend groups [region_of [lindex [[$iterm getInst] getLocation] 1]] $iterm
    }
  }
  if {$drives_slice || [dict size $groups] == 0} {
    continue
  }

  # the gate itself moves to its largest group when none of its flops share its region
  set home [region_of [lindex [$inst getLocation] 1]]
  if {![dict exists $groups $home]} {
    set home [lindex [lsort -command {apply {{a b} {
      expr {[llength [dict get $::groups $b]] - [llength [dict get $::groups $a]]}
    }}} [dict keys $groups]] 0]
    lassign [load_middle [dict get $groups $home]] x y
    $inst setLocation $x $y
  }
  dict for {region iterms} $groups {
    if {$region eq $home} {
      continue
    }
    lassign [load_middle $iterms] x y
    set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$region"]
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    foreach pin {CLK ENA SE} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$clone findITerm $pin] connect $net
      }
    }
    set net [odb::dbNet_create $block "[$inst getName]_${region}_gclk"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    incr clones
  }
}
puts "clock gates copied into other regions: $clones"

set root [[$block findBTerm clk] getNet]
set port_box [[$block findBTerm clk] getBBox]
set root_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set core [$block getCoreArea]
set trunk_x [expr {[$core xMin] + round(2.2 * $dbu)}]

# gates of the slices' clocks
set slice_gates {}
for {set s 0} {$s < 8} {incr s} {
  lappend slice_gates [[[[$block findInst u_slice$s] findITerm clk] getNet] getFirstOutput]
}

# every other sink of the root goes to the tap of its region
set sinks [dict create]
foreach iterm [$root getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set gated 0
  foreach gate $slice_gates {
    if {[$gate getInst] eq $inst} {
      set gated 1
    }
  }
  if {!$gated} {
    dict lappend sinks [region_of [lindex [$inst getLocation] 1]] $iterm
  }
}

# trunk
# one BUFx12f at the port, then one every 100 um up and down the I/O column, with a stop level
# with every region
set trunk_root [add_buffer BUFx12f_ASAP7_75t_L clock_trunk_root $trunk_x $root_y $root]
set stops [dict create]
foreach {name low high} $regions {
  dict set stops $name [expr {($low + $high) / 2}]
}
set step [expr {100 * $dbu}]
set trunk_net [dict create]
foreach direction {north south} {
  set names [lsort -command [list apply {{direction a b} {
    set ya [dict get $::stops $a]
    set yb [dict get $::stops $b]
    expr {$direction eq "north" ? ($ya < $yb ? -1 : 1) : ($ya > $yb ? -1 : 1)}
  }} $direction] [dict keys $stops]]
  set net $trunk_root
  set y $root_y
  set index 0
  foreach name $names {
    set target [dict get $stops $name]
    if {($direction eq "north" && $target < $root_y) || ($direction eq "south" && $target >= $root_y)} {
      continue
    }
    set count [expr {max(1, int(ceil(abs($target - $y) / double($step))))}]
    for {set i 1} {$i <= $count} {incr i} {
      set stop_y [expr {$y + ($target - $y) * $i / $count}]
      set net [add_buffer BUFx12f_ASAP7_75t_L clock_trunk_${direction}_$index $trunk_x $stop_y $net]
      incr index
    }
    set y $target
    dict set trunk_net $name $net
  }
}

# taps
# each region's tap sits at the middle of its sinks, and each slice's gate gets a feed of its own
# from the trunk stop of its channel
set taps [dict create]
dict for {name iterms} $sinks {
  set x 0
  foreach iterm $iterms {
    set x [expr {$x + [lindex [[$iterm getInst] getLocation] 0]}]
  }
  set x [expr {$x / [llength $iterms]}]
  set tap [add_buffer BUFx12f_ASAP7_75t_L clock_tap_$name $x [dict get $stops $name] [dict get $trunk_net $name]]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $tap
  }
  dict set taps $name $tap
}

set feeds {}
for {set s 0} {$s < 8} {incr s} {
  set gate [[lindex $slice_gates $s] getInst]
  set clock_pin [$gate findITerm CLK]
  lassign [$gate getLocation] x y
  set feed [add_buffer BUFx4_ASAP7_75t_L clock_feed_slice$s $x $y [dict get $trunk_net [region_of $y]]]
  $clock_pin disconnect
  $clock_pin connect $feed
  lappend feeds $feed
}

# trees below the taps and every clock gate but the slices', and the APB clock's own tree
set tree_nets [dict values $taps]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {[lsearch -exact [lmap gate $slice_gates {$gate getInst}] $inst] < 0 && $gated ne "NULL"} {
      lappend tree_nets $gated
    }
  }
}
set pclk_net [[$block findBTerm pclk] getNet]
lappend tree_nets $pclk_net
set tree_names {}
foreach net $tree_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend tree_names [$net getName]
      break
    }
  }
}
clock_tree_synthesis -clk_nets $tree_names -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L
move_off_slices
detailed_placement -max_displacement {60 30}

# insertion delay inside a slice, from the max_clock_tree_path arc of its slow view
set file [open [lindex $::env(MACRO_LIBS_SLOW) 0]]
set liberty [read $file]
close $file
if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $liberty -> slice_insertion]} {
  error "the slice's slow view gives no max_clock_tree_path"
}
puts [format "insertion inside a slice: %.1f ps" $slice_insertion]

# Each region's flops and each slice's flops are brought to the latest of them by delay buffers
# ahead of its tap or its feed.
set_propagated_clock [all_clocks]
proc region_latency {tap} {
  set total 0.0
  set count 0
  foreach pin [get_pins -quiet -of_objects [get_nets [$tap getName]]] {
    if {[get_property $pin direction] eq "input"} {
      lassign [leaf_arrivals $pin] sum number
      set total [expr {$total + $sum}]
      incr count $number
    }
  }
  return [expr {$total / max(1, $count)}]
}

# clock arrivals at the flops and latches below a pin, through buffers, inverters and gates
proc leaf_arrivals {pin} {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {![regexp {^(BUF|INV|CKINV|HB|ICG)} $cell]} {
    return [list [get_property $pin arrival_max_rise] 1]
  }
  set total 0.0
  set count 0
  set output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
  set net [get_nets -quiet -of_objects $output]
  if {[llength $net]} {
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      lassign [leaf_arrivals $load] sum number
      set total [expr {$total + $sum}]
      incr count $number
    }
  }
  return [list $total $count]
}

proc measure_latency {} {
  estimate_parasitics -placement
  set latency [dict create]
  dict for {name tap} $::taps {
    dict set latency $name [region_latency $tap]
  }
  for {set s 0} {$s < 8} {incr s} {
    set pin [get_pins u_slice$s/clk]
    dict set latency slice$s [expr {[get_property $pin arrival_max_rise] + $::slice_insertion}]
  }
  return $latency
}

# delay chain ahead of a region's tap or a slice's feed
proc add_delay {name count} {
  if {[string match slice* $name]} {
    set gate [[lindex $::slice_gates [string range $name 5 end]] getInst]
    set load [[[[[$gate findITerm CLK] getNet] getFirstOutput] getInst] findITerm A]
  } else {
    set load [[[[dict get $::taps $name] getFirstOutput] getInst] findITerm A]
  }
  lassign [[$load getInst] getLocation] x y
  set net [$load getNet]
  for {set i 0} {$i < $count} {incr i} {
    set net [add_buffer BUFx2_ASAP7_75t_L clock_delay_$::padded $x $y $net]
    incr ::padded
  }
  $load disconnect
  $load connect $net
}

# The first round adds a conservative count at 30 ps a buffer. Two more rounds fill what is left
# at the delay that each chain has shown, since a delay buffer is never taken back.
set padded 0
set before [measure_latency]
set target [tcl::mathfunc::max {*}[dict values $before]]
set counts [dict create]
dict for {name value} $before {
  set count [expr {int(floor(($target - $value) / 30.0))}]
  dict set counts $name $count
  if {$count > 0} {
    add_delay $name $count
  }
}
detailed_placement -max_displacement {60 30}

for {set round 1} {$round < 3} {incr round} {
  set after [measure_latency]
  dict for {name value} $after {
    set count [dict get $counts $name]
    set step_delay [expr {$count > 0 ? max(10.0, ($value - [dict get $before $name]) / $count) : 20.0}]
    set more [expr {int(floor(($target - $value) / $step_delay + 0.25))}]
    if {$more > 0} {
      add_delay $name $more
      dict incr counts $name $more
    }
  }
  detailed_placement -max_displacement {60 30}
}

set final [measure_latency]
puts "clock arrival at the flops of each region and slice, target [format %.1f $target] ps"
dict for {name value} $final {
  puts [format "  %-9s %7.1f ps, first %7.1f ps" $name $value [dict get $before $name]]
}
puts "clock delay buffers: $padded"
write_db $out/4_cts_tree.odb
