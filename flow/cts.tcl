source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
set out $::env(OUT_DIR)

read_db $out/4_place.odb
flow_settings
flow_constraints
set block [ord::get_db_block]

# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the
# flops. Their clock pins are taken off the net here and get a buffer of their own below.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_pins [list $pin [$pin getNet]]
    $pin disconnect
  }
}

clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L

# Nets of the tree above the clock gates. Almost every flop sits behind a gate, so these are the
# upper levels of the tree.
proc ungated_nets {root} {
  set found {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[$net getFirstOutput] ne "NULL"} {
      lappend found $net
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        foreach term [$inst getITerms] {
          if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            lappend nets [$term getNet]
          }
        }
      }
    }
  }
  return $found
}

proc add_clock_buffer {master name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $inst
}

# The SRAMs are clocked 60 ps ahead of the mean flop, which covers their 50 ps hold at the inputs
# that flops drive and gives their slow read the time. One buffer beside the SRAMs drives all five
# clock pins, with delay buffers ahead of it to trim the arrival.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set total 0.0
set count 0
foreach pin [get_pins -hierarchical */CLK] {
  if {[regexp {^(DFF|SDF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
}
set sram_target [expr {$total / $count - 60}]

set x 0
set y 0
foreach item $sram_pins {
  set box [[lindex $item 0] getBBox]
  set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
  set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
}
set x [expr {$x / [llength $sram_pins]}]
set y [expr {$y / [llength $sram_pins]}]

# The nets of the tree near the SRAMs arrive too late, and the early ones are 100 um or more
# away, so the SRAMs get a buffered line of their own from the clock pin.
set port [$block findBTerm clk]
set port_box [$port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
set stages [expr {max(1, int(ceil($distance / (50.0 * [$block getDbUnitsPerMicron]))))}]
set net [$port getNet]
for {set i 1} {$i < $stages} {incr i} {
  set stage_x [expr {$port_x + ($x - $port_x) * $i / $stages}]
  set stage_y [expr {$port_y + ($y - $port_y) * $i / $stages}]
  set net [[[add_clock_buffer BUFx12f_ASAP7_75t_L sram_clock_line_$i $stage_x $stage_y $net] findITerm Y] getNet]
}
puts [format "SRAM clock line: %.1f um, %d buffers" [expr {$distance / double([$block getDbUnitsPerMicron])}] $stages]
set sram_buffer [add_clock_buffer BUFx12f_ASAP7_75t_L sram_clock $x $y $net]
foreach item $sram_pins {
  [lindex $item 0] connect [[$sram_buffer findITerm Y] getNet]
}
detailed_placement

proc sram_arrival {pins} {
  set total 0.0
  foreach item $pins {
    set iterm [lindex $item 0]
    set total [expr {$total + [get_property [get_pins "[[$iterm getInst] getName]/clk"] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set delay_buffers 0
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set arrival [sram_arrival $sram_pins]
  set count [expr {int(floor(($sram_target - $arrival) / 25.0))}]
  puts [format "SRAM clock at %.1f ps, target %.1f ps, %d delay buffers more" $arrival $sram_target $count]
  if {$count <= 0} {
    break
  }
  set input [$sram_buffer findITerm A]
  set net [$input getNet]
  lassign [$sram_buffer getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set net [[add_clock_buffer BUFx2_ASAP7_75t_L sram_clock_delay_$delay_buffers $x $y $net] findITerm Y]
    set net [$net getNet]
    incr delay_buffers
  }
  $input disconnect
  $input connect $net
  detailed_placement
}

# port budgets now count from the built tree
set ::clock_tree_built 1
flow_constraints
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

# setup binds at the slow corner, hold at both
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_iterations 100
# The SDC already holds 8 ps of hold uncertainty, and a hold buffer costs four times its fast
# delay at the slow corner, so the margin stays small and setup keeps 20 ps. With a 15 ps margin
# 8,200 endpoints took 12,500 buffers, and those on the ingress inputs broke setup at global route.
repair_timing -hold -hold_margin 5 -setup_margin 20 -max_buffer_percent 30

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage $out/5_cts
write_db $out/5_cts.odb
