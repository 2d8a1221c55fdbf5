source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/top_checks.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/top_common.tcl
source $::env(FLOW_DIR)/top_enable_trees.tcl
set out $::env(OUT_DIR)

read_db $out/2_floorplan.odb
flow_settings
read_constraints $::env(SDC)
# scan_en stays free in the flow so that shift paths get hold repair, and its setup is judged in
# the shift mode, where it is free as well
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# signals on M2 to M7, and only M7 over the slices, whose abstract blocks M1 to M6
set_routing_layers -signal M2-M7 -clock M2-M7

# The slices block M1 to M6, so every north-south wire that passes a slice runs on M7, and the
# east-west runs stay in the bands, 115 um wide. Wires are estimated as M7 vertically and M4
# horizontally, because the platform's average resistance is 2.6 times M7's and would have the
# broadcasts buffered for a slower wire than the one that is routed.
set_wire_rc -signal -layers {M4 M7}

# placed for wirelength alone, because the timing-driven placer diverged on this strip in every
# run, and the repairs after it buffer the long wires; congestion is judged at global routing
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# Scan chains: four clk chains and the pclk chain of the top's own flops. Stitched by location
# alone (flow/scan.tcl), neighbouring flops of a chain often hang on different clock gates, whose
# branches share only the region's tap, and the derates on the rest made 8,519 of the 12,097
# hold buffers of the earlier run end on scan inputs. Here a chain walks all flops of one clock
# net in one region of the tree stage (north band, center band, channels) before it moves on, so
# that consecutive flops mostly share a gate and the shift path's hold is met without buffers.
proc stitch_scan_chains_by_gate {clock chains} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set strip [expr {round(4.32 * $dbu)}]
  # region boundaries: the gaps between the slices, as the tree stage draws them
  set edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend edges [[$inst getBBox] yMin] [[$inst getBBox] yMax]
    }
  }
  set edges [lsort -integer $edges]
  set groups [dict create]
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    # the region is the gap nearest to the flop: a flop beside a slice goes to the nearer end
    set region 0
    set best -1
    for {set i 0} {$i <= [llength $edges]} {incr i 2} {
      set low [expr {$i == 0 ? -1 << 40 : [lindex $edges [expr {$i - 1}]]}]
      set high [expr {$i == [llength $edges] ? 1 << 40 : [lindex $edges $i]}]
      set distance [expr {$y < $low ? $low - $y : ($y > $high ? $y - $high : 0)}]
      if {$best < 0 || $distance < $best} {
        set best $distance
        set region $i
      }
    }
    set net [[$inst findITerm CLK] getNet]
    dict lappend groups [list $region [$net getName]] [list $inst $x $y]
  }
  # groups north to south by region, and within a region by the centre of their flops
  set keyed {}
  dict for {key flops} $groups {
    set sum_y 0
    set sum_x 0
    foreach flop $flops {
      incr sum_x [lindex $flop 1]
      incr sum_y [lindex $flop 2]
    }
    set n [llength $flops]
    set row [expr {($sum_y / $n) / $strip}]
    lappend keyed [list $flops [lindex $key 0] [expr {-$row}] [expr {$row % 2 ? -$sum_x / $n : $sum_x / $n}]]
  }
  set keyed [lsort -integer -index 3 $keyed]
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -decreasing -index 1 $keyed]
  # each group is walked in strips of alternating direction, as by location
  set order {}
  foreach group $keyed {
    set walk {}
    foreach flop [lindex $group 0] {
      lassign $flop inst x y
      set row [expr {-$y / $strip}]
      lappend walk [list $inst [expr {$row % 2 ? -$x : $x}] $row]
    }
    set walk [lsort -integer -index 1 $walk]
    foreach item [lsort -integer -index 2 $walk] {
      lappend order [lindex $item 0]
    }
  }
  puts "scan on $clock: [llength $order] flops in [llength $keyed] clock-net and region groups"

  set per_chain [expr {int(ceil([llength $order] / double([llength $chains])))}]
  foreach chain $chains {
    set first [expr {[lsearch $chains $chain] * $per_chain}]
    set members [lrange $order $first [expr {$first + $per_chain - 1}]]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $previous
      }
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    if {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
      odb::dbNet_destroy $tied
    }
    puts "scan chain $chain on $clock: [llength $members] flops"
  }
}
stitch_scan_chains_by_gate clk {32 33 34 35}
stitch_scan_chains_by_gate pclk {36}

foreach chain {32 33 34 35 36} {
  end_chain_off_synchronizer "scan_out\[$chain\]"
}

# slice chains leave through the top's scan outputs beside each slice
for {set s 0} {$s < 8} {incr s} {
  set slice [$block findInst u_slice$s]
  for {set chain 0} {$chain < 4} {incr chain} {
    set output [$slice findITerm "scan_out\[$chain\]"]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "u_slice${s}_scan_out_$chain"]
      $output connect $net
    }
    set port [$block findBTerm "scan_out\[[expr {4 * $s + $chain}]\]"]
    $port disconnect
    $port connect $net
  }
}

# the RTL ties scan_out low through a port buffer, and once the slice chains own the ports these
# buffers drive nets that keep the port names and reach nothing, so they go with their ties
set removed 0
set dead 1
while {$dead > 0} {
  set dead 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|TIELO|TIEHI)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr dead
    }
  }
  incr removed $dead
}
puts "unused ties and buffers removed: $removed"

# the channel cells were fixed through global placement, and are legalized with the rest
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# The synthesized buffers and inverters of an enable that crosses the strip sit where global
# placement left them between their loads. In a trial placement (runs/run_z.rst) the inverter of
# budget_latched stood 250 um south of it and its buffer 440 um north, and the path to channel 0's
# step_pending ran 1,900 um (-217.8 ps). Every tree of repeaters below a register or a gate's
# enable that reaches three regions is built again from its source.
set nets [rebuild_enable_trees 1]
repair_enable_trees $nets

# synthesis leaves one tie cell of each kind, whose nets would span the strip, so every load
# gets its own tie beside it
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L

# one buffer at every port, then electrical repair at the slow corner
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# the repeaters of a bus crowd the channel level with its slice pins, so legalization may spread
# them across the whole channel width
set reach {60 30}
move_off_slices
detailed_placement -max_displacement $reach
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
move_off_slices
detailed_placement -max_displacement $reach
optimize_mirroring
check_placement -verbose

# a net that shares a cell's name cannot be written as Verilog
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

estimate_parasitics -placement
report_stage $out/3_place
report_checks -path_delay max -through [get_pins u_slice*/*] -group_path_count 10 -digits 1 > $out/3_place.slice.rpt
write_db $out/3_place.odb

# the shift constraints must match this netlist as well
read_constraints $::env(SHIFT_SDC)
report_checks -path_delay min_max -group_path_count 10 -digits 1 > $out/3_place.shift.rpt
