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
set die [$block getDieArea]

# Bumps stand on a 50 um grid centered on the strip, VDD and VSS in a checkerboard, with 16 um
# pads. The strip is taken as two bump columns wide, the fewer that fit its width. Each pad feeds
# the M9 straps of its net that pass under it, at three points a strap.
set pitch 50.0
set pad 16.0
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set columns [expr {int(floor($width / $pitch))}]
set rows [expr {int(floor($height / $pitch))}]
set first_x [expr {($width - ($columns - 1) * $pitch) / 2}]
set first_y [expr {($height - ($rows - 1) * $pitch) / 2}]

set straps {VDD {} VSS {}}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        dict lappend straps $net [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
}

set points {VDD {} VSS {}}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set x [expr {$first_x + $column * $pitch}]
    set y [expr {$first_y + $row * $pitch}]
    foreach strap [lsort -real -unique [dict get $straps $net]] {
      if {abs($strap - $x) <= $pad / 2} {
        foreach offset {-6.0 0.0 6.0} {
          dict lappend points $net [format {["M9", %.3f, %.3f]} $strap [expr {$y + $offset}]]
        }
      }
    }
  }
}
puts "# bumps: $columns columns by $rows rows at $pitch um"
foreach net {VDD VSS} {
  if {![llength [dict get $points $net]]} {
    error "no M9 strap of $net lies under a bump"
  }
  puts "sources.$net = \["
  foreach {a b c} [dict get $points $net] {
    puts "  [join [list $a $b $c] {, }],"
  }
  puts "\]"
}
