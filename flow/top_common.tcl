# Repair and the tree builder put buffers on the straight line over a slice, where there are no
# rows and the legalizer's search does not reach. Each is moved to the channel on the nearer side
# of its slice first.
proc move_off_slices {} {
  set block [ord::get_db_block]
  set clearance [expr {round(1.35 * [$block getDbUnitsPerMicron])}]
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend slices [$inst getBBox]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach slice $slices {
      if {$x > [$slice xMin] && $x < [$slice xMax] && $y > [$slice yMin] && $y < [$slice yMax]} {
        if {$y - [$slice yMin] < [$slice yMax] - $y} {
          $inst setLocation [$box xMin] [expr {[$slice yMin] - $clearance}]
        } else {
          $inst setLocation [$box xMin] [expr {[$slice yMax] + $clearance}]
        }
        incr moved
        break
      }
    }
  }
  puts "cells moved off the slices: $moved"
}

# a chain that ends on the first stage of a synchronizer fails the crossing check, because that
# stage then drives a port, so the nearest other flop moves behind the synchronizer stages
proc end_chain_off_synchronizer {port_name} {
  set port [[ord::get_db_block] findBTerm $port_name]
  set port_net [$port getNet]
  set last [[$port_net getFirstOutput] getInst]
  set first $last
  set flop $last
  while {[string match *.meta* [$flop getName]]} {
    set first $flop
    set driver [[[$flop findITerm SI] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      error "$port_name: the chain holds synchronizer stages only"
    }
    set flop [$driver getInst]
  }
  if {$flop eq $last} {
    return
  }
  [$first findITerm SI] connect [[$flop findITerm SI] getNet]
  [$flop findITerm SI] connect $port_net
  $port disconnect
  $port connect [[$flop findITerm QN] getNet]
}

# After the tree is built, each clock's chains are stitched again leaf by leaf: every flop on
# one leaf net of the tree, walked by location, before the chain moves to the leaf whose flops
# lie next. Consecutive flops then share their whole clock path but at the leaf boundaries, so
# the shift paths need hold buffers only there. Chain membership follows the new order, and the
# buffers that served only the old scan connections go.
proc restitch_scan_by_leaf {clock chains} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set strip [expr {round(4.32 * $dbu)}]
  set groups [dict create]
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $inst $x $y]
  }
  # Each chain starts and ends beside its ports. The leaves on either side of the ports' height
  # are shared out among the chains by x, and each chain walks away from the ports over the west
  # half of its leaves and back over the east half.
  set port_y 0
  foreach chain $chains {
    set box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
    incr port_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set port_y [expr {$port_y / [llength $chains]}]
  set sides {north {} south {}}
  set side_flops {north 0 south 0}
  dict for {net flops} $groups {
    set sum_x 0
    set sum_y 0
    foreach flop $flops {
      incr sum_x [lindex $flop 1]
      incr sum_y [lindex $flop 2]
    }
    set n [llength $flops]
    set side [expr {$sum_y / $n >= $port_y ? "north" : "south"}]
    dict lappend sides $side [list $flops [expr {$sum_x / $n}] [expr {abs($sum_y / $n - $port_y)}] $n]
    dict incr side_flops $side $n
  }
  set total [expr {[dict get $side_flops north] + [dict get $side_flops south]}]
  set north_chains [expr {round([llength $chains] * [dict get $side_flops north] / double($total))}]
  if {[dict get $side_flops north] > 0 && $north_chains == 0} {
    set north_chains 1
  }
  if {[dict get $side_flops south] > 0 && $north_chains == [llength $chains]} {
    incr north_chains -1
  }
  set lanes {}
  foreach side {north south} count [list $north_chains [expr {[llength $chains] - $north_chains}]] {
    if {$count > 0} {
      set lanes [concat $lanes [split_leaves [lsort -integer -index 1 [dict get $sides $side]] $count]]
    }
  }
  set routes {}
  foreach lane $lanes {
    lassign [split_leaves [lsort -integer -index 1 $lane] 2] out back
    set order {}
    foreach leaf [concat [lsort -integer -index 2 $out] [lsort -integer -decreasing -index 2 $back]] {
      set walk {}
      foreach flop [lindex $leaf 0] {
        lassign $flop inst x y
        set row [expr {-$y / $strip}]
        lappend walk [list $inst [expr {$row % 2 ? -$x : $x}] $row]
      }
      set walk [lsort -integer -index 1 $walk]
      foreach item [lsort -integer -index 2 $walk] {
        lappend order [lindex $item 0]
      }
    }
    lappend routes $order
  }
  set old_nets [dict create]
  set flop_count 0
  foreach chain $chains members $routes {
    if {![llength $members]} {
      error "scan chain $chain has no flop"
    }
    # a chain that ends on the first stage of a synchronizer fails the crossing check, so the
    # last other flop moves to the end
    if {[string match *.meta* [[lindex $members end] getName]]} {
      for {set j [expr {[llength $members] - 1}]} {$j >= 0} {incr j -1} {
        if {![string match *.meta* [[lindex $members $j] getName]]} {
          break
        }
      }
      if {$j < 0} {
        error "scan chain $chain holds synchronizer stages only"
      }
      set members [concat [lreplace $members $j $j] [list [lindex $members $j]]]
    }
    # the chain starts behind the port's buffer, where there is one
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set port_loads [$previous getITerms]
    if {[llength $port_loads] == 1 && [string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
      set previous [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
    }
    foreach inst $members {
      set old [[$inst findITerm SI] getNet]
      if {$old ne "NULL"} {
        dict set old_nets [$old getName] 1
      }
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $previous
      }
    }
    # and ends ahead of the port's buffer, where there is one
    set port [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$port getNet]
    set driver [$port_net getFirstOutput]
    if {$driver ne "NULL" && [llength [$port_net getITerms]] == 1 \
        && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set input [[$driver getInst] findITerm A]
      dict set old_nets [[$input getNet] getName] 1
      $input connect $previous
    } else {
      dict set old_nets [$port_net getName] 1
      $port disconnect
      $port connect $previous
    }
    puts "scan chain $chain on $clock: [llength $members] flops"
    incr flop_count [llength $members]
  }
  prune_scan_nets [dict keys $old_nets]
  puts "scan on $clock restitched: $flop_count flops on [dict size $groups] leaf nets"
}

# leaves in order split into runs of about equal flop counts
proc split_leaves {leaves count} {
  set total 0
  foreach leaf $leaves {
    incr total [lindex $leaf 3]
  }
  set runs {}
  set run {}
  set taken 0
  foreach leaf $leaves {
    if {[llength $runs] < $count - 1 && [llength $run] > 0
        && $taken + [lindex $leaf 3] / 2.0 > $total * ([llength $runs] + 1) / double($count)} {
      lappend runs $run
      set run {}
    }
    lappend run $leaf
    incr taken [lindex $leaf 3]
  }
  lappend runs $run
  while {[llength $runs] < $count} {
    lappend runs {}
  }
  return $runs
}

# the scan inputs' former nets, by name: a buffer or inverter left driving nothing goes with its net,
# and so on up its input, since repair may have buffered an old scan connection
proc prune_scan_nets {nets} {
  set block [ord::get_db_block]
  set removed 0
  foreach name $nets {
    set net [$block findNet $name]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
      set loads 0
      set driver "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads > 0} {
        break
      }
      if {$driver eq "NULL"} {
        odb::dbNet_destroy $net
        break
      }
      if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
        break
      }
      set input "NULL"
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set input [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      set net $input
    }
  }
  puts "buffers left without loads by the restitch removed: $removed"
}

# The top's wires are estimated with the layer values that extraction read on a routed top
# (flow/top_layer_rc.tcl, written by flow/layer_rc.py) in place of the platform's: on run T the
# global route's parasitics read the worst path at +11.2 ps and the routed layout at -256.2 ps,
# with M7 read 35% slower by extraction than by the platform's values.
if {[info procs platform_flow_settings] eq ""} {
  rename flow_settings platform_flow_settings
  proc flow_settings {} {
    platform_flow_settings
    source $::env(FLOW_DIR)/top_layer_rc.tcl
  }
}
