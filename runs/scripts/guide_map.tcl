# Guide map of a global route: for each routing layer, the length of the global router's guides
# in 5 um bins across the top's center band, written as "layer xbin ybin um" lines for
# guide_map.py. A guide box stands for one wire over its length, so the map counts demand the way
# the detailed router is asked to meet it; it does not show the router's own capacity figures.
# Used for runs/top_hot_spot.rst:
#   ODB=build/kv_write_scheduler/5_groute_before.odb OUT=guides.txt openroad -exit -no_init guide_map.tcl
foreach name {ODB OUT} {
  if {![info exists ::env($name)]} {
    error "guide_map.tcl needs $name"
  }
}
set bin_um [expr {[info exists ::env(BIN)] ? $::env(BIN) : 5.0}]
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {round($bin_um * $dbu)}]
# the center band, between the fourth and the fifth slice, with 15 um on either side
set y0 [expr {[[[$block findInst u_slice4] getBBox] yMax] - round(15 * $dbu)}]
set y1 [expr {[[[$block findInst u_slice3] getBBox] yMin] + round(15 * $dbu)}]
array set demand {}
set guides 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$box yMax] < $y0 || [$box yMin] > $y1} {
      continue
    }
    incr guides
    set layer [[$guide getLayer] getName]
    if {[[$guide getLayer] getDirection] eq "HORIZONTAL"} {
      set yc [expr {([$box yMin] + [$box yMax]) / 2}]
      for {set x [$box xMin]} {$x < [$box xMax]} {incr x $bin} {
        set end [expr {min($x + $bin, [$box xMax])}]
        set key "$layer [expr {$x / $bin}] [expr {$yc / $bin}]"
        set demand($key) [expr {([info exists demand($key)] ? $demand($key) : 0) + ($end - $x) / double($dbu)}]
      }
    } else {
      set xc [expr {([$box xMin] + [$box xMax]) / 2}]
      for {set y [$box yMin]} {$y < [$box yMax]} {incr y $bin} {
        set end [expr {min($y + $bin, [$box yMax])}]
        set key "$layer [expr {$xc / $bin}] [expr {$y / $bin}]"
        set demand($key) [expr {([info exists demand($key)] ? $demand($key) : 0) + ($end - $y) / double($dbu)}]
      }
    }
  }
}
if {$guides == 0} {
  error "no routing guides in the band: [$::env(ODB)] has no global route"
}
set out [open $::env(OUT) w]
puts $out "# bin $bin_um um, band [expr {$y0 / double($dbu)}] to [expr {$y1 / double($dbu)}] um; layer xbin ybin guide_um"
foreach key [lsort [array names demand]] {
  puts $out "$key [format %.1f $demand($key)]"
}
close $out
puts "guides in the band: $guides"
