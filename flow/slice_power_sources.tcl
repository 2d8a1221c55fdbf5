set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The slice's supply enters where the top's grid drops a via from its M7 straps onto the slice's
# M6 straps. Each via is taken back into the slice's own coordinates.
proc via_layers {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

set per_slice {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "kv_slice"} {
    continue
  }
  set outline [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX}} {
    error "[$inst getName] has orientation $orient"
  }
  set points {VDD {} VSS {}}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] || [via_layers $box] ne {M6 M7}} {
          continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x <= [$outline xMin] || $x >= [$outline xMax] || $y <= [$outline yMin] || $y >= [$outline yMax]} {
          continue
        }
        set local_x [expr {($x - [$outline xMin]) / double($dbu)}]
        if {$orient eq "R0"} {
          set local_y [expr {($y - [$outline yMin]) / double($dbu)}]
        } else {
          set local_y [expr {([$outline yMax] - $y) / double($dbu)}]
        }
        dict lappend points $net [list [format %.3f $local_x] [format %.3f $local_y]]
      }
    }
    set sorted [lsort -real -index 0 [lsort -real -index 1 -decreasing [lsort -unique [dict get $points $net]]]]
    set formatted {}
    foreach point $sorted {
      lappend formatted [format {["M6", %s, %s]} {*}$point]
    }
    dict set points $net $formatted
  }
  dict set per_slice [$inst getName] $points
}
if {[dict size $per_slice] != 8} {
  error "found [dict size $per_slice] slices, not 8"
}

# the slice whose feed has the fewest vias stands for all of them
set chosen ""
set fewest 0
dict for {name points} $per_slice {
  set count [expr {[llength [dict get $points VDD]] + [llength [dict get $points VSS]]}]
  if {$chosen eq "" || $count < $fewest} {
    set chosen $name
    set fewest $count
  }
}
dict for {name points} $per_slice {
  set same [expr {$points eq [dict get $per_slice $chosen] ? "same as" : "differs from"}]
  puts "# $name: [llength [dict get $points VDD]] VDD and [llength [dict get $points VSS]] VSS vias, $same $chosen"
}
foreach net {VDD VSS} {
  set points [dict get $per_slice $chosen $net]
  if {![llength $points]} {
    error "no M6 to M7 via of $net lies over $chosen"
  }
  puts "sources.$net = \["
  for {set i 0} {$i < [llength $points]} {incr i 8} {
    puts "  [join [lrange $points $i [expr {$i + 7}]] {, }],"
  }
  puts "\]"
}
