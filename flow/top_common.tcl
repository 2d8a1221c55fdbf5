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
  # leaves north to south by the centre of their flops, in strips of alternating direction
  set keyed {}
  dict for {net flops} $groups {
    set sum_x 0
    set sum_y 0
    foreach flop $flops {
      incr sum_x [lindex $flop 1]
      incr sum_y [lindex $flop 2]
    }
    set n [llength $flops]
    set row [expr {-($sum_y / $n) / $strip}]
    lappend keyed [list $flops [expr {$row % 2 ? -$sum_x / $n : $sum_x / $n}] $row]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 2 $keyed]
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
  set per_chain [expr {int(ceil([llength $order] / double([llength $chains])))}]
  set old_nets [dict create]
  foreach chain $chains {
    set first [expr {[lsearch $chains $chain] * $per_chain}]
    set members [lrange $order $first [expr {$first + $per_chain - 1}]]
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
  }
  prune_scan_nets [dict keys $old_nets]
  puts "scan on $clock restitched: [llength $order] flops on [llength $keyed] leaf nets"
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
