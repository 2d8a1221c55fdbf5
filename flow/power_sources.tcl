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

# The top's M7 straps run north over the slice at a 12.8 um pitch, VDD 0.6 um and VSS 2.044 um
# into each pitch, and meet every M6 strap that they cross.
set pitch 12.8
set offsets {VDD 0.872 VSS 2.316}
foreach {net offset} $offsets {
  puts "sources.$net = \["
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} {
        continue
      }
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set points {}
      for {set x $offset} {$x < [$box xMax] / double($dbu)} {set x [expr {$x + $pitch}]} {
        if {$x * $dbu > [$box xMin]} {
          lappend points [format {["M6", %.3f, %.3f]} $x $y]
        }
      }
      puts "  [join $points {, }],"
    }
  }
  puts "\]"
}
