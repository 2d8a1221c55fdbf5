set design $::env(DESIGN)
set stage $::env(STAGE)
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {text} {
  global failures
  incr failures
  puts "FAIL $text"
}

proc pass {text} {
  puts "ok   $text"
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# areas
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# pins by edge and layer
proc check_pins {patterns edge layers} {
  global block die
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set wanted 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted 1
      }
    }
    if {!$wanted || [[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
      fail "pin $name is not placed"
      continue
    }
    foreach box [[lindex $pins 0] getBoxes] {
      set layer [[$box getTechLayer] getName]
      set on_edge [dict get [dict create \
        west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
        south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}]] $edge]
      if {!$on_edge || $layer ni $layers} {
        fail "pin $name is on $layer away from the $edge edge or its layers $layers"
        return
      }
    }
  }
  if {$count == 0} {
    fail "no pin matches $patterns"
  } else {
    pass "$count pins $patterns on the $edge edge, layers $layers"
  }
}

# signal layers
proc check_top_layer {top} {
  global block
  set top_level [[[ord::get_db_tech] findLayer $top] getRoutingLevel]
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          fail "pin [$bterm getName] lies above $top"
          return
        }
      }
    }
  }
  pass "no signal pin above $top"
}

# scan flops and chains
proc check_scan {chains} {
  global block stage
  set plain 0
  set scan 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match DFF* $name]} {
      incr plain
    } elseif {[string match SDF* $name]} {
      incr scan
    }
  }
  if {$plain > 0 || $scan == 0} {
    fail "$plain flops without scan, $scan scan flops"
  } else {
    pass "all $scan flops are scan flops"
  }
  if {$stage eq "floorplan"} {
    return
  }
  foreach chain $chains {
    set driver [driver_through_buffers [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    if {$driver eq "" || [string match port:* $driver] || ![string match SDF* [[[$driver getInst] getMaster] getName]]} {
      fail "scan_out\[$chain\] is not driven by a scan flop"
      continue
    }
    set length 0
    set inst [$driver getInst]
    set seen {}
    while {$length < 100000} {
      incr length
      dict set seen [$inst getName] 1
      set previous [driver_through_buffers [[$inst findITerm SI] getNet]]
      if {[string match port:* $previous]} {
        break
      }
      if {$previous eq "" || ![string match SDF* [[[$previous getInst] getMaster] getName]] ||
          [dict exists $seen [[$previous getInst] getName]]} {
        fail "scan chain $chain is broken at [$inst getName]"
        set length -1
        break
      }
      set inst [$previous getInst]
    }
    if {$length > 0} {
      set start [string range $previous 5 end]
      if {$start ne "scan_in\[$chain\]"} {
        fail "scan chain $chain starts at $start"
      } else {
        pass "scan chain $chain: $length flops from scan_in\[$chain\]"
      }
    }
  }
}

# the driving pin of a net, looking back through buffers; a port is returned as port:NAME
proc driver_through_buffers {net} {
  for {set depth 0} {$depth < 50} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port:[$bterm getName]"
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

if {$design eq "kv_slice"} {
  # outline
  set aspect [expr {$core_height / $core_width}]
  if {abs($aspect - 1.7) > 0.05} {
    fail [format "core aspect %.2f, planned 1.7" $aspect]
  } else {
    pass [format "core %.2f x %.2f um, aspect %.2f" $core_width $core_height $aspect]
  }
  set limit [expr {$stage eq "place" ? 0.64 : 0.555}]
  if {$utilization < 0.50 || $utilization > $limit} {
    fail [format "utilization %.1f%% outside 50%% to %.1f%%" [expr {100 * $utilization}] [expr {100 * $limit}]]
  } else {
    pass [format "utilization %.1f%% of cells, taps and macros" [expr {100 * $utilization}]]
  }

  # macro row: two facing pairs along the north edge, away from the center band
  set row {}
  set scale {}
  foreach inst $macros {
    switch [[$inst getMaster] getName] {
      fakeram_256x64 { lappend row [list $inst [[$inst getBBox] xMin]] }
      fakeram7_256x32 { lappend scale $inst }
    }
  }
  set row [lsort -integer -index 1 $row]
  if {[llength $row] != 4 || [llength $scale] != 1} {
    fail "[llength $row] fakeram_256x64 and [llength $scale] fakeram7_256x32, planned 4 and 1"
  } else {
    set orients {}
    foreach item $row {
      set inst [lindex $item 0]
      lappend orients [$inst getOrient]
      # the row stands on the M4 track pitch, so flush means within one pitch of the core edge
      if {abs([[$inst getBBox] yMax] - [$core yMax]) > round(0.048 * $dbu)} {
        fail "[$inst getName] is not flush with the north edge of the core"
      }
    }
    if {$orients ne {MY R0 MY R0}} {
      fail "macro row orientations $orients, planned MY R0 MY R0"
    } else {
      pass "macro row orientations $orients"
    }
    foreach pair {0 2} {
      set west [[lindex $row $pair 0] getBBox]
      set east [[lindex $row [expr {$pair + 1}] 0] getBBox]
      set channel [um [expr {[$east xMin] - [$west xMax]}]]
      if {$channel < 8.0 || $channel > 9.0} {
        fail [format "pin channel of pair %d is %.2f um, planned 8.5" [expr {$pair / 2}] $channel]
        continue
      }
      set covered 0
      foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [$box xMin] <= [$west xMax] && [$box xMax] >= [$east xMin] &&
            [$box yMin] <= [$west yMin] && [$box yMax] >= [$west yMax]} {
          set covered 1
        }
      }
      if {!$covered} {
        fail "pin channel of pair [expr {$pair / 2}] has no hard keep-out"
      } else {
        pass [format "pin channel of pair %d: %.2f um under a hard keep-out" [expr {$pair / 2}] $channel]
      }
    }
    set scale [lindex $scale 0]
    set box [$scale getBBox]
    if {[$box xMax] != [$core xMax] || [$scale getOrient] ne "R0" || [$box yMax] > [[[lindex $row 0 0] getBBox] yMin]} {
      fail "[$scale getName] is not at the east edge under the row with its pins facing west ([$scale getOrient])"
    } else {
      pass "scale store at the east edge under the row, pins facing west"
    }
  }

  # keep-outs: no cell on a macro or within its halo, once cells are legalized
  if {$stage eq "gplace"} {
    puts "skip halo check: global placement leaves cells unlegalized over the macros"
  }
  set halo [expr {round(1.0 * $dbu)}]
  set intruders 0
  foreach inst $macros {
    set box [$inst getBBox]
    set keepout [odb::Rect x [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    foreach cell $cells {
      if {$stage ne "gplace" && [$cell isPlaced] && [overlaps [$cell getBBox] $keepout]} {
        incr intruders
      }
    }
  }
  if {$intruders > 0} {
    fail "$intruders cells inside a macro halo"
  } elseif {$stage ne "gplace"} {
    pass "no cell inside a macro or its halo"
  }

  check_pins {chunk_* append_* scan_*} west {M4 M6}
  check_pins {egress_* credit ack_* gather_* step_* scale_base* idle *_dropped clk rst_n} south {M5}
  check_top_layer M6
  check_scan {0 1 2 3}
}

if {$design eq "kv_write_scheduler"} {
  set slices {}
  for {set s 0} {$s < 8} {incr s} {
    lappend slices [$block findInst u_slice$s]
  }
  set previous ""
  foreach slice $slices {
    set name [$slice getName]
    set s [string index $name end]
    set wanted [expr {$s < 4 ? "R0" : "MX"}]
    if {[$slice getOrient] ne $wanted} {
      fail "$name is [$slice getOrient], planned $wanted"
    }
    if {$previous ne "" && $s != 4} {
      set gap [um [expr {[[$previous getBBox] yMin] - [[$slice getBBox] yMax]}]]
      if {$gap < 0 || $gap > 10.0} {
        fail [format "channel above %s is %.2f um, at most 10" $name $gap]
      }
    }
    set previous $slice
  }
  set band [um [expr {[[lindex $slices 3] getBBox] yMin] - [[[lindex $slices 4] getBBox] yMax]}]]
  set column [um [expr {[[lindex $slices 0] getBBox] xMin] - [$core xMin]}]]
  if {$failures == 0} {
    pass [format "slices 0-3 R0 and 4-7 MX north to south, channels at most 10 um, center band %.1f um, west column %.1f um" $band $column]
  }
  check_pins {chunk_* append_* scan_*} west {M4 M6}
  check_pins {clk rst_n gather_*} west {M4 M6}
  check_pins {wr_* ack_*} east {M4 M6}
  check_pins {apb_* pclk presetn} north {M5 M7}
  check_top_layer M7
  check_scan {32 33 34 35 36}
}

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAIL: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
