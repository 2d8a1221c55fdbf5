# Buffer trees of the clock-gate enables that cross the strip, built again from their source.
#
# The tree stage gives a clock gate whose flops lie in several regions a copy in each region
# (flow/top_cts.tcl), and all copies share one enable net. In run U the step-budget gates' enable,
# budget_latched through one inverter, reached its eight copies by a chain of repair buffers that
# ran from the center band north to channel 2 (where the placer had put the inverter), south to
# channel 5 and north again to channel 0: 1,620 um of wire for a 640 um distance, and the gate of
# channel 0 missed setup by 96.1 ps at the global route. Here the buffers and inverters of each
# such tree are taken out, the loads that need the inverted signal get an inverter of their own in
# their region, and the single net from the source is buffered again by repair_design on an M7
# wire model, the layer that runs north-south over the slices. A tree is rebuilt when its gates and
# other loads lie in three regions or more, and a tree that reaches a port is left alone. At
# placement the registers' own broadcasts are rebuilt in the same way.

proc tree_regions {} {
  set block [ord::get_db_block]
  set slice_boxes {}
  for {set s 0} {$s < 8} {incr s} {
    set box [[$block findInst u_slice$s] getBBox]
    lappend slice_boxes [list [$box yMin] [$box yMax]]
  }
  set regions [list north [lindex $slice_boxes 0 1] [[$block getCoreArea] yMax]]
  for {set s 0} {$s < 7} {incr s} {
    lappend regions gap$s [lindex $slice_boxes [expr {$s + 1}] 1] [lindex $slice_boxes $s 0]
  }
  lappend regions south [[$block getCoreArea] yMin] [lindex $slice_boxes 7 0]
  return $regions
}

proc tree_region_of {regions y} {
  set best ""
  set best_distance 0
  foreach {name low high} $regions {
    set distance [expr {$y < $low ? $low - $y : ($y > $high ? $y - $high : 0)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

# where a load sits: the middle of its pin. A slice's location is its lower-left corner, so that
# slice 7's loads, whose pins face the channel above it, were taken to the south end of the strip:
# run AA's repair stage put their inverter at the south end of the I/O column, 180 um below the
# pins, and the gather query into slice 7 ran 360 um further than it needed (-80.6 ps).
proc tree_load_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# a repeater: a buffer or an inverter with one input A and one output Y, clock cells excluded
proc tree_repeater {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $name]} {
    return 1
  }
  if {[regexp {^(INV|CKINV)} $name]} {
    return -1
  }
  return 0
}

# walks the tree below a net: fills the repeaters and the leaf input pins with their polarity
proc tree_walk {net polarity repeaters_var leaves_var} {
  upvar $repeaters_var repeaters
  upvar $leaves_var leaves
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [tree_repeater $inst]
    if {$kind != 0 && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend repeaters $inst
      tree_walk [[$inst findITerm Y] getNet] [expr {$polarity * $kind}] repeaters leaves
    } else {
      lappend leaves [list $iterm $polarity]
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    error "enable tree of [$net getName] reaches a port"
  }
}

proc rebuild_enable_trees {{registers 0}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set regions [tree_regions]

  # the source net of each gate's enable, up through repeaters, and with registers set the output
  # of every scan flop as well
  set roots [dict create]
  foreach inst [$block getInsts] {
    if {$registers && [string match SDFH* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm QN] getNet]
      if {$net ne "NULL"} {
        dict lappend roots [$net getName] [tree_region_of $regions [lindex [$inst getLocation] 1]]
      }
      continue
    }
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm ENA] getNet]
    if {$net eq "NULL"} {
      continue
    }
    while 1 {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [tree_repeater [$driver getInst]] == 0} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    dict lappend roots [$net getName] [tree_region_of $regions [lindex [$inst getLocation] 1]]
  }

  set rebuilt {}
  dict for {root_name gate_regions} $roots {
    set root [$block findNet $root_name]
    set repeaters {}
    set leaves {}
    if {[catch {tree_walk $root 1 repeaters leaves}]} {
      continue
    }
    set leaf_regions {}
    foreach leaf $leaves {
      lappend leaf_regions [tree_region_of $regions [lindex [tree_load_xy [lindex $leaf 0]] 1]]
    }
    if {[llength [lsort -unique [concat $gate_regions $leaf_regions]]] < 3} {
      continue
    }
    foreach leaf $leaves {
      [lindex $leaf 0] disconnect
    }
    set outputs {}
    foreach inst $repeaters {
      lappend outputs [[$inst findITerm Y] getNet]
      foreach iterm [$inst getITerms] {
        $iterm disconnect
      }
      odb::dbInst_destroy $inst
    }
    foreach output $outputs {
      if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
        odb::dbNet_destroy $output
      }
    }
    # non-inverted loads on the source net; inverted loads behind one inverter for each region
    set inverted [dict create]
    set direct 0
    foreach leaf $leaves {
      lassign $leaf iterm polarity
      if {$polarity > 0} {
        $iterm connect $root
        incr direct
      } else {
        dict lappend inverted [tree_region_of $regions [lindex [tree_load_xy $iterm] 1]] $iterm
      }
    }
    set master [$db findMaster INVx3_ASAP7_75t_SL]
    dict for {region iterms} $inverted {
      set x 0
      set y 0
      foreach iterm $iterms {
        lassign [tree_load_xy $iterm] load_x load_y
        set x [expr {$x + $load_x / double([llength $iterms])}]
        set y [expr {$y + $load_y / double([llength $iterms])}]
      }
      set name "${root_name}_inv_$region"
      set inst [odb::dbInst_create $block $master $name]
      if {$inst eq "NULL"} {
        error "an instance $name already exists"
      }
      $inst setLocation [expr {round($x)}] [expr {round($y)}]
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $root
      # the net takes a name of its own: in run W inverter and net shared one, and the final
      # netlist and its SPEF could not be read (flow/top_net_names.tcl)
      set net [odb::dbNet_create $block ${name}_y]
      if {$net eq "NULL"} {
        error "a net ${name}_y already exists"
      }
      [$inst findITerm Y] connect $net
      foreach iterm $iterms {
        $iterm connect $net
      }
      lappend rebuilt $net
    }
    puts [format "enable tree of %s: %d repeaters taken out, %d loads on the source, %d inverted loads behind %d inverters" \
      $root_name [llength $repeaters] $direct [expr {[llength $leaves] - $direct}] [dict size $inverted]]
    lappend rebuilt $root
  }
  return $rebuilt
}

# repair_design on the rebuilt nets alone, on the M7 wire model, every other net held
proc repair_enable_trees {nets} {
  set keep [dict create]
  foreach net $nets {
    dict set keep [$net getName] 1
  }
  set held {}
  foreach net [get_nets *] {
    if {![dict exists $keep [get_full_name $net]]} {
      lappend held $net
    }
  }
  set_dont_touch $held
  set_wire_rc -signal -layer M7
  estimate_parasitics -placement
  repair_design
  unset_dont_touch $held
  set_wire_rc -signal -layers {M4 M7}
}

